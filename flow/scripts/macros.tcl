set block [ord::get_db_block]
set db [ord::get_db]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [kept_corner] corner_x0 corner_y0 corner_x1 corner_y1
set halo $::macro_halo

set bank_width [microns [[$db findMaster $::bank_master] getWidth]]
set bank_height [microns [[$db findMaster $::bank_master] getHeight]]
set meta_width [microns [[$db findMaster $::meta_master] getWidth]]
set bank_pitch [snap_up [expr { $bank_width + 2 * $halo }] $::site_width]

# BANKS BY NUMBER
set banks [dict create]
foreach inst [macro_insts $::bank_master] {
  if { ![regexp $::bank_pattern [$inst getName] -> number] } {
    utl::error FLW 811 "Bank SRAM [$inst getName] has no bank number in its path."
  }
  dict set banks $number $inst
}
if { [lsort -integer [dict keys $banks]] != {0 1 2 3 4 5 6 7} } {
  utl::error FLW 812 "Expected banks 0 to 7, found [lsort -integer [dict keys $banks]]."
}
set meta_insts [macro_insts $::meta_master]
if { [llength $meta_insts] != 1 } {
  utl::error FLW 813 "Expected one metadata SRAM, found [llength $meta_insts]."
}

# COLUMNS
# Rows 1 and 2 end at the egress strip. Row 3 runs to the core's east edge, the metadata SRAM
# outermost and banks 6 and 7 west of it, all east of the kept corner. Row 3's SRAMs share one
# halo between neighbours, since no pin or cell lies between them.
set column_x(2) [snap_down [expr { $core_x1 - $::egress_strip - $halo - $bank_width }] $::site_width]
set column_x(1) [expr { $column_x(2) - $bank_pitch }]
set column_x(0) [expr { $column_x(1) - $bank_pitch }]
set meta_x [snap_down [expr { $core_x1 - $meta_width }] $::site_width]
set row3_x(7) [snap_down [expr { $meta_x - $halo - $bank_width }] $::site_width]
set row3_x(6) [snap_down [expr { $row3_x(7) - $halo - $bank_width }] $::site_width]

# In the narrow outline row 3 starts at the kept corner, so that bank 7 covers as little of the
# turned metadata SRAM as it can. That SRAM ends with bank 5, which leaves the egress strip whole
# from the south strip to row 3 for the read buses and the output flops.
set meta_height [microns [[$db findMaster $::meta_master] getHeight]]
if { $::outline == "narrow" } {
  set row3_x(6) [snap_up $corner_x1 $::site_width]
  set row3_x(7) [snap_up [expr { $row3_x(6) + $bank_width + $halo }] $::site_width]
  set meta_x [snap_down [expr { $column_x(2) + $bank_width - $meta_height }] $::site_width]
}

# ROWS
# Pins lie on the bottom edge, so the pin edge of each row is put on a Metal3 track. Row 1 is
# mirrored to face channel A from below, rows 2 and 3 face channels A and B from above. Row 3
# stands two cell rows below the core's north edge. A wider strip above it was reached from
# channel B only through the two halo gaps of the row, and the release controller's nets that
# spread into it were routed at up to four times their placed length. The two rows hold only the
# buffers of the clock pads over row 3.
set row1_top [snap_up [expr { $core_y0 + $::south_strip + $halo + $bank_height }] $::track_y]
set row_y(1) [expr { $row1_top - $bank_height }]
set row_y(2) [snap_up [expr { $row1_top + 2 * $halo + $::channel_a_width }] $::track_y]
set row_y(3) [snap_down [expr { $core_y1 - $::north_pad_rows * $::row_height - $halo - $bank_height }] \
  $::track_y]
set orient(1) MX
set orient(2) R0
set orient(3) R0
set meta_y $row_y(3)
if { $::outline == "narrow" } {
  set meta_y [snap_up [expr { $row_y(2) + $bank_height + $halo }] $::track_y]
}

# PLACEMENT
proc place_sram { inst x y orientation halo } {
  set block [ord::get_db_block]
  $inst setOrient $orientation
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr { [$box xMin] - [dbu $halo] }] [expr { [$box yMin] - [dbu $halo] }] \
    [expr { [$box xMax] + [dbu $halo] }] [expr { [$box yMax] + [dbu $halo] }]
  puts [format "%-52s %-3s %9.2f %9.2f" [$inst getName] $orientation $x $y]
}

foreach {number row column} {0 1 0  1 1 1  2 1 2  3 2 0  4 2 1  5 2 2} {
  place_sram [dict get $banks $number] $column_x($column) $row_y($row) $orient($row) $halo
}
foreach number {6 7} {
  place_sram [dict get $banks $number] $row3_x($number) $row_y(3) $orient(3) $halo
}
place_sram [lindex $meta_insts 0] $meta_x $meta_y $::meta_orient $halo

# CHECKS
if { $row3_x(6) < $corner_x1 } {
  utl::error FLW 814 "Row 3 reaches into the kept corner ($row3_x(6) < $corner_x1)."
}
set channel_b [expr { $row_y(3) - $row_y(2) - $bank_height - 2 * $halo }]
if { $channel_b < $::channel_b_width } {
  utl::error FLW 815 "Channel B is $channel_b um between halos, less than $::channel_b_width."
}
if { $row_y(2) + $bank_height + $halo + $::channel_b_width > $corner_y0 } {
  utl::error FLW 816 "Channel B's mouth reaches above the kept corner's south edge $corner_y0."
}
if { $column_x(0) - $halo - $::west_strip < $core_x0 } {
  utl::error FLW 817 "Rows 1 and 2 leave less than the west strip at the core's west edge."
}
if { $::outline == "narrow" } {
  set meta_top [expr { $meta_y + $meta_width }]
  if { $row3_x(7) + $bank_width > $core_x1 } {
    utl::error FLW 820 "Bank 7 reaches beyond the core's east edge."
  }
  if { $row_y(3) - $meta_top < $::channel_a_width } {
    utl::error FLW 822 "Bank 7's pin edge faces [expr { $row_y(3) - $meta_top }] um over the metadata SRAM,\
      less than $::channel_a_width."
  }
}
