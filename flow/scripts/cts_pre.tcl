# DELAY CELLS
# The delay cells' dont_touch is lifted for the tree and set again after it, because the tree
# builder moves the delay line's inverter onto a leaf and reconnects the first delay cell.
set ::delay_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isDoNotTouch] && [string match sg13g2_dlygate* [[$inst getMaster] getName]] } {
    $inst setDoNotTouch 0
    lappend ::delay_cells [$inst getName]
  }
}

source [file join [file dirname [info script]] clock_tree.tcl]

# CLOCK PADS
# An input pad's core side drives about 0.155 ns of slew at slow with no load and 1.9 ps more for
# each fF, so a clock pad's net to its first load, 32 to 90 fF, broke the clock-path limit of
# 0.2 ns. An sg13g2_buf_4 at the nearest row to the pad takes the net, and where its loads lie more
# than 250 um away an sg13g2_buf_16 beside it drives them. For the north pads that row is one of
# the two above row 3, and clk's load is the root buffer below row 3.
proc nearest_row_point { x y } {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_x [expr { min(max($x, [$box xMin]), [$box xMax]) }]
    set row_y [expr { min(max($y, [$box yMin]), [$box yMax]) }]
    set distance [expr { abs($row_x - $x) + abs($row_y - $y) }]
    if { $best == "" || $distance < $best } {
      set best $distance
      set point [list $row_x $row_y]
    }
  }
  return $point
}

# Input pins of a net, also used after the tree (cts_post.tcl)
proc load_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

proc output_net { pattern } {
  return [sta::sta_to_db_net [get_nets -of_objects [get_pins -of_objects [get_cells $pattern] -filter "direction==output"]]]
}

set clock_ports {clk rx0_clk rx1_clk rx2_clk rx3_clk spi_sclk}
set pad_sides {}
foreach port $clock_ports {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set core_side [[$iterm getInst] findITerm p2c]
    if { $core_side != "NULL" } {
      lappend pad_sides $core_side
    }
  }
}
foreach port $clock_ports core_side $pad_sides {
  lassign [$core_side getAvgXY] -> pad_x pad_y
  lassign [nearest_row_point $pad_x $pad_y] row_x row_y
  set location [list [microns $row_x] [microns $row_y]]
  set far 0
  foreach iterm [[$core_side getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] -> x y
      set far [expr { max($far, abs($x - $row_x) + abs($y - $row_y)) }]
    }
  }
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [load_pins [$core_side getNet]] \
    -buffer_name ${port}_pad_buffer -net_name ${port}_pad_net -location $location
  set net [output_net ${port}_pad_buffer*]
  $net setSigType CLOCK
  if { $far > [dbu 250.0] } {
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [load_pins $net] \
      -buffer_name ${port}_pad_driver -net_name ${port}_pad_drive -location $location
    [output_net ${port}_pad_driver*] setSigType CLOCK
  }
  puts "Clock pad $port: buffered at [format {%.1f %.1f} {*}$location], loads up to [microns $far] um away"
}

# Nets reached from a clock pad through buffers, muxes and clock gates
proc clock_nets { core_side gate_pattern } {
  set nets {}
  set pending [list [$core_side getNet]]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      foreach {pattern output} [list sg13g2_buf* X sg13g2_mux2* X $gate_pattern GCLK] {
        if { [string match $pattern $master] } {
          lappend pending [[[$iterm getInst] findITerm $output] getNet]
        }
      }
    }
  }
  return $nets
}

# TEST CLOCK MUXES
# Each mux gets a buffer on its output after the tree (cts_post.tcl), because the tree builder
# leaves a net unbuilt whose driver is already a buffer (CTS-0105).
set ::test_clock_muxes {}
foreach core_side [lrange $pad_sides 1 end] {
  foreach net [clock_nets $core_side $gate_pattern] {
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [string match sg13g2_mux2* [[[$iterm getInst] getMaster] getName]] } {
        lappend ::test_clock_muxes [[$iterm getInst] getName]
      }
    }
  }
}
set ::test_clock_muxes [lsort -unique $::test_clock_muxes]

# OTHER CLOCKS
# The tree builder gets only the carrier and SPI clock nets, traced through the pad buffers, the
# test clock muxes and the lane FIFOs' row gates, because clk's tree is already built.
set other_nets {}
foreach core_side [lrange $pad_sides 1 end] {
  foreach net [clock_nets $core_side $gate_pattern] {
    set registers 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$iterm isInputSignal] && ([$master isSequential] || [string match $gate_pattern [$master getName]]) } {
        incr registers
      }
    }
    if { $registers > 0 } {
      lappend other_nets [$net getName]
    }
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 \
  -sink_clustering_size 8 -clk_nets [join $other_nets " "]]
puts "Tree builder nets: [llength $other_nets]"
