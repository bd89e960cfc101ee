set block [ord::get_db_block]
source [file join [file dirname [info script]] unit_cells.tcl]

# RELEASE CONTROLLER HOME
# The release controller takes the east end of the north strip, above row 3, next to the egress
# strip and the metadata SRAM. Its width follows from its cells' area with room for repair at the
# stated density. The region holds it for global placement only and is removed after, so that
# repair buffers and legalization are free to use the space around it.
set home_density 0.65
set repair_growth 1.15

set unit [unit_cells $block]
set members {}
set area 0
dict for {inst label} $unit {
  if { $label == "release" } {
    lappend members $inst
    set master [$inst getMaster]
    set area [expr { $area + [microns [$master getWidth]] * [microns [$master getHeight]] }]
  }
}

lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [kept_corner] corner_x0 corner_y0 corner_x1 corner_y1
set row3_top 0
foreach inst [concat [macro_insts $::bank_master] [macro_insts $::meta_master]] {
  set row3_top [expr { max($row3_top, [microns [[$inst getBBox] yMax]]) }]
}
set y0 [expr { $core_y0 + [snap_up [expr { $row3_top + $::macro_halo - $core_y0 }] $::row_height] }]
set y1 $core_y1
set width [snap_up [expr { $area * $repair_growth / $home_density / ($y1 - $y0) }] $::site_width]
set x1 $core_x1
set x0 [expr { $x1 - $width }]
if { $x0 < $corner_x1 } {
  utl::error FLW 851 "The release controller's home ($width um wide) reaches into the kept corner."
}

set region [odb::dbRegion_create $block release_home]
odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
set group [odb::dbGroup_create $region release]
foreach inst $members {
  $group addInst $inst
}
puts [format "Release controller home %.2f %.2f %.2f %.2f: %d cells, %.0f um2, %.0f%% of it" \
  $x0 $y0 $x1 $y1 [llength $members] $area [expr { 100.0 * $area / (($x1 - $x0) * ($y1 - $y0)) }]]
