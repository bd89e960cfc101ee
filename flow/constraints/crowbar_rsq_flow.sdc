# The flow repairs the functional mode with scan_en left free, so that the scan enable is
# buffered and the shift paths get hold repair. Sign-off holds scan_en by case analysis in each
# mode instead.
source $::env(ROOT)/flow/constraints/crowbar_rsq_func.sdc
unset_case_analysis [get_ports scan_en]

# SCAN ENABLE
# scan_en moves only in the shift mode, where clk has 40 ns and the tester drives it 10 ns after
# the edge. Its setup paths get those four periods here too, so that repair does not size the
# enable's tree for a 10 ns path that no mode has. Sign-off's shift mode times them at 40 ns.
set_input_delay -clock clk -max 10.0 [get_ports scan_en]
set_input_delay -clock clk -min 1.0 [get_ports scan_en]
set_multicycle_path 4 -setup -from [get_ports scan_en]
set_multicycle_path 3 -hold -from [get_ports scan_en]

# The carrier and SPI registers see scan_en only in the shift mode, where the test clock muxes put
# them on clk and the multicycle above times them. Against their own clocks the paths exist in this
# file alone, and the crossings' 8 ns bounds would outrank the multicycle.
set_false_path -from [get_ports scan_en] -to [get_clocks {rx0_clk rx1_clk rx2_clk rx3_clk spi_sclk}]
