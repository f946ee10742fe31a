# psr_top: threshold-voltage swaps on the routed database (5_route.odb, rewritten in place)
# A cell and its LVT, RVT and SLVT twins have the same outline and pins, so a swap
# needs no placement or routing change. This stage takes the last small setup and
# slew misses after the detailed route, where a repair that moves cells would need
# every signal net routed again (run t9e lost 63 ps of SS setup that way).
# Extraction takes the routed wires' patches out of the database (run t11 then had
# 25,229 Min_Area markers on M2 in sign-off), so the swaps are chosen in a session
# that extracts and writes only their list (PSR_SWAP_SESSION=plan), and made in
# one that reads the routed database afresh (apply).
#
# Hold. The last hold misses at FF after the detailed route (run t21: one SRAM data input,
# -2.6 ps in sign-off) are taken by swaps the other way, to a slower twin, chosen in a
# session of their own with the fast corner alone loaded (PSR_SWAP_SESSION=hold, started
# by the plan session, so that the stage's two sessions stay as they were). The plan
# session then makes those swaps first and never swaps those cells back for setup, so
# that its setup figures include them. The stage's extraction gave sign-off's own
# figures on t21 (SS setup +6.3 ps, FF hold -2.555 ps on the same path).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set plan $::env(RESULTS_DIR)/5_5_swaps.tcl
set hold_plan $::env(RESULTS_DIR)/5_5_hold_swaps.tcl
proc apply_swaps {swaps} {
  foreach {name master} $swaps {
    [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
  }
}
if {$::env(PSR_SWAP_SESSION) eq "apply"} {
  source $hold_plan
  apply_swaps $hold_swaps
  utl::info FLW 9056 "[expr {[llength $hold_swaps] / 2}] cells swapped to a slower twin for hold"
  source $plan
  apply_swaps $swaps
  utl::info FLW 9054 "[expr {[llength $swaps] / 2}] cells swapped to SLVT"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}
source $::env(PSR_ROOT)/flow/common/eco.tcl
set ::clock_tree_built 1
read_sdc $::env(PSR_TOP_SDC)
set_propagated_clock [all_clocks]

if {$::env(PSR_SWAP_SESSION) eq "hold"} {
  eco_extract $::env(RESULTS_DIR)/5_4_hold.spef
  eco_report "before the hold swaps"
  # The slower twin of a cell: SLVT to LVT, LVT to RVT.
  proc slow_twin {inst} {
    set master [[$inst getMaster] getName]
    foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
      if {[string match *$from $master]} {
        return [[ord::get_db] findMaster [string range $master 0 end-[string length $from]]$to]
      }
    }
    return "NULL"
  }
  # Every endpoint under the margin at FF: on its worst path, the cell nearest the
  # endpoint that has a slower twin, until the path meets the margin or has no cell
  # left. The nearest cell drives the fewest other paths.
  set block [ord::get_db_block]
  set margin 3.0
  set hold_swaps {}
  set exhausted {}
  for {set step 0} {$step < 100} {incr step} {
    set path ""
    foreach candidate [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                         -sort_by_slack -slack_max $margin] {
      if {[get_full_name [get_property $candidate endpoint]] ni $exhausted} {
        set path $candidate
        break
      }
    }
    if {$path eq ""} { break }
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    # data path cells only, from the startpoint on: a clock buffer would move other paths
    set start [get_full_name [get_property $path startpoint]]
    set on_data 0
    set best "NULL"
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_full_name $pin] eq $start} { set on_data 1 }
      if {!$on_data || [get_property $pin direction] ne "output"} { continue }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst ne "NULL" && [slow_twin $inst] ne "NULL"} { set best $inst }
    }
    if {$best eq "NULL"} {
      utl::warn FLW 9057 [format "no cell left to slow on the hold path to %s (%.1f ps)" $endpoint $slack]
      lappend exhausted $endpoint
      continue
    }
    set master [[$best getMaster] getName]
    set slower [slow_twin $best]
    $best swapMaster $slower
    lappend hold_swaps [$best getName] [$slower getName]
    utl::info FLW 9058 [format "hold %.1f ps to %s: %s %s to %s" $slack $endpoint [$best getName] $master \
      [$slower getName]]
  }
  utl::info FLW 9059 "[llength $exhausted] hold endpoints left with no cell to slow"
  eco_report "after the hold swaps"
  set stream [open $hold_plan w]
  puts $stream [list set hold_swaps $hold_swaps]
  close $stream
  exit
}

# The hold session, with the fast corner alone; a failed session stops the stage.
exec env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -j1 -C $::env(FLOW_HOME) \
  DESIGN_CONFIG=$::env(DESIGN_CONFIG) WORK_HOME=$::env(WORK_HOME) NUM_CORES=$::env(NUM_CORES) \
  DONT_USE_CELLS=$::env(DONT_USE_CELLS) run RUN_SCRIPT=[file normalize [info script]] \
  RUN_LOG_NAME_STEM=5_5_swap_hold CORNERS=fast PSR_SWAP_SESSION=hold >@ stdout 2>@ stderr
source $hold_plan
apply_swaps $hold_swaps
set ::held {}
foreach {name master} $hold_swaps { lappend ::held $name }

eco_extract $::env(RESULTS_DIR)/5_4_swap.spef
eco_report "before the swaps"

# Hold buffers and the cells slowed for hold keep their delay.
set swaps {}
proc fast_twin {inst} {
  if {[string match hold* [$inst getName]] || [$inst getName] in $::held} { return "NULL" }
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
