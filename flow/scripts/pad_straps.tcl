set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# PAD STRAPS
# The core ring does not reach the I/O ring, and pdngen's pad connections were dropped wherever a
# core stripe ends on the ring, which is at every pad. Each core supply pad is therefore joined to
# its ring by a strap of its own. A VDD pad offers TopMetal2 on its vdd rail, and a VSS pad's vss
# rail on TopMetal1 is the I/O ring's innermost. The strap runs on TopMetal2 to a west or east ring
# side (TopMetal1), and on the rail's layer to a north or south side (TopMetal2), and sits where
# no shape of the other net lies in its way.
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]
set cut [$tech findVia TopVia2EWNS]
set strap_widths {20.0 10.0}
set clearance 2.5
set ::via_pitch 2.0
set ::via_margin 1.0
set ::pad_sources {}

lassign [core_box] core_x0 core_y0 core_x1 core_y1

proc shapes_of { net_name layer } {
  set shapes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] == $layer } {
        lappend shapes [list [$box getWireShapeType] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

proc overlaps { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 }]
}

# The pads stand in R0, MX, R90 or MXR90, so pin shapes are moved into place here.
proc pin_shapes { inst pin_name layer } {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set origin [$inst getBBox]
  set shapes {}
  foreach mpin [[$master findMTerm $pin_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if { [$box getTechLayer] != $layer } {
        continue
      }
      set corners {}
      foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        switch [$inst getOrient] {
          R0 { lappend corners $x $y }
          MX { lappend corners $x [expr { $height - $y }] }
          MY { lappend corners [expr { $width - $x }] $y }
          R180 { lappend corners [expr { $width - $x }] [expr { $height - $y }] }
          R90 { lappend corners [expr { $height - $y }] $x }
          R270 { lappend corners $y [expr { $width - $x }] }
          MXR90 { lappend corners $y $x }
          MYR90 { lappend corners [expr { $height - $y }] [expr { $width - $x }] }
        }
      }
      lassign $corners ax ay bx by
      lappend shapes [list [expr { [$origin xMin] + min($ax, $bx) }] [expr { [$origin yMin] + min($ay, $by) }] \
        [expr { [$origin xMin] + max($ax, $bx) }] [expr { [$origin yMin] + max($ay, $by) }]]
    }
  }
  return $shapes
}

# A strap's cuts stay a pitch clear of the grid's own TopVia2 arrays and of each other, since cuts
# that merge with them break TopVia2 width and space.
proc place_vias { swire cut box } {
  lassign $box x0 y0 x1 y1
  set pitch [dbu $::via_pitch]
  set margin [dbu $::via_margin]
  set count 0
  for { set x [expr { $x0 + $margin }] } { $x <= $x1 - $margin } { incr x $pitch } {
    for { set y [expr { $y0 + $margin }] } { $y <= $y1 - $margin } { incr y $pitch } {
      set area [list [expr { $x - $pitch }] [expr { $y - $pitch }] [expr { $x + $pitch }] [expr { $y + $pitch }]]
      set crowded 0
      foreach placed $::placed_vias {
        if { [overlaps $area $placed] } {
          set crowded 1
          break
        }
      }
      if { $crowded } {
        incr ::skipped_vias
        continue
      }
      set via [odb::dbSBox_create $swire $cut $x $y STRIPE]
      lappend ::placed_vias [list [$via xMin] [$via yMin] [$via xMax] [$via yMax]]
      incr count
    }
  }
  return $count
}

set ::placed_vias {}
set ::skipped_vias 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        continue
      }
      set via [$box getTechVia]
      if { $via == "NULL" } {
        set via [$box getBlockVia]
      }
      if { [$via getTopLayer] == $top2 } {
        lappend ::placed_vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

set swires [dict create]
foreach net_name {VDD VSS} {
  dict set swires $net_name [odb::dbSWire_create [$block findNet $net_name] ROUTED]
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master == "sg13g2_IOPadVdd" } {
    set net_name VDD
    set other VSS
    set pin vdd
    set pin_layer $top2
  } elseif { $master == "sg13g2_IOPadVss" } {
    set net_name VSS
    set other VDD
    set pin vss
    set pin_layer $top1
  } else {
    continue
  }
  set box [$inst getBBox]
  set pad [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lassign $pad px0 py0 px1 py1

  # Side, and the direction towards the core
  if { $px1 <= [dbu $core_x0] } {
    set side west
  } elseif { $px0 >= [dbu $core_x1] } {
    set side east
  } elseif { $py1 <= [dbu $core_y0] } {
    set side south
  } else {
    set side north
  }
  set vertical [expr { $side == "south" || $side == "north" }]

  # Landing on the rail's pin shape nearest the core
  set landing ""
  foreach shape [pin_shapes $inst $pin $pin_layer] {
    lassign $shape sx0 sy0 sx1 sy1
    set depth [expr { $side == "west" ? $sx1 : $side == "east" ? -$sx0 : $side == "south" ? $sy1 : -$sy0 }]
    if { $landing == "" || $depth > [lindex $landing 0] } {
      set landing [list $depth $shape]
    }
  }
  if { $landing == "" } {
    utl::error FLW 841 "[$inst getName] has no $pin pin on [$pin_layer getName]."
  }
  set landing [lindex $landing 1]

  # Ring side of the pad's net
  set ring_layer [expr { $vertical ? $top2 : $top1 }]
  set ring ""
  foreach shape [shapes_of $net_name $ring_layer] {
    lassign $shape type sx0 sy0 sx1 sy1
    if { $type != "RING" } {
      continue
    }
    if { $vertical && $sx0 <= $px0 && $sx1 >= $px1 } {
      set distance [expr { $side == "south" ? $sy0 - $py1 : $py0 - $sy1 }]
    } elseif { !$vertical && $sy0 <= $py0 && $sy1 >= $py1 } {
      set distance [expr { $side == "west" ? $sx0 - $px1 : $px0 - $sx1 }]
    } else {
      continue
    }
    if { $distance > 0 && ($ring == "" || $distance < [lindex $ring 0]) } {
      set ring [list $distance [lrange $shape 1 4]]
    }
  }
  # A pad beyond the ends of its ring side gets that side drawn on past its end, as far as the
  # pad's far edge, and its strap lands there. The other net's ring crosses the extension on the
  # other layer only.
  if { $ring == "" } {
    foreach shape [shapes_of $net_name $ring_layer] {
      lassign $shape type sx0 sy0 sx1 sy1
      if { $type != "RING" } {
        continue
      }
      if { $vertical && $sy1 - $sy0 < $sx1 - $sx0 } {
        set distance [expr { $side == "south" ? $sy0 - $py1 : $py0 - $sy1 }]
        set extension [list [expr { min($sx0, $px0) }] $sy0 [expr { max($sx1, $px1) }] $sy1]
      } elseif { !$vertical && $sx1 - $sx0 < $sy1 - $sy0 } {
        set distance [expr { $side == "west" ? $sx0 - $px1 : $px0 - $sx1 }]
        set extension [list $sx0 [expr { min($sy0, $py0) }] $sx1 [expr { max($sy1, $py1) }]]
      } else {
        continue
      }
      if { $distance > 0 && ($ring == "" || $distance < [lindex $ring 0]) } {
        set ring [list $distance $extension]
      }
    }
    if { $ring == "" } {
      utl::error FLW 844 "No ring side of $net_name on the $side side for [$inst getName]."
    }
    lassign [lindex $ring 1] ex0 ey0 ex1 ey1
    odb::dbSBox_create [dict get $swires $net_name] $ring_layer $ex0 $ey0 $ex1 $ey1 STRIPE
    puts [format "Pad strap %-16s %-3s %-5s ring side drawn on to %.2f %.2f %.2f %.2f" [$inst getName] \
      $net_name $side [microns $ex0] [microns $ey0] [microns $ex1] [microns $ey1]]
  }
  set ring [lindex $ring 1]

  # Strap layer and extent along its length
  set strap_layer [expr { $vertical ? $pin_layer : $top2 }]
  lassign $landing lx0 ly0 lx1 ly1
  lassign $ring rx0 ry0 rx1 ry1
  switch $side {
    west { set span [list $lx0 $rx1] }
    east { set span [list $rx0 $lx1] }
    south { set span [list $ly0 $ry1] }
    north { set span [list $ry0 $ly1] }
  }

  # Strap across the pad, clear of the other net
  set blockers {}
  foreach shape [shapes_of $other $strap_layer] {
    lappend blockers [lrange $shape 1 4]
  }
  set pad_low [expr { $vertical ? max($px0, $lx0) : max($py0, $ly0) }]
  set pad_high [expr { $vertical ? min($px1, $lx1) : min($py1, $ly1) }]
  set middle [expr { ($pad_low + $pad_high) / 2 }]
  set strap ""
  foreach width $strap_widths {
    set width [dbu $width]
    set gap [dbu $clearance]
    set best ""
    for { set low $pad_low } { $low + $width <= $pad_high } { incr low [dbu 0.48] } {
      if { $vertical } {
        set candidate [list $low [lindex $span 0] [expr { $low + $width }] [lindex $span 1]]
        set keepout [list [expr { $low - $gap }] [lindex $span 0] [expr { $low + $width + $gap }] [lindex $span 1]]
      } else {
        set candidate [list [lindex $span 0] $low [lindex $span 1] [expr { $low + $width }]]
        set keepout [list [lindex $span 0] [expr { $low - $gap }] [lindex $span 1] [expr { $low + $width + $gap }]]
      }
      set clear 1
      foreach blocker $blockers {
        if { [overlaps $keepout $blocker] } {
          set clear 0
          break
        }
      }
      set offset [expr { abs($low + $width / 2 - $middle) }]
      if { $clear && ($best == "" || $offset < [lindex $best 0]) } {
        set best [list $offset $candidate]
      }
    }
    if { $best != "" } {
      set strap [lindex $best 1]
      break
    }
  }
  if { $strap == "" } {
    utl::error FLW 843 "No room for a strap from [$inst getName] to its ring."
  }

  # Shapes and vias
  set swire [dict get $swires $net_name]
  lassign $strap sx0 sy0 sx1 sy1
  odb::dbSBox_create $swire $strap_layer $sx0 $sy0 $sx1 $sy1 STRIPE
  set vias 0
  if { $strap_layer != $pin_layer } {
    incr vias [place_vias $swire $cut [list [expr { max($sx0, $lx0) }] [expr { max($sy0, $ly0) }] \
      [expr { min($sx1, $lx1) }] [expr { min($sy1, $ly1) }]]]
  }
  if { $strap_layer != $ring_layer } {
    incr vias [place_vias $swire $cut [list [expr { max($sx0, $rx0) }] [expr { max($sy0, $ry0) }] \
      [expr { min($sx1, $rx1) }] [expr { min($sy1, $ry1) }]]]
  }

  # Feed point at the strap's middle on the pad's rail
  set feed_x [expr { (max($sx0, $lx0) + min($sx1, $lx1)) / 2 }]
  set feed_y [expr { (max($sy0, $ly0) + min($sy1, $ly1)) / 2 }]
  lappend ::pad_sources [list $net_name [$strap_layer getName] [microns $feed_x] [microns $feed_y]]
  puts [format "Pad strap %-16s %-3s %-5s %-9s %.2f um wide, %d vias, fed at %.2f %.2f" [$inst getName] \
    $net_name $side [$strap_layer getName] [microns [expr { $vertical ? $sx1 - $sx0 : $sy1 - $sy0 }]] $vias \
    [microns $feed_x] [microns $feed_y]]
}

puts "Pad strap cuts left out beside other vias: $::skipped_vias"

# Sign-off feeds each rail at these points.
set sources_file [open $::env(REPORTS_DIR)/power_sources.txt w]
foreach source $::pad_sources {
  puts $sources_file $source
}
close $sources_file
