#!/usr/bin/env tclsh
# Stand-in abstract of psr_channel for top-level floorplanning before the partition is hardened
# usage: psr_top_channel_standin.tcl OUTDIR [SIDE_UM]

lassign $argv out_dir side
if {$out_dir eq ""} {
    puts stderr "usage: psr_top_channel_standin.tcl OUTDIR \[SIDE_UM\]"
    exit 1
}
if {$side eq ""} { set side 112.0 }
file mkdir $out_dir

# port list at LANES = 4
set lanes 4
set ports {
    {clk           input  1}
    {rst_n         input  1}
    {smp_valid     input  1}
    {smp_data      input  96}
    {sum_valid     output 1}
    {sum_data      output 128}
    {sum_ready     input  1}
    {mark_out      output 4}
    {mark_in       input  16}
    {chan_id       input  2}
    {cfg_req       input  1}
    {cfg_we        input  1}
    {cfg_addr      input  12}
    {cfg_wdata     input  32}
    {cfg_ack       output 1}
    {cfg_rdata     output 32}
    {scan_en       input  1}
    {scan_in       input  4}
    {scan_out      output 4}
}

proc bits {name width} {
    if {$width == 1} { return [list $name] }
    set names {}
    for {set i 0} {$i < $width} {incr i} { lappend names "$name\[$i\]" }
    return $names
}

proc on_grid {value pitch offset} {
    return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# pin plan: samples on M5 in the western 25 um of the north edge, the rest on M4 on the west edge
set north {}
set west_low {}
set west_high {}
foreach port $ports {
    lassign $port name direction width
    switch -glob -- $name {
        smp_*   { lappend north {*}[bits $name $width] }
        clk     {}
        sum_*   { lappend west_high {*}[bits $name $width] }
        default { lappend west_low {*}[bits $name $width] }
    }
}

set m4_pitch 0.048
set m4_offset 0.012
set m5_pitch 0.048
set m5_offset 0.012
set west_pitch [expr {8 * $m4_pitch}]
set north_pitch [expr {5 * $m5_pitch}]
set clk_y [on_grid [expr {$side / 2.0}] $m4_pitch $m4_offset]

set pin_shapes {}
set x [on_grid 0.6 $m5_pitch $m5_offset]
foreach pin $north {
    dict set pin_shapes $pin [list M5 [expr {$x - 0.012}] [expr {$side - 0.3}] [expr {$x + 0.012}] $side]
    set x [expr {$x + $north_pitch}]
}
if {$x > 25.0} { error "sample pins overrun the western 25 um" }

dict set pin_shapes clk [list M4 0.0 [expr {$clk_y - 0.012}] 0.3 [expr {$clk_y + 0.012}]]
set y [expr {$clk_y - 2.0 * $west_pitch}]
foreach pin [lreverse $west_low] {
    set y [on_grid $y $m4_pitch $m4_offset]
    dict set pin_shapes $pin [list M4 0.0 [expr {$y - 0.012}] 0.3 [expr {$y + 0.012}]]
    set y [expr {$y - $west_pitch}]
}
if {$y < 1.0} { error "west pins below the corner" }
set y [expr {$clk_y + 2.0 * $west_pitch}]
foreach pin $west_high {
    set y [on_grid $y $m4_pitch $m4_offset]
    dict set pin_shapes $pin [list M4 0.0 [expr {$y - 0.012}] 0.3 [expr {$y + 0.012}]]
    set y [expr {$y + $west_pitch}]
}
if {$y > $side - 1.0} { error "west pins above the corner" }

# LEF
set lef [open [file join $out_dir psr_channel.lef] w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO psr_channel\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN psr_channel 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;\n  SYMMETRY X Y ;" $side $side]
foreach port $ports {
    lassign $port name direction width
    foreach pin [bits $name $width] {
        lassign [dict get $pin_shapes $pin] layer x1 y1 x2 y2
        puts $lef "  PIN $pin\n    DIRECTION [string toupper $direction] ;\n    USE [expr {$name eq "clk" ? "CLOCK" : "SIGNAL"}] ;"
        puts $lef [format "    PORT\n      LAYER %s ;\n        RECT %.3f %.3f %.3f %.3f ;\n    END\n  END %s" $layer $x1 $y1 $x2 $y2 $pin]
    }
}
foreach {supply use offset} {VDD POWER 2.4 VSS GROUND 7.8} {
    puts $lef "  PIN $supply\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M5 ;"
    for {set x $offset} {$x < $side - 1.0} {set x [expr {$x + 10.8}]} {
        puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" [expr {$x - 0.06}] 0.3 [expr {$x + 0.06}] [expr {$side - 0.6}]]
    }
    puts $lef "    END\n  END $supply"
}
puts $lef "  OBS"
foreach layer {M1 M2 M3} {
    puts $lef [format "    LAYER %s ;\n      RECT 0 0 %.3f %.3f ;" $layer $side $side]
}
puts $lef [format "    LAYER M4 ;\n      RECT 0.4 0 %.3f %.3f ;" $side $side]
puts $lef [format "    LAYER M5 ;\n      RECT 0 0 %.3f %.3f ;" $side [expr {$side - 0.4}]]
puts $lef "  END\nEND psr_channel\n\nEND LIBRARY"
close $lef

# Liberty: the partition's side of each boundary path is the budget, 40 % of the period at SS
proc write_liberty {path corner setup hold clock_to_out clock_to_out_min} {
    global ports
    set lib [open $path w]
    puts $lib "library(psr_channel_$corner) \{
    technology (cmos);
    delay_model : table_lookup;
    time_unit : \"1ns\";
    voltage_unit : \"1V\";
    current_unit : \"1uA\";
    leakage_power_unit : \"1uW\";
    capacitive_load_unit (1,pf);
    pulling_resistance_unit : \"1kohm\";
    nom_process : 1;
    nom_temperature : [expr {$corner eq "ss" ? 100 : 0}];
    nom_voltage : [expr {$corner eq "ss" ? 0.63 : 0.77}];
    default_max_transition : 0.320;
    slew_lower_threshold_pct_fall : 20.000;
    slew_upper_threshold_pct_fall : 80.000;
    slew_lower_threshold_pct_rise : 20.000;
    slew_upper_threshold_pct_rise : 80.000;
    input_threshold_pct_fall : 50.000;
    input_threshold_pct_rise : 50.000;
    output_threshold_pct_fall : 50.000;
    output_threshold_pct_rise : 50.000;"
    foreach port $ports {
        lassign $port name direction width
        if {$width > 1} {
            puts $lib "    type (${name}_bus) { base_type : array; data_type : bit; bit_width : $width; bit_from : [expr {$width - 1}]; bit_to : 0; downto : true; }"
        }
    }
    puts $lib "    cell (psr_channel) \{\n        area : 12544;\n        dont_use : true;\n        dont_touch : true;\n        interface_timing : true;"
    foreach port $ports {
        lassign $port name direction width
        if {$width > 1} {
            puts $lib "        bus ($name) \{\n            bus_type : ${name}_bus;\n            direction : $direction;"
        } else {
            puts $lib "        pin ($name) \{\n            direction : $direction;"
        }
        if {$name eq "clk"} {
            puts $lib "            clock : true;\n            capacitance : 0.004;\n        \}"
            continue
        }
        if {$direction eq "input"} {
            puts $lib "            capacitance : 0.001;"
            foreach {type value} [list setup_rising $setup hold_rising $hold] {
                puts $lib "            timing () {\n                related_pin : \"clk\";\n                timing_type : $type;\n                rise_constraint (scalar) { values (\"$value\"); }\n                fall_constraint (scalar) { values (\"$value\"); }\n            }"
            }
        } else {
            puts $lib "            max_capacitance : 0.040;"
            puts $lib "            timing () \{\n                related_pin : \"clk\";\n                timing_type : rising_edge;\n                timing_sense : non_unate;"
            puts $lib "                cell_rise (scalar) { values (\"$clock_to_out\"); }\n                cell_fall (scalar) { values (\"$clock_to_out\"); }"
            puts $lib "                rise_transition (scalar) { values (\"0.030\"); }\n                fall_transition (scalar) { values (\"0.030\"); }\n            \}"
        }
        puts $lib "        \}"
    }
    puts $lib "    \}\n\}"
    close $lib
}

write_liberty [file join $out_dir psr_channel_ss.lib] ss 0.400 0.000 0.400 0.400
write_liberty [file join $out_dir psr_channel_ff.lib] ff 0.200 0.000 0.060 0.060
puts "stand-in psr_channel ($side um) written to $out_dir"
