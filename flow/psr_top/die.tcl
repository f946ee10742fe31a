# Die outline from the partition side
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster psr_channel]
if {$master eq "NULL"} {
  utl::error FLW 801 "psr_channel has no abstract loaded"
}
set side [expr {double([$master getWidth]) / $dbu}]
if {[$master getHeight] != [$master getWidth]} {
  utl::error FLW 802 "psr_channel is not square"
}

# A 2x2 array with 10 um channels sits in the south-east corner. The die must clear
# the keep-out (a quarter of its side) above u_ch3 and leave 100 um bands for the
# 84 um SRAMs, so S >= 4(A + 10)/3 and S >= A + 100.
set channel 10.0
set array [expr {2 * $side + $channel}]
set die [expr {max(4.0 * ($array + $channel) / 3.0, $array + 100.0)}]
set die [expr {ceil($die)}]

set ::env(DIE_AREA) "0 0 $die $die"
# Rows stop two rows short of the die edge, so the outer rails keep their vias.
set margin 0.54
set ::env(CORE_AREA) "$margin $margin [expr {$die - $margin}] [expr {$die - $margin}]"
utl::info FLW 803 "partition side $side um, array $array um, die $die um"
