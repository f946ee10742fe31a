# Netlist edits ahead of the floorplan: clock gate test enables and scan flops
source $::env(PSR_FLOW)/common/dft.tcl
connect_gate_test_enables scan_en SE
swap_scan_flops scan_en
