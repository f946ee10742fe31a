# psr_top: threshold-voltage swaps on the routed database (5_route.odb, rewritten in place)
# A cell and its LVT, RVT and SLVT twins have the same outline and pins, so a swap
# needs no placement or routing change. This stage takes the last small setup and
# slew misses after the detailed route, where a repair that moves cells would need
# every signal net routed again (run t9e lost 63 ps of SS setup that way).
# Extraction takes the routed wires' patches out of the database (run t11 then had
# 25,229 Min_Area markers on M2 in sign-off), so the swaps are chosen in a session
# that extracts and writes only their list (PSR_SWAP_SESSION=plan), and made in
# one that reads the routed database afresh (apply).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set plan $::env(RESULTS_DIR)/5_5_swaps.tcl
if {$::env(PSR_SWAP_SESSION) eq "apply"} {
  source $plan
  foreach {name master} $swaps {
    [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
  }
  utl::info FLW 9054 "[expr {[llength $swaps] / 2}] cells swapped to SLVT"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}
source $::env(PSR_ROOT)/flow/common/eco.tcl
set ::clock_tree_built 1
read_sdc $::env(PSR_TOP_SDC)
set_propagated_clock [all_clocks]

eco_extract $::env(RESULTS_DIR)/5_4_swap.spef
eco_report "before the swaps"

# Hold buffers keep their delay.
set swaps {}
proc fast_twin {inst} {
  if {[string match hold* [$inst getName]]} { return "NULL" }
  set master [[$inst getMaster] getName]
  set fast [regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL}]
  if {$fast eq $master} { return "NULL" }
  return [[ord::get_db] findMaster $fast]
}

# setup
# The resizer's own swap (repair_timing -sequence vt_swap) stopped with a
# segmentation fault on run t11's routed database, so the swaps are made here: on
# the worst path, the slowest cell that has an SLVT twin, until every path meets
# the margin or no cell is left to swap. An endpoint whose worst path has no cell
# left is set aside and the next one is taken: on run t13 the loop stopped at the
# first such path (u_ch0/smp_data[79], -17.0 ps on the stage's extraction) and left
# four u_merge.slot_entry[3] bits at -4.4 ps in sign-off, whose paths had RVT cells.
set block [ord::get_db_block]
set margin 5.0
set exhausted {}
for {set step 0} {$step < 400} {incr step} {
  set path ""
  foreach candidate [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                       -sort_by_slack -slack_max $margin] {
    if {[get_full_name [get_property $candidate endpoint]] ni $exhausted} {
      set path $candidate
      break
    }
  }
  if {$path eq ""} { break }
  set slack [get_property $path slack]
  set best "NULL"
  set best_delay 0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && $previous ne ""} {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst ne "NULL" && [fast_twin $inst] ne "NULL" && $arrival - $previous > $best_delay} {
        set best $inst
        set best_delay [expr {$arrival - $previous}]
      }
    }
    set previous $arrival
  }
  if {$best eq "NULL"} {
    set endpoint [get_full_name [get_property $path endpoint]]
    utl::warn FLW 9053 [format "no cell left to swap on the path to %s (%.1f ps)" $endpoint $slack]
    lappend exhausted $endpoint
    continue
  }
  set master [[$best getMaster] getName]
  $best swapMaster [fast_twin $best]
  lappend swaps [$best getName] [[$best getMaster] getName]
  utl::info FLW 9050 [format "%.1f ps to %s: %s %s to SLVT" $slack \
    [get_full_name [get_property $path endpoint]] [$best getName] $master]
}
utl::info FLW 9055 "[llength $exhausted] endpoints left with no cell to swap"

# slew
# Each standard cell input within 5% of sign-off's 320 ps limit at SS gets its net's
# driver in SLVT. Partition pins are judged by the partition's own limits.
set slew_limit [expr {0.95 * 320.0}]
set swapped 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} { continue }
  set load [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$load eq "NULL" || [[$load getMaster] isBlock]} { continue }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew < $slew_limit} { continue }
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
    if {$inst eq "NULL"} { continue }
    set fast_master [fast_twin $inst]
    if {$fast_master eq "NULL"} { continue }
    set master [[$inst getMaster] getName]
    $inst swapMaster $fast_master
    lappend swaps [$inst getName] [$fast_master getName]
    utl::info FLW 9051 [format "%s %.1f ps: driver %s %s to SLVT" [get_full_name $pin] $slew \
      [$inst getName] $master]
    incr swapped
  }
}
utl::info FLW 9052 "$swapped drivers swapped for slew"

eco_report "after the swaps"
set stream [open $plan w]
puts $stream [list set swaps $swaps]
close $stream
