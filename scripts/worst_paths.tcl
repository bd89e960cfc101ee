set corner $::env(PATHS_CORNER)
set count 10

foreach lib $::env(PATHS_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PATHS_DB)
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
if { ![file exists $::env(PATHS_SPEF)] } {
  puts "FAIL worst paths: no SPEF $::env(PATHS_SPEF)"
  exit 1
}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(PATHS_SPEF)] 1]
read_spef $::env(PATHS_SPEF)
sta::set_path_divider /

set block [ord::get_db_block]

# The place of a pin is its instance's origin, or the pad for a port.
proc place { pin } {
  set name [get_full_name $pin]
  if { [get_property $pin is_port] } {
    set bterm [$::block findBTerm $name]
    set box [$bterm getBBox]
    return [format "(%.0f, %.0f)" [expr { [$box xMin] / 1000.0 }] [expr { [$box yMin] / 1000.0 }]]
  }
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
  return [format "(%.0f, %.0f)" [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
}

set out [open $::env(PATHS_REPORT) w]
puts $out "mode $::env(PATHS_MODE), corner $corner, database [file tail $::env(PATHS_DB)], parasitics [file tail $::env(PATHS_SPEF)]"
foreach {check delay} {setup max hold min} {
  puts $out ""
  puts $out "$check, worst $count endpoints"
  puts $out [format "%8s  %-60s %-14s %-60s %-14s" "slack" "start" "at (um)" "end" "at (um)"]
  # Each path group gives its own worst, so the groups' paths are sorted together.
  set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count $count -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    puts "FAIL worst paths: no $check path"
    exit 1
  }
  set ranked [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]]
  foreach entry [lrange $ranked 0 [expr { $count - 1 }]] {
    set path [lindex $entry 1]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    puts $out [format "%8.3f  %-60s %-14s %-60s %-14s" [get_property $path slack] [get_full_name $start] \
      [place $start] [get_full_name $end] [place $end]]
  }
}
# CAPTURE BETWEEN FORMER DOMAINS
# In shift mode scan_en is free, so the functional paths are timed as capture paths at 40 ns, with
# every flop on clk. The lane FIFO rows are written on the carrier clocks in func and read on clk.
if { $::env(PATHS_MODE) == "shift" } {
  set rows [get_cells -regexp {u_core\.g_lane.*u_fifo\.g_row.*data.*_reg}]
  set captures [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name==D"]
  if { [llength $rows] == 0 || [llength $captures] == 0 } {
    puts "FAIL worst paths: no lane FIFO rows or capture pins"
    exit 1
  }
  foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $delay -from $rows -to $captures -sort_by_slack] 0]
    if { $path == "" } {
      puts "FAIL worst paths: no $check path from the lane FIFO rows"
      exit 1
    }
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    puts $out ""
    puts $out "$check, capture from a lane FIFO row (carrier clock in func) to a D pin"
    puts $out [format "%8.3f  %-60s %-14s %-60s %-14s" [get_property $path slack] [get_full_name $start] \
      [place $start] [get_full_name $end] [place $end]]
  }
}
close $out
