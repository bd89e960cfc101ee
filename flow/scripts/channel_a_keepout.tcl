set block [ord::get_db_block]

# CHANNEL A KEEP-OUT
# Left to itself the placer spreads the release controller's presence bitmap, write decoder and
# read multiplexers into channel A, whose tracks the six banks' buses and ports already fill. A soft
# blockage keeps global placement out of the middle of the channel and leaves a band along each
# pin edge for the bank ports. Repair and legalization may still use the middle.
set edges [channel_a_rows]
set west [dict get $edges west]
set east [dict get $edges east]
set y0 [expr { [dict get $edges row1_top] + $::macro_halo + $::channel_a_port_band }]
set y1 [expr { [dict get $edges row2_bottom] - $::macro_halo - $::channel_a_port_band }]
if { $y1 > $y0 } {
  set keepout [odb::dbBlockage_create $block [dbu $west] [dbu $y0] [dbu $east] [dbu $y1]]
  $keepout setSoft
  puts [format "Channel A keep-out %.2f %.2f %.2f %.2f" $west $y0 $east $y1]
}
