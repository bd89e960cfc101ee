set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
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

proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

# SIGN-OFF PARASITICS
# The second round reads the parasitics that sign-off extracted from the first ECO's route, one
# file a corner, so that it repairs what sign-off measured. New nets take their parasitics from
# the incremental global route.
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
eco_report "first ECO routed"

# STARTING POINT
remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_print $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [net_pins $net]
}

# REPAIR
# Routed sg13g2_buf_1 repeaters drove up to 464 fF in the fourth run, so none is added here.
global_route -start_incremental
set_dont_use [get_lib_cells sg13g2_buf_1]
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0.1 -skip_buffer_removal
repair_timing -hold -hold_margin 0.1
eco_report "second round repaired"

# PLACEMENT OF NEW AND RESIZED CELLS
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $cells_before $name] && [dict get $cells_before $name] == [cell_print $inst]
       && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    lappend changed $inst
  }
}
puts "ECO: [llength $changed] cells new, resized or moved"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTE THE CHANGED NETS
# Only nets with a new, resized or moved cell, or with other pins than before, lose their wires,
# since the first ECO's new route of every net moved some of them by hundreds of fF.
set rerouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set touched [expr { ![dict exists $nets_before [$net getName]]
                      || [dict get $nets_before [$net getName]] != [net_pins $net] }]
  foreach iterm [$net getITerms] {
    if { [lsearch -exact $changed [$iterm getInst]] >= 0 } {
      set touched 1
      break
    }
  }
  if { $touched } {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "ECO: $rerouted nets routed again"
global_route -end_incremental -allow_congestion

# DETAILED ROUTE AND ANTENNAS
set route_args [list -output_drc $reports/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1]
detailed_route {*}$route_args
for { set round 0 } { $round < 3 && [check_antennas] } { incr round } {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/eco_antennas.log

# FILL AND SUPPLIES
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
