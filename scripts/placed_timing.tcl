set database $::env(TIMING_DB)
set sdc_file $::env(TIMING_SDC)

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $database
read_sdc $sdc_file
estimate_parasitics -placement

proc worst { label args } {
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 {*}$args]
  if { [llength $paths] == 0 } {
    puts [format "%-28s no path" $label]
    return
  }
  set path [lindex $paths 0]
  puts [format "%-28s %8.3f ns  %s" $label [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# REGISTER TO REGISTER
worst "clk to clk" -from [all_registers] -to [all_registers]

# PORTS
worst "carrier inputs" -from [get_ports {rx*_data* rx*_valid}]
worst "spi" -through [get_ports {spi_mosi spi_cs_n spi_miso}]

# SRAM PINS
worst "into SRAMs" -to [get_cells -hierarchical *u_macro]
worst "out of SRAMs" -from [get_cells -hierarchical *u_macro]

# EGRESS OUTPUTS LEFT OUT
# The clocks are ideal before the tree, the forwarded clock too. Its latency through the delay line
# and pad means something only against a built tree, so the egress outputs are judged after it.
worst "all but egress outputs" -to [concat [all_registers -data_pins] [get_ports {spi_miso irq}] [get_pins -hierarchical */u_macro/A_*]]
