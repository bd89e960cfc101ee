# CLOCKS
# In test mode the clock muxes put every flop on clk, so clk is the only clock reaching registers.
create_clock -name clk -period 40.0 [get_ports clk]
create_generated_clock -name eg_clk -source [get_ports clk] -divide_by 1 -invert [get_ports eg_clk]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The clock trees are built for this slew at every pin at the slow corner.
set_max_transition 0.2 -clock_path [all_clocks]

# MODE
# Scan shift runs with test mode on and scan_en left free, so that its own paths and the shift
# paths are both timed.
set_case_analysis 1 [get_ports test_mode]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# TESTER
set tester_inputs [get_ports {rst_n scan_en eg_ready spi_mosi spi_cs_n rx*_data* rx*_valid}]
set_input_delay -clock clk -max 10.0 $tester_inputs
set_input_delay -clock clk -min 1.0 $tester_inputs

set tester_outputs [get_ports {eg_data* eg_valid spi_miso irq}]
set_output_delay -clock clk -max 10.0 $tester_outputs
set_output_delay -clock clk -min -1.0 $tester_outputs
