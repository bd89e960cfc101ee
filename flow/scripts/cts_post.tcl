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

# With both corners in one session, the forwarded clock's latency mixes them (slow data against
# a fast strobe), so the egress outputs read 4 ns short of setup and 2 ns short of hold at once.
# They are judged with one corner loaded, and repair leaves them alone here.
set_false_path -to [get_ports {eg_data* eg_valid}]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
