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

# REPAIR CELLS
# On the routed wires of the fourth run, the worst setup paths passed through sg13g2_buf_1
# repeaters driving 140 to 460 fF, which had looked light on placement estimates, so the ECO
# inserts and sizes nothing smaller than sg13g2_buf_2.
set_dont_use [get_lib_cells sg13g2_buf_1]

# FUNCTIONAL MODE
# Slew and capacitance are repaired with the test inputs free, so that test_mode, which selects
# every clock mux across the die, is buffered like any other net.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]

# CLOCK WIRES
repair_clock_nets

# CLOCK SLEW AT THE REGISTERS
# Registers that hang directly on the tree's upper nets, up to 1 mm from their driver, saw 450 to
# 630 ps of clock slew at typical against the specification's 150 ps, and the stock wire limit of
# 1483 um leaves those nets alone. The registers of each such net get one buffer beside them.
# The threshold is taken at the slow corner, whose slews are about 1.5 times the typical ones.
set clock_slew_limit 0.2
set slow_clock_pins [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if { $slew != "" && $slew > $clock_slew_limit } {
    dict lappend slow_clock_pins [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
dict for {net_name pins} $slow_clock_pins {
  set x 0
  set y 0
  foreach pin $pins {
    set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
    set x [expr { $x + [lindex $location 0] / 1000.0 / [llength $pins] }]
    set y [expr { $y + [lindex $location 1] / 1000.0 / [llength $pins] }]
  }
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -buffer_name clock_slew \
    -net_name clock_slew_net -location [list $x $y]
  puts "ECO: clock buffer for [llength $pins] registers on $net_name"
}

# PORT REGISTER SKEW
# The egress and irq registers must sit within 0.5 ns of their mean clock arrival, and the tree
# clocked the south end of the egress strip about 0.55 ns after its north end. Each leaf net of
# the early registers gets a buffer in front of them, which brings them and the mean later.
set port_registers [get_pins {core_eg_data*_reg/CLK core_eg_valid_reg/CLK core_irq_reg/CLK}]
set arrival_sum 0
foreach pin $port_registers {
  set arrival_sum [expr { $arrival_sum + [get_property $pin arrival_max_rise] }]
}
set mean_arrival [expr { $arrival_sum / [llength $port_registers] }]
set early_registers [dict create]
foreach pin $port_registers {
  if { [get_property $pin arrival_max_rise] < $mean_arrival - 0.05 } {
    dict lappend early_registers [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
dict for {net_name pins} $early_registers {
  set location [[sta::sta_to_db_inst [get_cells -of_objects [lindex $pins 0]]] getLocation]
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins -buffer_name port_skew \
    -net_name port_skew_net -location [list [expr { [lindex $location 0] / 1000.0 }] \
    [expr { [lindex $location 1] / 1000.0 }]]
  puts "ECO: clock buffer for [llength $pins] port registers on $net_name"
}

repair_timing -setup -setup_margin 0.3 -repair_tns 100

# The new route moves functional hold by up to 0.23 ns (fourth run), so hold gets a wider margin.
repair_timing -hold -hold_margin 0.1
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

# HOLD FROM THE TESTER'S INPUTS
# Hold repair stops short on about 30 paths from the data pads to the first scan flops and the
# capture flops (RSZ-0064), up to 1.5 ns short at slow. Delay cells go in front of each such
# pin alone, so that the pad's other loads keep their timing.
set data_inputs [get_ports {rx*_data* rx*_valid spi_mosi spi_cs_n}]
for { set round 0 } { $round < 6 } { incr round } {
  set paths [find_timing_paths -path_delay min -from $data_inputs -group_path_count 500 \
    -endpoint_path_count 1 -slack_max 0.05]
  if { [llength $paths] == 0 } {
    break
  }
  foreach path $paths {
    set pin [get_property $path endpoint]
    set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -buffer_name input_hold \
      -net_name input_hold_net -location [list [expr { [lindex $location 0] / 1000.0 }] \
      [expr { [lindex $location 1] / 1000.0 }]]
  }
  puts "ECO: round $round, delay cells on [llength $paths] input hold paths"
}
eco_report "shift mode repaired"

# BACK TO THE FUNCTIONAL MODE
unset_input_delay -clock clk -min $tester_inputs
unset_output_delay -clock clk -min $tester_outputs
unset_path_exceptions -setup -from [get_clocks clk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks clk]
set_false_path -hold -from [get_ports {eg_ready rst_n}]
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0.3 -skip_buffer_removal
eco_report "functional mode after the shift repair"

# After the last setup pass, functional hold was 0.185 ns short in the ECO's own timing, so hold
# is repaired once more.
report_checks -path_delay min -digits 3
repair_timing -hold -hold_margin 0.1
eco_report "functional mode, hold repaired again"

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
