set corner $::env(CLOCK_CORNER)
set database $::env(CLOCK_DB)
set sdc_file $::env(CLOCK_SDC)
set report_file $::env(CLOCK_REPORT)

foreach lib $::env(CLOCK_LIB_FILES) {
  read_liberty $lib
}
read_db $database
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if { [info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) != "" } {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set out [open $report_file w]
set failures 0

# The clock's latency at a register clock pin is the arrival of its rising edge there.
proc latency { pin } {
  set value [get_property $pin arrival_max_rise]
  if { $value == "" || $value == "INF" || $value == "-INF" } {
    return ""
  }
  return $value
}

proc summary { label pins } {
  set values {}
  foreach pin $pins {
    set value [latency $pin]
    if { $value != "" } {
      lappend values $value
    }
  }
  if { [llength $values] == 0 } {
    puts $::out [format "%-34s no clocked pin" $label]
    incr ::failures
    return
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts $::out [format "%-34s %6d pins  insertion %6.3f to %6.3f ns  skew %6.3f ns" \
    $label [llength $values] $low $high [expr { $high - $low }]]
}

puts $out "corner $corner, database [file tail $database]"

# PER CLOCK
# A register behind a test clock mux belongs to both its clocks there, and only to the carrier or
# SPI clock in functional mode. The shift mode defines clk alone, and all_registers takes a clock
# that does not exist for no clock at all, so such clocks are left out.
set other_pins {}
set clocks {clk}
foreach clock {rx0_clk rx1_clk rx2_clk rx3_clk spi_sclk} {
  set pins {}
  if { [llength [get_clocks -quiet $clock]] == 0 } {
    set clock_pins($clock) {}
    continue
  }
  lappend clocks $clock
  foreach pin [all_registers -clock_pins -clock $clock] {
    lappend pins $pin
    dict set other_pins [get_full_name $pin] 1
  }
  set clock_pins($clock) $pins
}
set clock_pins(clk) {}
foreach pin [all_registers -clock_pins -clock clk] {
  if { ![dict exists $other_pins [get_full_name $pin]] } {
    lappend clock_pins(clk) $pin
  }
}
foreach clock $clocks {
  summary "$clock registers" $clock_pins($clock)
}
summary "clk SRAM clock pins" [get_pins *u_macro/A_CLK]

# PORT REGISTERS
proc endpoint_clock_pins { from } {
  set pins {}
  foreach path [find_timing_paths -from $from -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    set cell [get_cells -quiet -of_objects $endpoint]
    if { $cell == "" || [get_property $endpoint lib_pin_name] != "D" } {
      continue
    }
    foreach clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
      lappend pins $clock_pin
    }
  }
  return $pins
}
foreach lane {0 1 2 3} {
  summary "rx${lane} capture registers" [endpoint_clock_pins [get_ports "rx${lane}_data* rx${lane}_valid"]]
}
set output_pins {}
foreach pin [get_fanin -to [get_ports {eg_data* eg_valid}] -startpoints_only -flat] {
  if { [get_property $pin is_port] == 0 && [get_property $pin is_clock] } {
    lappend output_pins $pin
  }
}
summary "egress output registers" $output_pins

# FORWARDED CLOCK
# The delay line is judged against the R10 budget of the design review, about 1.5 ns at slow.
set delay_in [get_pins *u_delay*u_invert*/A]
set delay_out [get_pins *u_delay*g_stage*1*u_cell/X]
if { [llength $delay_in] != 1 || [llength $delay_out] != 1 } {
  puts $out "delay line pins not found"
  incr failures
} else {
  set line_delay [expr { [get_property $delay_out arrival_max_fall] - [get_property $delay_in arrival_max_rise] }]
  set port_latency [get_property [get_pins u_pad_eg_clk/pad] arrival_max_fall]
  puts $out [format "%-34s %6.3f ns (inverter and two delay cells)" "eg_clk delay line" $line_delay]
  puts $out [format "%-34s %6.3f ns (falling clk edge to eg_clk pin)" "eg_clk port latency" $port_latency]
}
# CLOCK PATH SLEW
# Every pin of every clock's tree, from the clock pads through buffers, inverters, muxes, clock
# gates and the forwarded clock's delay line to the clock pins, against the SDC's clock-path limit.
set limit ""
set sdc_text [read [set sdc_channel [open $sdc_file]]]
close $sdc_channel
regexp {set_max_transition\s+([0-9.]+)\s+-clock_path} $sdc_text -> limit
if { $limit == "" } {
  puts $out "clock-path slew: no set_max_transition -clock_path in [file tail $sdc_file]"
  incr failures
} else {
  set visited [dict create]
  set pending {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [get_ports -quiet [get_full_name $source]]
      if { [llength $port] == 1 && [get_property $port direction] == "input" } {
        lappend pending [get_nets [get_full_name $port]]
      }
    }
  }
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [get_pins -quiet -of_objects $net] {
      set name [get_full_name $pin]
      if { [dict exists $visited $name] } {
        continue
      }
      set cell [get_cells -quiet -of_objects $pin]
      # Bond pads have no timing pins.
      if { $cell == "" || ![regexp {^(sg13g2_|RM_IHPSG13_)} [get_property $cell ref_name]] } {
        continue
      }
      dict set visited $name $pin
      if { [get_property $pin direction] != "input" } {
        continue
      }
      if { [get_property $pin is_clock] && ![string match *lgcp* [get_property $cell ref_name]] } {
        continue
      }
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        lappend pending [get_nets -of_objects $output]
      }
    }
  }
  set over {}
  set worst 0.0
  set count 0
  dict for {name pin} $visited {
    set cell [get_cells -of_objects $pin]
    # A pad's board-side pin drives the board's load, not the tree.
    if { [string match sg13g2_IOPad* [get_property $cell ref_name]] && [get_property $pin lib_pin_name] == "pad" } {
      continue
    }
    set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
    incr count
    set worst [expr { max($worst, $slew) }]
    if { $slew > $limit } {
      lappend over [list $slew $name]
    }
  }
  puts $out [format "%-34s %6d pins  worst %6.3f ns  limit %.3f ns  over %d" "clock-path slew" $count $worst \
    $limit [llength $over]]
  foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
    puts $out [format "  over %6.3f ns  %s" {*}$entry]
  }
  if { $count == 0 } {
    incr failures
  }
}

close $out
puts [exec cat $report_file]
if { $failures > 0 } {
  puts "CLOCK REPORT FAIL: $failures sections could not be measured"
  exit 1
}
if { [info exists over] && [llength $over] > 0 } {
  puts "CLOCK REPORT FAIL: [llength $over] clock-path pins over $limit ns"
  exit 1
}
