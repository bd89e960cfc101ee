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

# OTHER CLOCKS
# The tree builder gets only the carrier and SPI clock nets, traced through the test clock muxes
# and the lane FIFOs' row gates, because clk's tree is already built.
set other_nets {}
foreach port {rx0_clk rx1_clk rx2_clk rx3_clk spi_sclk} {
  set pending {}
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    set core_side [[$iterm getInst] findITerm p2c]
    if { $core_side != "NULL" } {
      lappend pending [$core_side getNet]
    }
  }
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match sg13g2_mux2* $master] } {
        lappend pending [[$inst findITerm X] getNet]
      } elseif { [string match $gate_pattern $master] } {
        lappend pending [[$inst findITerm GCLK] getNet]
        incr registers
      } elseif { [[$inst getMaster] isSequential] } {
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
