set block [ord::get_db_block]

# SRAM PORT REGISTERS AND TIES
# An SRAM's input registers, read data captures and the ties of its test and mask pins are placed
# by script along its pin edge, because the placer put bank 6's write data registers in the north
# strip with wires round the bank past the kept corner. They stay fixed through global placement
# only, so that repair and legalization can still resize and move them.
set port_rows 8

# Position of a pin along its SRAM's pin side
proc pin_along { iterm side } {
  set box [$iterm getBBox]
  if { $side == "west" || $side == "east" } {
    return [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  return [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# Rows along the pin edge, nearest first
proc edge_rows { sram count } {
  set box [$sram getBBox]
  set pins_up [expr { [$sram getOrient] == "MX" }]
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMin] > [$box xMin] || [$row_box xMax] < [$box xMax] } {
      continue
    }
    if { $pins_up && [$row_box yMin] >= [$box yMax] } {
      lappend rows [list [expr { [$row_box yMin] - [$box yMax] }] $row]
    } elseif { !$pins_up && [$row_box yMax] <= [$box yMin] } {
      lappend rows [list [expr { [$box yMin] - [$row_box yMax] }] $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  if { [llength $rows] < $count } {
    utl::error FLW 841 "[$sram getName] has [llength $rows] rows at its pin edge, [expr { $count }] needed."
  }
  return [lmap entry [lrange $rows 0 [expr { $count - 1 }]] { lindex $entry 1 }]
}

# ROW PLACEMENT
# SRAMs are taken from west to east, so a row's next free site only moves east.
set ::row_next [dict create]

proc place_in_row { row cells } {
  set row_box [$row getBBox]
  set site [$row getSpacing]
  set next [$row_box xMin]
  if { [dict exists $::row_next [$row getName]] } {
    set next [dict get $::row_next [$row getName]]
  }
  set placed 0
  foreach entry [lsort -real -index 0 $cells] {
    lassign $entry x inst
    set width [[$inst getMaster] getWidth]
    set want [expr { int(round(([dbu $x] - $width / 2.0 - [$row_box xMin]) / double($site))) * $site + [$row_box xMin] }]
    set at [expr { max($want, $next) }]
    if { $at + $width > [$row_box xMax] } {
      utl::error FLW 842 "Row [$row getName] ([microns [$row_box xMin]] to [microns [$row_box xMax]]) is full at [$inst getName]."
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $at [$row_box yMin]
    $inst setPlacementStatus FIRM
    set next [expr { $at + $width }]
    incr placed
  }
  dict set ::row_next [$row getName] $next
  return $placed
}

# SIDE PLACEMENT
# Beside a turned SRAM each cell takes the row at its pin's height and is packed outwards from the
# halo, so that the groups stand in columns, the first group nearest the pins.
proc place_beside { sram groups } {
  set box [$sram getBBox]
  set side [pin_side $sram]
  set halo [dbu $::macro_halo]
  set edge [expr { $side == "west" ? [$box xMin] - $halo : [$box xMax] + $halo }]
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if { [$row_box yMin] >= [$box yMin] - $halo && [$row_box yMax] <= [$box yMax] + $halo
         && [$row_box xMin] < $edge + $halo && [$row_box xMax] > $edge - $halo } {
      lappend rows $row
    }
  }
  if { [llength $rows] == 0 } {
    utl::error FLW 845 "[$sram getName] has no rows beside its $side pin side."
  }
  set next [dict create]
  foreach row $rows {
    set row_box [$row getBBox]
    dict set next [$row getName] [expr { $side == "west" ? min($edge, [$row_box xMax]) : max($edge, [$row_box xMin]) }]
  }
  set placed 0
  foreach group {0 1 2 3 4} {
    foreach entry [lsort -real -index 0 [dict get $groups $group]] {
      lassign $entry along inst
      set width [[$inst getMaster] getWidth]
      set best ""
      foreach row $rows {
        set row_box [$row getBBox]
        set site [$row getSpacing]
        set at [dict get $next [$row getName]]
        if { $side == "west" } {
          set at [expr { [$row_box xMin] + ($at - $width - [$row_box xMin]) / $site * $site }]
          set fits [expr { $at >= [$row_box xMin] }]
        } else {
          set at [expr { [$row_box xMin] + ($at - [$row_box xMin] + $site - 1) / $site * $site }]
          set fits [expr { $at + $width <= [$row_box xMax] }]
        }
        set distance [expr { abs(([$row_box yMin] + [$row_box yMax]) / 2 - [dbu $along]) }]
        if { $fits && ($best == "" || $distance < $best_distance) } {
          set best $row
          set best_at $at
          set best_distance $distance
        }
      }
      if { $best == "" } {
        utl::error FLW 846 "No row beside [$sram getName] has room for [$inst getName]."
      }
      $inst setOrient [$best getOrient]
      $inst setLocation $best_at [[$best getBBox] yMin]
      $inst setPlacementStatus FIRM
      dict set next [$best getName] [expr { $side == "west" ? $best_at : $best_at + $width }]
      incr placed
    }
  }
  return $placed
}

# PORT CELLS BY SRAM
set placed_registers 0
set placed_ties 0
set srams [lmap inst [concat [macro_insts $::bank_master] [macro_insts $::meta_master]] {
  list [[$inst getBBox] xMin] $inst
}]
foreach entry [lsort -integer -index 0 $srams] {
  set sram [lindex $entry 1]
  set side [pin_side $sram]
  set inputs {}
  set captures {}
  set ties {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] || [lsearch -exact {A_CLK A_BIST_CLK} [[$iterm getMTerm] getName]] >= 0 } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if { $inst != $sram && [[$inst getMaster] isSequential] && ![dict exists $captures $inst] } {
          dict set captures $inst [pin_along $iterm $side]
        }
      }
      continue
    }
    set driver [net_driver $net]
    if { $driver == "" || [$driver isFixed] } {
      continue
    }
    set master [[$driver getMaster] getName]
    if { [lsearch -exact [list [lindex $::env(TIELO_CELL_AND_PORT) 0] [lindex $::env(TIEHI_CELL_AND_PORT) 0]] $master] >= 0 } {
      dict lappend ties $driver [pin_along $iterm $side]
    } elseif { [[$driver getMaster] isSequential] && ![dict exists $inputs $driver] } {
      dict set inputs $driver [pin_along $iterm $side]
    }
  }

  # Write data and control registers take the two rows nearest the pins, ties the third and read
  # data captures the fourth and fifth, alternating in pin order.
  set groups [dict create 0 {} 1 {} 2 {} 3 {} 4 {}]
  set index 0
  foreach entry [lsort -real -index 0 [lmap {inst x} $inputs { list $x $inst }]] {
    dict lappend groups [expr { $index % 2 }] $entry
    incr index
  }
  foreach {inst xs} $ties {
    set mean [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
    dict lappend groups 2 [list $mean $inst]
  }
  set index 0
  foreach entry [lsort -real -index 0 [lmap {inst x} $captures { list $x $inst }]] {
    dict lappend groups [expr { 3 + $index % 2 }] $entry
    incr index
  }
  if { $side == "west" || $side == "east" } {
    set ties_count [llength [dict get $groups 2]]
    incr placed_registers [expr { [place_beside $sram $groups] - $ties_count }]
    incr placed_ties $ties_count
  } else {
    set rows [edge_rows $sram $port_rows]
    foreach group {0 1 2 3 4} {
      set count [place_in_row [lindex $rows $group] [dict get $groups $group]]
      if { $group == 2 } {
        incr placed_ties $count
      } else {
        incr placed_registers $count
      }
    }
  }
  puts [format "%-52s %3d input registers, %3d capture registers, %2d ties" [$sram getName] \
    [dict size $inputs] [dict size $captures] [dict size $ties]]
}
puts "SRAM ports: $placed_registers registers and $placed_ties ties placed at the pin edges"
