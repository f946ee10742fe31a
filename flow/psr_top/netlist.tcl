# Netlist edits ahead of the floorplan, then the die
source [file join $::env(PSR_ROOT) scripts psr_top_scan.tcl]
connect_inferred_gate_enables
swap_scan_flops scan_en

source [file join [file dirname [info script]] die.tcl]
