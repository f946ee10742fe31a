# psr_top power grid

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M2 rails and M8 straps both run east-west, so the rails reach the mesh through
# the M5 straps. Every layer from M5 to M9 carries straps and each pair of
# neighbouring layers gets its own via arrays. The first grid stacked vias from
# M5 straight to M8, and the stacks' M6 landings under the 1.6 um M8 straps broke
# the 640 nm maximum width of M6 (384 markers of M6.W.2 in run t7).
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.3 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.3 -pitch 10.8 -offset 2.0

# M8 and M9 carry no signals, so their straps are as wide as the deck allows
# (2 um) and twice as dense as in run t7. M9 is thin (0.4 ohm a square), and its
# 25 um pitch gave most of the 3.4% drop away from the partitions.
add_pdn_stripe -grid top -layer M8 -width 1.92 -spacing 1.0 -pitch 12.5 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.92 -spacing 1.0 -pitch 12.5 -offset 5.0

# Cut pitches keep V6 and V7 at their 45 nm spacing and V8 at its 57 nm.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# top SRAMs
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_256x256} -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

# partitions
# Their supply pins are M5 straps over the full height. Sign-off's IR analysis
# draws a partition's current at the middle of each pin, so the whole 20 mW of a
# partition meets the grid along its centre line, and 0.12 um of M5 is a poor
# path to it (run t7: worst drop at u_ch1's pins, 30 mV). Dense M6 straps over
# the partition cross each pin every 2.7 um, and the VDD strap stands over the
# pins' middle; the core grid's M7 straps take the current up to the M8 mesh.
# M7 straps of the partition's own every 5.4 um lowered the drop only from 1.47%
# to 1.24% in the trials and took M7, the one vertical layer over a partition,
# from the sample nets that must cross u_ch0 and u_ch1.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells psr_channel \
  -orient {R0} -halo {0 0 0 0}
add_pdn_stripe -grid partition -layer M6 -width 0.544 -spacing 0.1 -pitch 2.7 -offset 0.0
add_pdn_connect -grid partition -layers {M5 M6} -cut_pitch {0.08 0.08}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid partition -layers {M7 M8} -cut_pitch {0.08 0.08}
