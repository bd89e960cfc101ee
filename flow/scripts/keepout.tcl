set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# MACRO HALOS
cut_rows -halo_width_x $::macro_halo -halo_width_y $::macro_halo

# Keeps the sites of a row between x0 and x1 (dbu) and drops the rest.
proc keep_row_sites { row x0 x1 } {
  lassign [$row getOrigin] origin_x origin_y
  set spacing [$row getSpacing]
  set first [expr { max(0, int(ceil(double($x0 - $origin_x) / $spacing))) }]
  set last [expr { min([$row getSiteCount], int(floor(double($x1 - $origin_x) / $spacing))) }]
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set direction [$row getDirection]
  odb::dbRow_destroy $row
  if { $last > $first } {
    odb::dbRow_create [ord::get_db_block] $name $site [expr { $origin_x + $first * $spacing }] $origin_y \
      $orient $direction [expr { $last - $first }] $spacing
  }
}

# KEPT CORNER
# Rows in the corner are cut back to its east edge, so no cell, tie or filler can land there.
lassign [kept_corner] x0 y0 x1 y1
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] > [dbu $y0] && [$box xMin] < [dbu $x1] } {
    keep_row_sites $row [dbu $x1] [$box xMax]
  }
}

odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
}
puts [format "Kept corner %.2f %.2f %.2f %.2f: rows cut, placement and Metal1 to Metal5 blocked" $x0 $y0 $x1 $y1]

# The GDS step marks the corner with the kit's no-fill layers, so the metal fill stays out of it.
set corner_file [open $::env(REPORTS_DIR)/kept_corner.txt w]
puts $corner_file [format "%.3f %.3f %.3f %.3f" $x0 $y0 $x1 $y1]
close $corner_file

# NORTH CLOCK PAD ROWS
# The rows above row 3 are kept only under the clk and spi_sclk pads, for the pads' buffers. A
# strip across the whole row drew logic that could reach channel B only through the halo gaps. The
# segment reaches 60 um beyond the pads, so that its rails cross a TopMetal1 stripe, and a soft
# blockage keeps global placement out of it.
set row3_top 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set row3_top [expr { max($row3_top, [[$inst getBBox] yMax]) }]
  }
}
set pad_xs {}
foreach port {clk spi_sclk} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set core_side [[$iterm getInst] findITerm p2c]
    if { $core_side != "NULL" } {
      lappend pad_xs [lindex [$core_side getAvgXY] 1]
    }
  }
}
if { [llength $pad_xs] != 2 } {
  utl::error FLW 818 "Expected the clk and spi_sclk input pads, found [llength $pad_xs]."
}
set segment_x0 [expr { [tcl::mathfunc::min {*}$pad_xs] - [dbu 60.0] }]
set segment_x1 [expr { [tcl::mathfunc::max {*}$pad_xs] + [dbu 60.0] }]
set segment_y0 ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= $row3_top } {
    keep_row_sites $row $segment_x0 $segment_x1
    if { $segment_y0 == "" || [$box yMin] < $segment_y0 } {
      set segment_y0 [$box yMin]
    }
  }
}
if { $segment_y0 == "" } {
  utl::error FLW 819 "No row lies above row 3 for the north clock pads' buffers."
}
set core [$block getCoreArea]
[odb::dbBlockage_create $block $segment_x0 $segment_y0 $segment_x1 [$core yMax]] setSoft
puts [format "North clock pad rows %.2f %.2f %.2f %.2f, soft placement blockage" [microns $segment_x0] \
  [microns $segment_y0] [microns $segment_x1] [microns [$core yMax]]]
