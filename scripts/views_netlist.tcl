# Netlists and LEF abstract of one level's final database

source [file join [file dirname [info script]] views_common.tcl]

views_run "netlist" {
  set level [views_level]
  set folder [measure_setting VIEWS_DIR]
  read_db [measure_file [measure_level_setting $level ODB]]
  if {[[ord::get_db_block] getName] ne $level} {
    error "the database holds [[ord::get_db_block] getName], not $level"
  }

  # Taps, fill and decap have no signal pins and stay in the layout only.
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals 0
      foreach pin [$master getMTerms] {
        if {[$pin getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {!$signals} {
        lappend physical [$master getName]
      }
    }
  }

  write_verilog -remove_cells $physical $folder/$level.v
  write_verilog -include_pwr_gnd -remove_cells $physical $folder/$level.pg.v
  write_abstract_lef -bloat_occupied_layers $folder/$level.lef
  foreach file [list $level.v $level.pg.v $level.lef] {
    measure_file $folder/$file
  }
  puts "$level: [llength $physical] masters without signal pins left out of the netlists"
}
