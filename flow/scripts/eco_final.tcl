set block [ord::get_db_block]

# Global route settings
source $::env(ROOT)/flow/scripts/grt_pre.tcl
source $::env(ROOT)/flow/scripts/eco_procs.tcl

# STARTING POINT
set cells_before [cell_snapshot]
set nets_before [net_snapshot]

remove_fillers
global_route -start_incremental

# EXTRACTION OF THE ECO'S ROUTES
# The first ECO round judges the nets that it routes again from placement estimates, and some of
# them come back longer. In the run of ff1c288 three nets on bank 1's read_valid path to an egress
# clock gate grew from 50 to 65, 103 to 138 and 131 to 147 fF, and the path went from +0.337 ns in
# the ECO's view to -0.060 ns at sign-off. This round reads sign-off's extraction of the first
# round's database, so every net has its routed figure.
# The estimate and the extraction are read after the incremental route has started. Read before
# it, as in the first round, the first repair here stopped on EST-0104 (inconsistent parasitics
# state).
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_FINAL_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_FINAL_SPEF_DIR)/fast_1p32V_m40C.spef
set_max_capacitance [expr { 0.3 / 1.12 }] [current_design]
set_dont_use [get_lib_cells sg13g2_buf_1]
set_case_analysis 0 [get_ports test_mode]
eco_report "final extraction"

# SETUP AND HOLD
repair_timing -setup -setup_margin 0.2 -skip_buffer_removal
repair_timing -hold -hold_margin 0.05
eco_report "functional mode repaired"

set ::shift_input_min 1.0
shift_mode
repair_timing -hold -hold_margin 0.05 -allow_setup_violations
functional_mode
repair_timing -setup -setup_margin 0.2 -skip_buffer_removal
puts "ECO: [resize_limit_drivers] drivers over a limit resized"
eco_report "shift mode repaired"

# PLACEMENT AND ROUTES OF THE CHANGED CELLS
set changed [changed_cells $cells_before [dict create]]
puts "ECO: [dict size $changed] cells new, resized or moved"
legalize_changed $cells_before
check_placement -verbose
set changed [changed_cells $cells_before $changed]
estimate_cell_nets $changed
eco_report "legal places"
reroute_changed $changed $nets_before
check_antennas -report_file $::env(REPORTS_DIR)/eco_final_antennas.log
eco_report "after routing"

# FILL AND SUPPLIES
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement -verbose
source $::env(ROOT)/flow/scripts/net_names.tcl
