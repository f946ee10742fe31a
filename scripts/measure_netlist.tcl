# Netlist of one level's final database for the flat timing session

source [file join [file dirname [info script]] measure_load.tcl]

measure_run "netlist" {
  read_db [measure_file [measure_setting MEASURE_ODB]]

  # taps, fill and decap carry no logic
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set name [$master getName]
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}
          || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
        lappend physical $name
      }
    }
  }

  set netlist [measure_setting MEASURE_NETLIST]
  file mkdir [file dirname $netlist]
  write_verilog -remove_cells $physical $netlist
  measure_file $netlist
  puts "wrote $netlist from [[ord::get_db_block] getName], [llength $physical] physical masters left out"
}
