foreach lib $::env(SCAN_CASE_LIBS) {
  read_liberty $lib
}
read_db $::env(SCAN_CASE_DB)
read_sdc $::env(SCAN_CASE_SDC)

set flops 0
set open_pins {}
foreach scan_input [get_pins -hierarchical */SCD] {
  set flop [get_full_name [get_cells -of_objects $scan_input]]
  set enable [get_pins -quiet $flop/SCE]
  incr flops
  set value [expr { [llength $enable] == 1 ? [sta::pin_sim_logic_value $enable] : "none" }]
  if { $value != "0" } {
    lappend open_pins "$flop/SCE=$value"
  }
}

if { $flops == 0 } {
  puts "FAIL scan_case: no scan flop in $::env(SCAN_CASE_DB)"
  exit 1
}
if { [llength $open_pins] > 0 } {
  puts "FAIL scan_case: [llength $open_pins] of $flops scan enables are not 0, first [lrange $open_pins 0 4]"
  exit 1
}
puts "PASS scan_case: all $flops scan enables are 0 in the functional mode"
