source scripts/check_setup.tcl

# Signal wires are read path by path, since a net's wire has no list of shapes.
proc wire_shapes { wire } {
  set shapes {}
  if { $wire == "NULL" } {
    return $shapes
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      lappend shapes [list [$path_shape cget -layer] [box_of $shape]]
    }
  }
  return $shapes
}

proc setting { file name } {
  set settings [open $file]
  set text [read $settings]
  close $settings
  if { ![regexp -line "^export $name\\s*\\??=\\s*(\\S+)" $text -> value] } {
    error "$name is not set in $file"
  }
  return $value
}

proc limit { file table name } {
  set limits [open $file]
  set section ""
  foreach line [split [read $limits] \n] {
    regexp {^\[(\S+)\]} $line -> section
    if { $section == $table && [regexp "^$name\\s*=\\s*\"(\\S+)\"" $line -> value] } {
      close $limits
      return $value
    }
  }
  close $limits
  error "$table.$name is not in $file"
}

set database $::env(FLOORPLAN_CHECK_DB)
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
puts "Floorplan check of $database"

lassign [core_box] core_x0 core_y0 core_x1 core_y1
# The blockages were drawn on the database grid, so the corner is compared on that grid too.
set corner [lmap value [kept_corner] { microns [dbu $value] }]
lassign $corner corner_x0 corner_y0 corner_x1 corner_y1
set core_width [expr { $core_x1 - $core_x0 }]
set core_height [expr { $core_y1 - $core_y0 }]

# UTILIZATION OF THE L
# The free L is the core less the union of the kept corner and the SRAMs with their halos, clipped
# to the core, since halos overlap each other and the corner. Fill cells are left out, so that the
# figure means the same on the routed database.
proc union_area { boxes } {
  set xs {}
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
  }
  set xs [lsort -real -unique $xs]
  set area 0.0
  for { set index 0 } { $index < [llength $xs] - 1 } { incr index } {
    set x0 [lindex $xs $index]
    set x1 [lindex $xs [expr { $index + 1 }]]
    set spans {}
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if { $bx0 <= $x0 && $bx1 >= $x1 } {
        lappend spans [list $by0 $by1]
      }
    }
    set covered 0.0
    set top -1e12
    foreach span [lsort -real -index 0 $spans] {
      lassign $span y0 y1
      if { $y1 > $top } {
        set covered [expr { $covered + $y1 - max($y0, $top) }]
        set top $y1
      }
    }
    set area [expr { $area + ($x1 - $x0) * $covered }]
  }
  return $area
}

set cell_area 0.0
set blocked [list $corner]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  if { [$master isFiller] } {
    continue
  } elseif { [$master isCore] } {
    set cell_area [expr { $cell_area + ($x1 - $x0) * ($y1 - $y0) }]
  } elseif { [$master isBlock] } {
    lappend blocked [list [expr { max($core_x0, $x0 - $::macro_halo) }] [expr { max($core_y0, $y0 - $::macro_halo) }] \
      [expr { min($core_x1, $x1 + $::macro_halo) }] [expr { min($core_y1, $y1 + $::macro_halo) }]]
  }
}
set free_area [expr { $core_width * $core_height - [union_area $blocked] }]
set utilization [expr { 100.0 * $cell_area / $free_area }]
report floorplan_utilization [expr { $utilization >= 100.0 * $::target_utilization }] \
  [format "%.1f%% of the free L (%.0f um2 of cells in %.0f um2), target %.0f%%" \
    $utilization $cell_area $free_area [expr { 100.0 * $::target_utilization }]]

# KEPT CORNER
report corner_size [expr { $corner_x1 - $corner_x0 >= $core_width / 3.0 - 1e-6 \
                        && $corner_y1 - $corner_y0 >= $core_height / 3.0 - 1e-6 }] \
  [format "%.2f x %.2f um at (%.2f, %.2f), core %.2f x %.2f um" [expr { $corner_x1 - $corner_x0 }] \
    [expr { $corner_y1 - $corner_y0 }] $corner_x0 $corner_y0 $core_width $core_height]

set rows_inside 0
foreach row [$block getRows] {
  if { [boxes_overlap [box_of [$row getBBox]] $corner] } {
    incr rows_inside
  }
}
report corner_rows [expr { $rows_inside == 0 }] "$rows_inside rows in the corner"

set insts_inside {}
foreach inst [$block getInsts] {
  if { [boxes_overlap [box_of [$inst getBBox]] $corner] } {
    lappend insts_inside [$inst getName]
  }
}
report corner_instances [expr { [llength $insts_inside] == 0 }] \
  "[llength $insts_inside] cells or SRAMs in the corner [lrange $insts_inside 0 4]"

set shapes_inside 0
set corner_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if { ![$shape isVia] && [lsearch -exact $corner_layers [[$shape getTechLayer] getName]] >= 0 \
           && [boxes_overlap [box_of $shape] $corner] } {
        incr shapes_inside
      }
    }
  }
  foreach shape [wire_shapes [$net getWire]] {
    lassign $shape layer box
    if { [lsearch -exact $corner_layers [$layer getName]] >= 0 && [boxes_overlap $box $corner] } {
      incr shapes_inside
    }
  }
}
report corner_metal [expr { $shapes_inside == 0 }] "$shapes_inside Metal1 to Metal5 shapes in the corner"

set hard_blockage 0
foreach blockage [$block getBlockages] {
  lassign [box_of [$blockage getBBox]] x0 y0 x1 y1
  if { ![$blockage isSoft] && $x0 <= $corner_x0 && $y0 <= $corner_y0 && $x1 >= $corner_x1 && $y1 >= $corner_y1 } {
    set hard_blockage 1
  }
}
report corner_placement_blockage $hard_blockage "hard placement blockage over the corner"

set blocked_layers {}
foreach obstruction [$block getObstructions] {
  lassign [box_of [$obstruction getBBox]] x0 y0 x1 y1
  if { $x0 <= $corner_x0 && $y0 <= $corner_y0 && $x1 >= $corner_x1 && $y1 >= $corner_y1 } {
    lappend blocked_layers [[[$obstruction getBBox] getTechLayer] getName]
  }
}
set open_layers {}
foreach layer $corner_layers {
  if { [lsearch -exact $blocked_layers $layer] < 0 } {
    lappend open_layers $layer
  }
}
report corner_routing_blockage [expr { [llength $open_layers] == 0 }] \
  "routing blockages on Metal1 to Metal5, missing on [list $open_layers]"

# PAD SIDES
lassign [box_of [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set list_file [open flow/pads.tsv]
gets $list_file
set listed {}
set misplaced {}
set side_positions [dict create]
while { [gets $list_file line] >= 0 } {
  lassign [split $line \t] side position instance cell
  if { $instance == "-" } {
    continue
  }
  lappend listed $instance
  set inst [$block findInst $instance]
  if { $inst == "NULL" } {
    lappend misplaced "$instance missing"
    continue
  }
  # The core does not fill the pad ring, so a pad's side is the die edge nearest to it.
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  set found core
  if { $x1 <= $core_x0 || $x0 >= $core_x1 || $y1 <= $core_y0 || $y0 >= $core_y1 } {
    set edges [list [list west [expr { $x0 - $die_x0 }]] [list east [expr { $die_x1 - $x1 }]] \
                 [list south [expr { $y0 - $die_y0 }]] [list north [expr { $die_y1 - $y1 }]]]
    set found [lindex [lsort -real -index 1 $edges] 0 0]
  }
  if { $found != $side || [[$inst getMaster] getName] != $cell } {
    lappend misplaced "$instance on $found as [[$inst getMaster] getName]"
  }
  set along [expr { $side == "north" || $side == "south" ? $x0 : $y0 }]
  dict lappend side_positions $side [list $position $along $instance]
}
close $list_file
foreach side [dict keys $side_positions] {
  set by_position [lsort -integer -index 0 [dict get $side_positions $side]]
  set by_place [lsort -real -index 1 [dict get $side_positions $side]]
  if { [lmap entry $by_position { lindex $entry 2 }] != [lmap entry $by_place { lindex $entry 2 }] } {
    lappend misplaced "$side side out of order"
  }
}
set unlisted {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_IOPad* [[$inst getMaster] getName]] && [lsearch -exact $listed [$inst getName]] < 0 } {
    lappend unlisted [$inst getName]
  }
}
report pad_sides [expr { [llength $misplaced] == 0 && [llength $unlisted] == 0 }] \
  "[llength $listed] pads against flow/pads.tsv, misplaced [list $misplaced], not listed [list $unlisted]"

# MACRO ORIENTATION
# Banks 0 to 2 face channel A from below (MX), banks 3 to 7 face a channel from above (R0), and
# the metadata SRAM stands in its outline's orientation. Every pin edge must look onto at least
# one channel's width of free core.
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend srams $inst
  }
}
set wrong {}
foreach inst $srams {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  if { $master == $::meta_master } {
    set expected $::meta_orient
  } elseif { $master == $::bank_master && [regexp $::bank_pattern $name -> number] } {
    set expected [expr { $number <= 2 ? "MX" : "R0" }]
  } else {
    lappend wrong "$name is not a known SRAM"
    continue
  }
  if { $orient != $expected } {
    lappend wrong "$name $orient, expected $expected"
    continue
  }
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  set side [pin_side $inst]
  switch $side {
    north { set free [expr { $core_y1 - $y1 }] }
    south { set free [expr { $y0 - $core_y0 }] }
    east { set free [expr { $core_x1 - $x1 }] }
    west { set free [expr { $x0 - $core_x0 }] }
  }
  foreach other $srams {
    lassign [box_of [$other getBBox]] ox0 oy0 ox1 oy1
    if { $other == $inst } {
      continue
    }
    set beside_x [expr { $ox1 > $x0 && $ox0 < $x1 }]
    set beside_y [expr { $oy1 > $y0 && $oy0 < $y1 }]
    if { $side == "north" && $beside_x && $oy0 >= $y1 } {
      set free [expr { min($free, $oy0 - $y1) }]
    } elseif { $side == "south" && $beside_x && $oy1 <= $y0 } {
      set free [expr { min($free, $y0 - $oy1) }]
    } elseif { $side == "east" && $beside_y && $ox0 >= $x1 } {
      set free [expr { min($free, $ox0 - $x1) }]
    } elseif { $side == "west" && $beside_y && $ox1 <= $x0 } {
      set free [expr { min($free, $x0 - $ox1) }]
    }
  }
  if { $free < min($::channel_a_width, $::channel_b_width) } {
    lappend wrong [format "%s pins face %.1f um of free core" $name $free]
  }
}
report macro_orientation [expr { [llength $srams] == 9 && [llength $wrong] == 0 }] \
  "[llength $srams] SRAMs, faults [list $wrong]"

# ROUTING LAYERS
set limits signoff/crowbar_rsq.limits.toml
set top_layer [limit $limits routing top_layer]
set top_supply_layer [limit $limits routing top_supply_layer]
set min_layer [setting flow/floorplan.mk MIN_ROUTING_LAYER]
set max_layer [setting flow/floorplan.mk MAX_ROUTING_LAYER]
set level(top) [[$tech findLayer $top_layer] getRoutingLevel]
set level(max) [[$tech findLayer $max_layer] getRoutingLevel]
set level(min) [[$tech findLayer $min_layer] getRoutingLevel]
report routing_layer_settings [expr { $level(max) <= $level(top) && $level(min) >= 2 }] \
  "signal routing $min_layer to $max_layer, limit $top_layer"

set signal_high 0
set supply_high 0
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
foreach net [$block getNets] {
  foreach shape [wire_shapes [$net getWire]] {
    if { [[lindex $shape 0] getRoutingLevel] > $level(top) } {
      incr signal_high
    }
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if { ![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $supply_level } {
        incr supply_high
      }
    }
  }
}
report routing_layer_use [expr { $signal_high == 0 && $supply_high == 0 }] \
  "$signal_high signal shapes above $top_layer, $supply_high supply shapes above $top_supply_layer"

puts "Floorplan check: $failures failed"
exit [expr { $failures > 0 }]
