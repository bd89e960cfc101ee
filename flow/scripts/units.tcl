source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] unit_cells.tcl]
read_db $::env(UNITS_DB)
set block [ord::get_db_block]
set unit [unit_cells $block]

# BOXES AND AREAS
set out [open $::env(UNITS_OUT) w]
set area [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isCore] || [string match *fill* [[$inst getMaster] getName]] } {
    continue
  }
  set label [expr { [dict exists $unit $inst] ? [dict get $unit $inst] : "other" }]
  set box [$inst getBBox]
  puts $out [format "%s %.2f %.2f %.2f %.2f" $label [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
  dict incr area $label [expr { [$box getDX] * [$box getDY] }]
}
close $out
puts "Units: [dict size $unit] cells assigned"
foreach label [lsort [dict keys $area]] {
  puts [format "  %-10s %10.0f um2" $label [expr { [dict get $area $label] / 1e6 }]]
}
write_def $::env(UNITS_DEF)
