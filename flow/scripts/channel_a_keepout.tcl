set block [ord::get_db_block]

# CHANNEL A KEEP-OUT
# Left to itself the placer spreads the release controller's presence bitmap, write decoder and
# read multiplexers into channel A, whose tracks the six banks' buses and ports already fill. A soft
# blockage keeps global placement out of the middle of the channel and leaves a band along each
# pin edge for the bank ports. Repair and legalization may still use the middle.
set row1_top 0
set row2_bottom 1e9
set west 1e9
set east 0
foreach inst [macro_insts $::bank_master] {
  regexp $::bank_pattern [$inst getName] -> number
  set box [$inst getBBox]
  if { $number <= 2 } {
    set row1_top [expr { max($row1_top, [microns [$box yMax]]) }]
  } elseif { $number <= 5 } {
    set row2_bottom [expr { min($row2_bottom, [microns [$box yMin]]) }]
  }
  if { $number <= 5 } {
    set west [expr { min($west, [microns [$box xMin]]) }]
    set east [expr { max($east, [microns [$box xMax]]) }]
  }
}
set y0 [expr { $row1_top + $::macro_halo + $::channel_a_port_band }]
set y1 [expr { $row2_bottom - $::macro_halo - $::channel_a_port_band }]
if { $y1 > $y0 } {
  set keepout [odb::dbBlockage_create $block [dbu $west] [dbu $y0] [dbu $east] [dbu $y1]]
  $keepout setSoft
  puts [format "Channel A keep-out %.2f %.2f %.2f %.2f" $west $y0 $east $y1]
}
