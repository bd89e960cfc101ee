set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# MACRO HALOS
cut_rows -halo_width_x $::macro_halo -halo_width_y $::macro_halo

# KEPT CORNER
# Rows in the corner are cut back to its east edge, so no cell, tie or filler can land there.
lassign [kept_corner] x0 y0 x1 y1
set corner_east [dbu $x1]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= [dbu $y0] || [$box xMin] >= $corner_east } {
    continue
  }
  lassign [$row getOrigin] origin_x origin_y
  set spacing [$row getSpacing]
  set cut_sites [expr { int(ceil(double($corner_east - $origin_x) / $spacing)) }]
  set kept_sites [expr { [$row getSiteCount] - $cut_sites }]
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set direction [$row getDirection]
  odb::dbRow_destroy $row
  if { $kept_sites > 0 } {
    odb::dbRow_create $block $name $site [expr { $origin_x + $cut_sites * $spacing }] $origin_y \
      $orient $direction $kept_sites $spacing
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
