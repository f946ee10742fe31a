# Gate netlist of a placed database, for the scan shift simulation
read_db $::env(PSR_SCAN_DATABASE)

# cells with supply pins only (taps, fill, decap)
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical_cells [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_cells $::env(PSR_SCAN_NETLIST)
