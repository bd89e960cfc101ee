set block [ord::get_db_block]

# DELAY CELLS
foreach name $::delay_cells {
  [$block findInst $name] setDoNotTouch 1
}

# TIMING AFTER THE TREE
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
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
