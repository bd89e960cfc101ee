set block [ord::get_db_block]

# DELAY CELLS
foreach name $::delay_cells {
  [$block findInst $name] setDoNotTouch 1
}

# TIMING AFTER THE TREE
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# TEST CLOCK MUXES
# A mux drove the tree builder's two root buffers of its carrier, 32 fF of pins up to 120 um
# away, and read 0.248 ns of slew at slow. An sg13g2_buf_16 beside each mux drives its net.
foreach name $::test_clock_muxes {
  set output [[$block findInst $name] findITerm X]
  lassign [$output getAvgXY] -> x y
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [load_pins [$output getNet]] \
    -buffer_name clock_mux_buffer -net_name clock_mux_net -location [list [microns $x] [microns $y]]
  foreach iterm [[$output getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      [[[$iterm getInst] findITerm X] getNet] setSigType CLOCK
    }
  }
}
puts "Test clock muxes buffered: [llength $::test_clock_muxes]"

# LONG CLOCK NETS
# The tree's upper nets run up to 1.7 mm, round the SRAM rows. The tree builder moves each test
# clock mux to the centre of its loads, up to 540 um from its pad's buffer, which was placed
# beside the pad before it. Repeaters go on every clock net over 500 um here, so that they are
# routed with the rest of the tree. Only sg13g2_buf_16 serves, because an sg13g2_buf_8 repeater
# read 0.210 ns at its far end at slow in the trial that first put them here.
set small_buffers [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}]
set_dont_use $small_buffers
repair_clock_nets -max_wire_length 500
unset_dont_use $small_buffers

source [file join [file dirname [info script]] clock_balance.tcl]
estimate_parasitics -placement
balance_clk 24 clkbalance_ { estimate_parasitics -placement }

# The egress outputs are kept out of this repair and judged with one corner loaded. With both
# corners in one session the forwarded clock's latency mixes them (slow data against a fast
# strobe), and the outputs read 4 ns short of setup and 2 ns short of hold at once.
set_false_path -to [get_ports {eg_data* eg_valid}]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
