set block [ord::get_db_block]
set db [ord::get_db]

# DELAY CELLS
# The forwarded clock's delay cells are buffers by function, and the floorplan step's
# remove_buffers would take them out of the delay line. ABC also maps a few plain buffers of the
# logic to delay cells, and those must stay free for repair, so only the delay line's own cells
# are held.
foreach inst [$block getInsts] {
  if { [string match sg13g2_dlygate* [[$inst getMaster] getName]] && [string match *.u_delay.* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}

# STANDARD CELL AREA
# Buffers from ABC are removed later in this stage, so they are left out here.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isCore] || [regexp {^sg13g2_buf_} [$master getName]] } {
    continue
  }
  set cell_area [expr { $cell_area + [microns [$master getWidth]] * [microns [$master getHeight]] }]
}
set cell_area_source "synthesized netlist"
if { [info exists ::env(CELL_AREA_ESTIMATE)] && $::env(CELL_AREA_ESTIMATE) != "" } {
  set cell_area $::env(CELL_AREA_ESTIMATE)
  set cell_area_source "CELL_AREA_ESTIMATE"
}

# MACRO SIZES
set bank [$db findMaster $::bank_master]
set meta [$db findMaster $::meta_master]
set bank_width [microns [$bank getWidth]]
set bank_height [microns [$bank getHeight]]
set meta_width [microns [$meta getWidth]]
set halo $::macro_halo
set bank_pitch [snap_up [expr { $bank_width + 2 * $halo }] $::site_width]
set row_pitch [expr { $bank_height + 2 * $halo }]

set macro_area 0.0
foreach inst [concat [macro_insts $::bank_master] [macro_insts $::meta_master]] {
  set master [$inst getMaster]
  set macro_area [expr { $macro_area + ([microns [$master getWidth]] + 2 * $halo) \
                                     * ([microns [$master getHeight]] + 2 * $halo) }]
}

# ARRAY FLOOR
# Rows 1 and 2 hold three banks each between the west and egress strips. Row 3 holds banks 6 and 7
# with the metadata SRAM east of them, runs to the core's east edge and must stay east of the kept
# corner, so it may fill two thirds of the width. Its SRAMs abut with one halo between neighbours,
# the metadata SRAM stands on the core's east edge and bank 6's west halo lies in the kept corner,
# which is blocked anyway. Row 3 stands two cell rows below the core's north edge, and channel
# B's mouth, between row 2 and the kept corner, must stay below the corner's south edge. Sites and
# rows of slack cover the snapping of the corner and the macros.
set bank_row_width [expr { $::west_strip + 3 * $bank_pitch + $::egress_strip + 2 * $::site_width }]
set row3_width [expr { 2 * $bank_width + $meta_width + 2 * $halo + 4 * $::site_width }]
set stack_height [expr { $::south_strip + 3 * $row_pitch + $::channel_a_width + $::channel_b_width \
                        + $::north_pad_rows * $::row_height }]

# In the narrow outline row 3 holds banks 6 and 7 alone, so rows 1 and 2 set the width. The
# metadata SRAM stands turned on row 2's east end, its width upright. Bank 7's pin edge faces it
# across 110 um, the least free core that the floorplan check allows in front of a pin edge, and
# that sets the height.
if { $::outline == "narrow" } {
  set row3_width [expr { 2 * $bank_width + $halo + 4 * $::site_width }]
  set stack_height [expr { $::south_strip + 2 * $row_pitch + $::channel_a_width + $meta_width + $::channel_a_width \
                          + $bank_height + $halo + $::north_pad_rows * $::row_height }]
}
set array_width [expr { max($bank_row_width, 1.5 * $row3_width) }]
set mouth_height [expr { 1.5 * ($::south_strip + 2 * $row_pitch + $::channel_a_width + $::channel_b_width) + 2 * $::row_height }]
set array_height [expr { max($stack_height, $mouth_height) }]

# UTILIZATION FLOOR
# The free L is the core less the kept corner (a ninth) and the SRAMs with their halos. The rows
# set the width, so the height takes any extra area.
set free_area [expr { $cell_area / $::target_utilization }]
set width $array_width
set utilization_height [expr { 9.0 / 8.0 * ($free_area + $macro_area) / $width }]
set height [expr { max($array_height, $utilization_height) }]

set width [snap_up $width $::site_width]
set height [snap_up $height $::row_height]

# PAD RING FLOOR
# The die stays pad-limited. Pads are spread evenly, and every gap must take at least the
# narrowest I/O filler, so a side needs that much between its corner cells.
set pad_width [microns [[$db findMaster sg13g2_IOPadIn] getWidth]]
set filler_width [microns [[$db findMaster sg13g2_Filler200] getWidth]]
set io_offset [expr { $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) }]
set ring_depth [expr { $io_offset + $::env(IO_LENGTH) }]
set pad_row [expr { $::pads_per_side * ($pad_width + $filler_width) }]
set pad_die [expr { $pad_row + 2 * $ring_depth }]

# CORE AND DIE
# The core need not fill the pad ring, so it is centred in the die, on the site and row grids.
set margin [expr { $ring_depth + $::pad_clearance }]
set die_width [expr { ceil(max($width + 2 * $margin, $pad_die)) }]
set die_height [expr { ceil(max($height + 2 * $margin, $pad_die)) }]
set core_x [snap_down [expr { ($die_width - $width) / 2.0 }] $::site_width]
set core_y [snap_down [expr { ($die_height - $height) / 2.0 }] $::row_height]
set ::env(DIE_AREA) "0 0 $die_width $die_height"
set ::env(CORE_AREA) "$core_x $core_y [expr { $core_x + $width }] [expr { $core_y + $height }]"

set free_l [expr { $width * $height * 8.0 / 9.0 - $macro_area }]
set report [open $::env(REPORTS_DIR)/floorplan_size.txt w]
foreach {name value} [list \
  cell_area_um2 $cell_area \
  macro_area_with_halos_um2 $macro_area \
  array_width_um $array_width \
  bank_row_width_um $bank_row_width \
  row3_width_um $row3_width \
  array_height_um $array_height \
  stack_height_um $stack_height \
  mouth_height_um $mouth_height \
  pad_die_um $pad_die \
  utilization_height_um $utilization_height \
  core_width_um $width \
  core_height_um $height \
  die_width_um $die_width \
  die_height_um $die_height \
  core_x_um $core_x \
  core_y_um $core_y \
  free_l_um2 $free_l \
  utilization_pct [expr { 100.0 * $cell_area / $free_l }]] {
  puts $report [format "%-28s %12.2f" $name $value]
}
puts $report "cell_area_source             $cell_area_source"
close $report
puts [exec cat $::env(REPORTS_DIR)/floorplan_size.txt]
