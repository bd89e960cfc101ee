# CLOCKS
create_clock -name clk -period 10.0 [get_ports clk]
create_clock -name rx0_clk -period 10.0 [get_ports rx0_clk]
create_clock -name rx1_clk -period 10.0 [get_ports rx1_clk]
create_clock -name rx2_clk -period 10.0 [get_ports rx2_clk]
create_clock -name rx3_clk -period 10.0 [get_ports rx3_clk]
create_clock -name spi_sclk -period 40.0 [get_ports spi_sclk]

# The forwarded egress clock is clk inverted and delayed ahead of its pad. Its data counts from
# the port.
create_generated_clock -name eg_clk -source [get_ports clk] -divide_by 1 -invert [get_ports eg_clk]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The clock trees are built for this slew at every pin at the slow corner.
set_max_transition 0.2 -clock_path [all_clocks]

# MODE
# In the functional mode the test clock muxes pass the carrier and SPI clocks, and scan is off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# CARRIER INPUTS
foreach lane {0 1 2 3} {
  set carrier_inputs [get_ports [list rx${lane}_data* rx${lane}_valid]]
  set_input_delay -clock rx${lane}_clk -max 4.5 $carrier_inputs
  set_input_delay -clock rx${lane}_clk -min 1.0 $carrier_inputs
}

# Each scan chain starts at a carrier data pad, whose net also feeds the first flop's scan input.
# With scan_en at 0 no scan flop selects its scan input, so no data crosses on these paths in
# this mode, and their bound is the shift period instead of the lane crossings' 8 ns. The
# scan-case check proves that every scan flop's enable is 0 under this file's case analysis.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rx*_data*] -to [get_pins -hierarchical */SCD]

# EGRESS
set egress_outputs [get_ports {eg_data* eg_valid}]
set_output_delay -clock eg_clk -max 4.0 $egress_outputs
set_output_delay -clock eg_clk -min -1.0 $egress_outputs

# eg_ready is asynchronous and enters through a two-flop synchronizer. The bound keeps its skew
# to the first stage within one clk period.
set_max_delay 10.0 -from [get_ports eg_ready]
set_false_path -hold -from [get_ports eg_ready]

# SPI
set_input_delay -clock spi_sclk -max 16.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sclk -max 16.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# CONTROL
# rst_n asserts every domain asynchronously and is released by a synchronizer per domain. The
# bound holds its arrival at the synchronizers and the reset gates to one clk period.
set_max_delay 10.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The host samples irq asynchronously, and its path from register to pin is held to one clk
# period.
set_output_delay -clock clk -max 0.0 [get_ports irq]
set_output_delay -clock clk -min 0.0 [get_ports irq]

# CLOCK DOMAIN CROSSINGS
# These bounds cover the lane FIFO Gray pointers and words, the lane soft resets, and the SPI
# toggles with their held data. Each bound is shorter than the faster clock's period, so a Gray
# pointer changes by one bit at a time at the first stage and held data is stable before its
# qualifier is synchronized.
foreach lane {0 1 2 3} {
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks rx${lane}_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks rx${lane}_clk] -to [get_clocks clk]
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rx${lane}_clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks rx${lane}_clk]
}
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]
