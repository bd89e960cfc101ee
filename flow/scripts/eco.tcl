set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# The global router's layer adjustments, and its incremental routes with congestion allowed
source $::env(ROOT)/flow/scripts/grt_pre.tcl

proc eco_report { title } {
  puts "ECO $title"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -violators
}

proc cell_print { inst } {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# PARASITICS FROM THE ROUTED WIRES
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_spef $::env(RESULTS_DIR)/5_route.spef
eco_report "routed database"

# STARTING POINT
remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_print $inst]
}

# FUNCTIONAL MODE
# Slew and capacitance are repaired with the test inputs free, so that test_mode, which selects
# every clock mux across the die, is buffered like any other net.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]

# CLOCK WIRES
repair_clock_nets
repair_timing -setup -setup_margin 0.2 -repair_tns 100
repair_timing -hold -hold_margin 0.05
eco_report "functional mode repaired"
report_checks -path_delay max -fields {slew cap fanout} -digits 3

# SHIFT MODE
# The flow's constraints time the functional mode alone. In shift mode every flop runs on clk at
# 40 ns and the tester drives the inputs 1 ns after its edge, as in the shift mode's own
# constraints, so the hold and removal paths from the pins and between the clock muxes' trees are
# repaired here. The multicycle paths give clk's 10 ns setup the shift period and leave hold on
# the same edge. The functional repair that follows removes no buffer, so that it keeps the hold
# buffers of both modes.
set tester_inputs [get_ports {rst_n eg_ready spi_mosi spi_cs_n rx*_data* rx*_valid}]
set tester_outputs [get_ports {spi_miso irq}]
set_case_analysis 1 [get_ports test_mode]
set_multicycle_path -setup 4 -from [get_clocks clk] -to [get_clocks clk]
set_multicycle_path -hold 3 -from [get_clocks clk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_ports {eg_ready rst_n}]
set_input_delay -clock clk -min 1.0 -add_delay $tester_inputs
set_output_delay -clock clk -min -1.0 -add_delay $tester_outputs
eco_report "shift mode"
repair_timing -hold -hold_margin 0.05
eco_report "shift mode repaired"

# BACK TO THE FUNCTIONAL MODE
unset_input_delay -clock clk -min $tester_inputs
unset_output_delay -clock clk -min $tester_outputs
unset_path_exceptions -setup -from [get_clocks clk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks clk]
set_false_path -hold -from [get_ports {eg_ready rst_n}]
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0.2 -skip_buffer_removal
eco_report "functional mode after the shift repair"

# PLACEMENT OF NEW AND RESIZED CELLS
# Cells that kept their master and place are locked, so that legalization moves only the others.
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $cells_before $name] && [dict get $cells_before $name] == [cell_print $inst]
       && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    incr changed
  }
}
puts "ECO: $changed cells new, resized or moved"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTE AGAIN
# Routed again in part, the detailed router stopped on pins next to the moved cells whose stored
# access points no longer served (DRT-1231), so every signal net is routed again from a new
# global route.
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -congestion_iterations 30 -allow_congestion -verbose -congestion_report_file $reports/congestion_eco.rpt
for { set round 0 } { $round < 2 } { incr round } {
  global_route -start_incremental
  set diodes [repair_antennas]
  detailed_placement
  global_route -end_incremental
  if { !$diodes } {
    break
  }
}

# DETAILED ROUTE
set route_args [list -output_drc $reports/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1]
detailed_route {*}$route_args
for { set round 0 } { $round < 2 && [check_antennas] } { incr round } {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/eco_antennas.log

# FILL AND SUPPLIES
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
