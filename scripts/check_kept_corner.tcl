source scripts/check_setup.tcl

# A via counts by its own shapes on the corner's layers and not by its bounding box, because the
# supply stacks on the rail below the corner reach into it with their TopMetal1 enclosure alone.
proc via_in_corner { via placed } {
  set origin [$via getBBox]
  set dx [expr { [$placed xMin] - [$origin xMin] }]
  set dy [expr { [$placed yMin] - [$origin yMin] }]
  foreach via_box [$via getBoxes] {
    set layer [$via_box getTechLayer]
    if { $layer == "NULL" || [lsearch -exact $::corner_via_layers [$layer getName]] < 0 } {
      continue
    }
    set box [list [microns [expr { [$via_box xMin] + $dx }]] [microns [expr { [$via_box yMin] + $dy }]] \
               [microns [expr { [$via_box xMax] + $dx }]] [microns [expr { [$via_box yMax] + $dy }]]]
    if { [boxes_overlap $box $::corner] } {
      return 1
    }
  }
  return 0
}

set database $::env(KEPT_CORNER_DB)
if { ![file readable $database] } {
  puts "FAIL kept_corner: cannot read $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
if { $block == "NULL" } {
  puts "FAIL kept_corner: $database holds no block"
  exit 1
}
set tech [[ord::get_db] getTech]
puts "Kept corner check of $database"

set corner_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set corner_via_layers [concat $corner_layers {Via1 Via2 Via3 Via4}]
foreach layer $corner_via_layers {
  if { [$tech findLayer $layer] == "NULL" } {
    puts "FAIL kept_corner: no layer $layer in the technology"
    exit 1
  }
}

lassign [core_box] core_x0 core_y0 core_x1 core_y1
if { $core_x1 <= $core_x0 || $core_y1 <= $core_y0 } {
  puts "FAIL kept_corner: the core area is empty"
  exit 1
}
set corner [kept_corner]
lassign $corner corner_x0 corner_y0 corner_x1 corner_y1
set corner_dbu [list [dbu $corner_x0] [dbu $corner_y0] [dbu $corner_x1] [dbu $corner_y1]]
puts [format "Kept corner %.2f %.2f %.2f %.2f um" $corner_x0 $corner_y0 $corner_x1 $corner_y1]

# BOX FOR THE LAYOUT CHECK
if { [info exists ::env(KEPT_CORNER_BOX)] } {
  set box_file [open $::env(KEPT_CORNER_BOX) w]
  puts $box_file "die [box_of [$block getDieArea]]"
  puts $box_file "core [core_box]"
  puts $box_file "corner $corner"
  close $box_file
  if { [info exists ::env(KEPT_CORNER_BOX_ONLY)] } {
    exit 0
  }
}

# ROWS
set rows_inside 0
foreach row [$block getRows] {
  if { [boxes_overlap [box_of [$row getBBox]] $corner] } {
    incr rows_inside
  }
}
report kept_corner_rows [expr { $rows_inside == 0 }] \
  "$rows_inside of [llength [$block getRows]] rows in the corner"

# INSTANCES
set insts_inside {}
set insts_seen 0
foreach inst [$block getInsts] {
  incr insts_seen
  if { [boxes_overlap [box_of [$inst getBBox]] $corner] } {
    lappend insts_inside "[$inst getName] ([[$inst getMaster] getName])"
  }
}
report kept_corner_instances [expr { [llength $insts_inside] == 0 }] \
  "[llength $insts_inside] of $insts_seen instances in the corner [lrange $insts_inside 0 4]"

# SIGNAL WIRES
set signal_inside 0
set signal_seen 0
set signal_nets {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      incr signal_seen
      if { [$shape isVia] } {
        set via [expr { [$shape getTechVia] != "NULL" ? [$shape getTechVia] : [$shape getVia] }]
        set inside [via_in_corner $via $shape]
      } else {
        set inside [expr { [lsearch -exact $corner_layers [[$shape getTechLayer] getName]] >= 0
                        && [boxes_overlap [box_of $shape] $corner] }]
      }
      if { $inside } {
        incr signal_inside
        if { [lsearch -exact $signal_nets [$net getName]] < 0 } {
          lappend signal_nets [$net getName]
        }
      }
    }
  }
}
report kept_corner_signal_wires [expr { $signal_inside == 0 }] \
  "$signal_inside of $signal_seen signal wire and via shapes in the corner [lrange $signal_nets 0 4]"

# SUPPLY WIRES
set supply_inside 0
set supply_seen 0
set supply_nets {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      incr supply_seen
      if { [$sbox isVia] } {
        set via [expr { [$sbox getTechVia] != "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia] }]
        set inside [via_in_corner $via $sbox]
      } else {
        set inside [expr { [lsearch -exact $corner_layers [[$sbox getTechLayer] getName]] >= 0
                        && [boxes_overlap [box_of $sbox] $corner] }]
      }
      if { $inside } {
        incr supply_inside
        if { [lsearch -exact $supply_nets [$net getName]] < 0 } {
          lappend supply_nets [$net getName]
        }
      }
    }
  }
}
report kept_corner_supply_wires [expr { $supply_inside == 0 }] \
  "$supply_inside of $supply_seen special wire and via shapes in the corner [lrange $supply_nets 0 4]"

# PINS
set pins_inside {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [$pin_box getTechLayer]
      if { $layer != "NULL" && [lsearch -exact $corner_layers [$layer getName]] >= 0
           && [boxes_overlap [box_of $pin_box] $corner] } {
        lappend pins_inside [$bterm getName]
      }
    }
  }
}
report kept_corner_pins [expr { [llength $pins_inside] == 0 }] \
  "[llength $pins_inside] block pin shapes in the corner [lrange $pins_inside 0 4]"

# FILL
# Metal fill may cover the corner like the rest of the die, so it is counted and does not fail.
set fill_inside 0
set fill_seen 0
foreach fill [$block getFills] {
  incr fill_seen
  if { [lsearch -exact $corner_layers [[$fill getTechLayer] getName]] >= 0 } {
    if { [boxes_overlap [box_of [$fill getRect]] $corner] } {
      incr fill_inside
    }
  }
}
puts "INFO kept_corner_fill: $fill_inside of $fill_seen metal fill shapes in the corner"

# OBSTRUCTIONS
# Only the corner's own routing blockages, one per layer on exactly the corner's box, may lie
# in it. Any other obstruction there, also on a cut layer, is a miss.
set own_layers {}
set foreign {}
foreach obstruction [$block getObstructions] {
  set obstruction_box [$obstruction getBBox]
  if { ![boxes_overlap [box_of $obstruction_box] $corner] } {
    continue
  }
  set layer [[$obstruction_box getTechLayer] getName]
  set exact [expr { [list [$obstruction_box xMin] [$obstruction_box yMin] [$obstruction_box xMax] \
                      [$obstruction_box yMax]] == $corner_dbu }]
  if { $exact && [lsearch -exact $corner_layers $layer] >= 0 && [lsearch -exact $own_layers $layer] < 0
       && [$obstruction getInstance] == "NULL" } {
    lappend own_layers $layer
  } else {
    lappend foreign "$layer [box_of $obstruction_box]"
  }
}
report kept_corner_obstructions [expr { [llength $foreign] == 0 }] \
  "[llength $foreign] obstructions in the corner besides its routing blockages on [list $own_layers] [lrange $foreign 0 2]"

puts "Kept corner check: $failures failed"
exit [expr { $failures > 0 }]
