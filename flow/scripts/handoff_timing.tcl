foreach lib $::env(HANDOFF_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design crowbar_rsq

# CONSTRAINTS
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# PARASITICS
# The reader looks SPEF names up with the network's hierarchy divider, so it takes the file's
# own divider while it reads. The flattened instance names hold dots and brackets.
set spef $::env(HANDOFF_SPEF)
set stream [open $spef]
set divider ""
for { set count 0 } { $count < 50 && [gets $stream line] >= 0 } { incr count } {
  if { [regexp {^\*DIVIDER\s+(\S)} $line -> divider] } {
    break
  }
}
close $stream
if { $divider == "" } {
  error "$spef has no *DIVIDER line in its header"
}
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# RESULTS
proc reported { command pattern } {
  sta::redirect_string_begin
  eval $command
  set text [sta::redirect_string_end]
  puts -nonewline $text
  set match [regexp -inline $pattern $text]
  if { $match == "" } {
    error "cannot read the output of $command"
  }
  return [lrange $match 1 end]
}

set unit [reported report_units {(?n)^\s*time\s+(\S+)}]

# A top-level port drives the wire to its pad, which the SPEF may leave out. Such drivers
# are counted apart from those of cells.
lassign [reported {report_parasitic_annotation -report_unannotated} \
  {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers}] unannotated names partial
set port_drivers [llength [lsearch -all -inline -not [split [string trim $names] \n] */*]]

set setup [reported {report_worst_slack -max -digits 4} {(?n)^worst slack max (\S+)$}]
set hold [reported {report_worst_slack -min -digits 4} {(?n)^worst slack min (\S+)$}]

set output [open $::env(HANDOFF_OUTPUT) w]
puts $output "mode $::env(HANDOFF_MODE)"
puts $output "corner $::env(HANDOFF_CORNER)"
puts $output "time_unit $unit"
puts $output "unannotated_drivers $unannotated"
puts $output "unannotated_port_drivers $port_drivers"
puts $output "partially_unannotated_drivers $partial"
puts $output "setup_slack $setup"
puts $output "hold_slack $hold"
close $output

report_checks -path_delay max -digits 4
report_checks -path_delay min -digits 4
