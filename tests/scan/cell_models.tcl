# Verilog models of the kit's standard cells, built from the TT Liberty functions
yosys -import

set lib_dir $::env(PSR_SCAN_LIBERTY_DIR)
set models $::env(PSR_SCAN_CELL_MODELS)

# Cells without an output function are skipped. These are the clock gates, whose latch is a
# statetable, so clock_gate_cells.v models them by hand. Any other cell the netlist uses and
# this leaves out shows up as a missing module when the simulation is built.
foreach flavor {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavor}_TT_nldm_*.lib*]
    if {[llength $files] != 1} {
      error "expected one TT Liberty for $group $flavor in $lib_dir, found [llength $files]"
    }
    read_liberty -ignore_miss_func [lindex $files 0]
  }
}

opt_clean
write_verilog -noattr $models
