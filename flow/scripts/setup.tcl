# FLOORPLAN GEOMETRY (um)
set ::macro_halo 10.0
set ::south_strip 60.0
set ::channel_a_width 110.0               ;# six banks' write bus, read bus and ports
set ::channel_b_width 170.0               ;# banks 6, 7, the metadata SRAM and the release controller
set ::channel_a_port_band 30.0            ;# bank port cells along each pin edge of channel A
if { [info exists ::env(CHANNEL_WIDTHS)] && $::env(CHANNEL_WIDTHS) != "" } {
  lassign $::env(CHANNEL_WIDTHS) ::channel_a_width ::channel_b_width
}
if { [info exists ::env(CHANNEL_A_PORT_BAND)] && $::env(CHANNEL_A_PORT_BAND) != "" } {
  set ::channel_a_port_band $::env(CHANNEL_A_PORT_BAND)
}
set ::west_strip 100.0
set ::egress_strip 120.0
set ::north_pad_rows 2                   ;# above row 3, for the north clock pads' buffers
set ::pad_clearance 50.0
set ::pads_per_side 22
set ::target_utilization 0.52

# OUTLINE
# The narrow outline takes the metadata SRAM out of row 3 and turns it on row 2's east end, with its
# pins facing west into channel B. Row 3 then holds banks 6 and 7 alone, and rows 1 and 2 set the
# width.
set ::outline base
if { [info exists ::env(OUTLINE)] && $::env(OUTLINE) != "" } {
  set ::outline $::env(OUTLINE)
}
if { [lsearch -exact {base narrow} $::outline] < 0 } {
  error "OUTLINE is $::outline, expected base or narrow"
}
set ::meta_orient R0
if { $::outline == "narrow" } {
  set ::south_strip 45.0
  set ::meta_orient R270
}

# MACROS
set ::bank_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set ::meta_master RM_IHPSG13_1P_1024x16_c2_bm_bist
set ::bank_pattern {g_bank\\?\[(\d+)\\?\]\.u_bank_port\.u_sram\.u_macro$}

# GRIDS
set ::site_width 0.48
set ::row_height 3.78
set ::track_x 0.48
set ::track_y 0.42

proc snap_up { value pitch } {
  return [expr { ceil($value / $pitch - 1e-9) * $pitch }]
}

proc snap_down { value pitch } {
  return [expr { floor($value / $pitch + 1e-9) * $pitch }]
}

proc microns { dbu } {
  return [expr { double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc dbu { microns } {
  return [expr { round($microns * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc core_box { } {
  set core [[ord::get_db_block] getCoreArea]
  return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
}

# The kept corner is the north-west third of the core in each direction, rounded outwards to the
# site and row grids. Its south edge stands 0.5 um above a row edge, so that the Metal1 rail on
# that edge, which feeds the row below, stays outside the corner's Metal1 obstruction.
set ::rail_clearance 0.5

proc kept_corner { } {
  lassign [core_box] x0 y0 x1 y1
  set east [expr { $x0 + [snap_up [expr { ($x1 - $x0) / 3.0 }] $::site_width] }]
  set row_edge [snap_down [expr { 2.0 * ($y1 - $y0) / 3.0 - $::rail_clearance }] $::row_height]
  set south [expr { $y0 + $row_edge + $::rail_clearance }]
  return [list $x0 $south $east $y1]
}

# Side of an SRAM that its signal pins lie on: south, north, west or east
proc pin_side { inst } {
  set box [$inst getBBox]
  set pins_x0 [$box xMax]
  set pins_y0 [$box yMax]
  set pins_x1 [$box xMin]
  set pins_y1 [$box yMin]
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] == "POWER" || [$iterm getSigType] == "GROUND" } {
      continue
    }
    set pin [$iterm getBBox]
    set pins_x0 [expr { min($pins_x0, [$pin xMin]) }]
    set pins_y0 [expr { min($pins_y0, [$pin yMin]) }]
    set pins_x1 [expr { max($pins_x1, [$pin xMax]) }]
    set pins_y1 [expr { max($pins_y1, [$pin yMax]) }]
  }
  set gaps [list [list south [expr { $pins_y0 - [$box yMin] }]] [list north [expr { [$box yMax] - $pins_y1 }]] \
    [list west [expr { $pins_x0 - [$box xMin] }]] [list east [expr { [$box xMax] - $pins_x1 }]]]
  return [lindex [lsort -integer -index 1 $gaps] 0 0]
}

proc macro_insts { master_name } {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend insts $inst
    }
  }
  return $insts
}

# Edges of bank rows 1 and 2 (banks 0 to 5), in microns
proc channel_a_rows { } {
  set edges [dict create west 1e9 east 0 row1_top 0 row2_bottom 1e9 row2_top 0]
  foreach inst [macro_insts $::bank_master] {
    regexp $::bank_pattern [$inst getName] -> number
    if { $number > 5 } {
      continue
    }
    set box [$inst getBBox]
    dict set edges west [expr { min([dict get $edges west], [microns [$box xMin]]) }]
    dict set edges east [expr { max([dict get $edges east], [microns [$box xMax]]) }]
    if { $number <= 2 } {
      dict set edges row1_top [expr { max([dict get $edges row1_top], [microns [$box yMax]]) }]
    } else {
      dict set edges row2_bottom [expr { min([dict get $edges row2_bottom], [microns [$box yMin]]) }]
      dict set edges row2_top [expr { max([dict get $edges row2_top], [microns [$box yMax]]) }]
    }
  }
  return $edges
}
