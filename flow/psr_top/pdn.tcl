# psr_top power grid

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M2 rails and M8 straps both run east-west, so the rails reach the mesh only
# through M5 straps. M5 is cut over the partitions by their own obstructions
# and runs over the top SRAMs, whose obstructions stop at M4.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# The stacked vias M5 to M8 and M8 to M9 need wider cut pitches than pdngen's
# default arrays, or V6 and V8 spacing fails in the deck.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# top SRAMs
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_256x256} -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

# partitions
# Their supply pins are M5 straps: a via stack lands on each where an M8 strap
# crosses it.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells psr_channel \
  -orient {R0} -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {M5 M8} -cut_pitch {0.08 0.08}
