set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK TREE OF clk
# The tree of clk is built here rather than by the tree builder, so that every sink lies the same
# number of levels below the trunk. The other clocks' trees are left to the tree builder.
set leaf_size 8
set leaf_span 100.0

# A clock gate drives less than a leaf buffer, so its groups are smaller. With four registers an
# egress gate copy gave 150.69 ps of clock slew at typical in release 1.0, against 150.
set gate_leaf_size 3
set gate_leaf_span 50.0
set branch_size 4

# The test clock muxes take clk from branch level 4 rather than from a leaf. In test mode the
# carrier and SPI registers sit behind a mux and about four levels of their own tree, so on a leaf
# they were clocked 1.2 ns after clk's own registers, which cost shift skew and shift hold at the
# pads. Joining the muxes to the leaf grouping added a level and doubled that skew.
set test_mux_level 4
set trunk_step 300.0
set ::buffer_master [$db findMaster sg13g2_buf_16]
set gate_pattern {sg13g2_*lgcp*}

proc pin_location { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# GROUPING
# Where items lie in bands on either side of an SRAM row, or a few stand apart, a group is split
# at the widest gap rather than by count. This keeps groups from straddling a row and keeps their
# drivers off the SRAMs.
set ::band_gap [dbu 40.0]

proc split_groups { items size span } {
  set count [llength $items]
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { $count == 1 || ($count <= $size && max($width, $height) <= [dbu $span]) } {
    return [list $items]
  }
  set groups [expr { max(2, int(ceil(double($count) / $size))) }]
  set axis [expr { $width >= $height ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $items]
  set first [expr { max(1, int(round(double($count) * ($groups / 2) / $groups))) }]
  set widest 0
  for { set index 1 } { $index < $count } { incr index } {
    set gap [expr { [lindex $sorted $index $axis] - [lindex $sorted [expr { $index - 1 }] $axis] }]
    if { $gap > $widest } {
      set widest $gap
      set widest_index $index
    }
  }
  if { $widest > $::band_gap } {
    set first $widest_index
  }
  return [concat [split_groups [lrange $sorted 0 [expr { $first - 1 }]] $size $span] \
                 [split_groups [lrange $sorted $first end] $size $span]]
}

# A driver goes to the middle of its group's bounding box, not to the mean of its sinks, to keep
# the longest branch short.
proc centre { items } {
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  return [list [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }] \
               [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]]
}

set ::clock_cells 0

proc clock_buffer { name x y } {
  set inst [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  incr ::clock_cells
  return $inst
}

proc clock_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# ROOT AND SINKS
set clock_port [$block findBTerm clk]
set pad ""
foreach iterm [[$clock_port getNet] getITerms] {
  set pad [$iterm getInst]
}
set root_net [[$pad findITerm p2c] getNet]
set sinks {}
foreach iterm [$root_net getITerms] {
  if { [$iterm getInst] != $pad } {
    lappend sinks $iterm
  }
}

# LEAF GROUPS
# A clock gate's sinks are split into groups of their own, and each group gets a copy of the gate
# with the same enables. A single gate would drive a spread-out group and clock it late.
set free {}
set leaves {}
set test_muxes {}
set copies 0
foreach iterm $sinks {
  set inst [$iterm getInst]
  if { [string match sg13g2_mux2* [[$inst getMaster] getName]] } {
    $iterm disconnect
    lappend test_muxes [concat [pin_location $iterm] [list $iterm]]
    continue
  }
  if { ![string match $gate_pattern [[$inst getMaster] getName]] } {
    lappend free [concat [pin_location $iterm] [list $iterm]]
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set gated {}
  foreach load [$gated_net getITerms] {
    if { [$load getInst] != $inst } {
      lappend gated [concat [pin_location $load] [list $load]]
    }
  }
  $iterm disconnect
  set index 0
  foreach group [split_groups $gated $gate_leaf_size $gate_leaf_span] {
    lassign [centre $group] x y
    if { $index == 0 } {
      set leaf $inst
    } else {
      set leaf [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_leaf$index"]
      foreach pin {GATE SCE} {
        [$leaf findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [clock_net "[$gated_net getName]_leaf$index"]
      [$leaf findITerm GCLK] connect $net
      foreach item $group {
        set load [lindex $item 2]
        $load disconnect
        $load connect $net
      }
      incr copies
      incr ::clock_cells
    }
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    lappend leaves [list $x $y [$leaf findITerm CLK]]
    incr index
  }
}

set index 0
foreach group [split_groups $free $leaf_size $leaf_span] {
  lassign [centre $group] x y
  set buffer [clock_buffer "clktree_leaf_$index" $x $y]
  set net [clock_net "clktree_leaf_$index"]
  [$buffer findITerm X] connect $net
  foreach item $group {
    set load [lindex $item 2]
    $load disconnect
    $load connect $net
  }
  lappend leaves [list $x $y [$buffer findITerm A]]
  incr index
}
puts "Clock tree of clk: [llength $sinks] sinks, [llength $leaves] leaf drivers ($copies clock gate copies), [llength $test_muxes] test clock muxes"

# BRANCH LEVELS
set level 1
set items $leaves
set branches [dict create]
while { [llength $items] > 1 } {
  set next {}
  set index 0
  foreach group [split_groups $items $branch_size 1e6] {
    lassign [centre $group] x y
    set buffer [clock_buffer "clktree_${level}_$index" $x $y]
    set net [clock_net "clktree_${level}_$index"]
    [$buffer findITerm X] connect $net
    foreach item $group {
      [lindex $item 2] connect $net
    }
    lappend next [list $x $y [$buffer findITerm A]]
    dict lappend branches $level [list $x $y $net]
    incr index
  }
  puts "Clock tree of clk: level $level, [llength $next] buffers"
  set items $next
  incr level
}
lassign [lindex $items 0] top_x top_y
set top [lindex [lindex $items 0] 2]

# TEST CLOCK MUXES
foreach mux $test_muxes {
  lassign $mux x y iterm
  set nearest ""
  foreach branch [dict get $branches $test_mux_level] {
    set distance [expr { abs([lindex $branch 0] - $x) + abs([lindex $branch 1] - $y) }]
    if { $nearest == "" || $distance < $nearest_distance } {
      set nearest [lindex $branch 2]
      set nearest_distance $distance
    }
  }
  $iterm connect $nearest
  puts "Clock tree of clk: [[$iterm getInst] getName] on [$nearest getName], [microns $nearest_distance] um away"
}

# TRUNK
# The trunk runs straight south from the root buffer below the pad, then along the row to the top
# of the tree. Row 3 stands under the core's north edge, with only the clock pads' two rows above
# it, so where the pad lies over an SRAM the root goes below that SRAM's halo. The pad's buffers
# (tree step, after this file) drive the net across the SRAM.
lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [pin_location [$pad findITerm p2c]] pad_x pad_y
set root_x $pad_x
set root_y [expr { [dbu $core_y1] - [dbu 5.0] }]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] isBlock] && [$box xMin] - [dbu $::macro_halo] <= $root_x
    && $root_x <= [$box xMax] + [dbu $::macro_halo] && [$box yMin] - [dbu $::macro_halo] <= $root_y
    && $root_y <= [$box yMax] + [dbu $::macro_halo] + [dbu [expr { $::north_pad_rows * $::row_height }]] } {
    set root_y [expr { [$box yMin] - [dbu $::macro_halo] - [dbu 5.0] }]
  }
}
set root [clock_buffer clktree_root $root_x $root_y]
[$root findITerm A] connect $root_net
set points {}
set step [dbu $trunk_step]
set y $root_y
while { $y - $top_y > $step * 3 / 2 } {
  incr y -$step
  lappend points [list $root_x $y]
}
set x $root_x
set direction [expr { $top_x > $root_x ? 1 : -1 }]
while { abs($top_x - $x) > $step * 3 / 2 } {
  incr x [expr { $direction * $step }]
  lappend points [list $x $top_y]
}
set driver $root
set index 0
foreach point $points {
  set net [clock_net "clktree_trunk_$index"]
  [$driver findITerm X] connect $net
  set driver [clock_buffer "clktree_trunk_$index" {*}$point]
  [$driver findITerm A] connect $net
  incr index
}
set net [clock_net "clktree_trunk_$index"]
[$driver findITerm X] connect $net
$top connect $net
puts "Clock tree of clk: root at [microns $root_x] [microns $root_y], [llength $points] trunk repeaters to the top at [microns $top_x] [microns $top_y], $::clock_cells cells added"
