# Gate netlist of a placed database, for the scan shift simulation
read_db $::env(PSR_SCAN_DATABASE)
write_verilog $::env(PSR_SCAN_NETLIST)
