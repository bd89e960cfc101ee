set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# Global route settings
source $::env(ROOT)/flow/scripts/grt_pre.tcl
source $::env(ROOT)/flow/scripts/eco_procs.tcl

# The repair estimates a new delay cell's net from its first place, before legalization and
# routing. On a carrier pad's net, which feeds its capture flop and a chain head, the last cell's
# load read 105 fF there and 49 fF in sign-off's extraction, so the repair read the pad's shift
# hold 0.36 ns better than sign-off did (+0.050 against -0.310 ns). The tester's inputs therefore
# arrive 0.4 ns earlier here than the shift mode's 1.0 ns, which adds delay on the input paths
# alone. Their shift setup has the whole period, and their functional setup, the chip's worst,
# is judged by the setup repair that follows. scan_en arrives early in the same way. In the
# 995fc85 run its paths to the scan enables read at least +0.052 ns in the repair's view and down
# to -0.260 ns at sign-off, with its fanout nets rerouted shorter and the balance buffers' nets
# extracted. Sign-off times scan_en in the shift mode alone, so the offset costs no setup.
set ::shift_input_min 0.6

# STARTING POINT
# The cells and nets are taken before anything changes, so that every net whose diode moves is
# routed again.
set cells_before [cell_snapshot]
set nets_before [net_snapshot]
move_stranded_diodes

# SIGN-OFF PARASITICS
# The repair reads sign-off's own extraction of the routed database, so that it sees the loads
# that sign-off will time. Nets that the repair adds or changes fall back to placement estimates.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef

# This extraction is nominal, and sign-off's notes scale the slow corner's capacitance by 1.12.
# Bank 7's capture[31] read 312.5 fF there against 300 after the ECO had passed it. The repairs
# therefore hold every driver to 300 fF over that factor.
set_max_capacitance [expr { 0.3 / 1.12 }] [current_design]
eco_report "routed database"

remove_fillers
global_route -start_incremental

# FORWARDED CLOCK PAD
# The forwarded clock's last delay cell is a weak driver, and it gave the output pad's input
# 0.42 ns of slew at slow. A buffer beside it drives the pad, which moved eg_clk 0.03 ns earlier
# in a trial on the same database, against 1.5 ns of output setup slack and 1.1 ns of hold.
set delay_end [get_pins -of_objects [get_nets -of_objects [get_pins u_pad_eg_clk/c2p]] -filter "direction==output"]
lassign [[sta::sta_to_db_pin $delay_end] getAvgXY] -> x y
insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins u_pad_eg_clk/c2p] -buffer_name eg_clk_pad_buffer \
  -net_name eg_clk_pad_net -location [list [microns $x] [microns $y]]
foreach net [get_nets -of_objects [get_pins -of_objects [get_cells eg_clk_pad_buffer*]]] {
  est::estimate_parasitic_net $net
  [sta::sta_to_db_net $net] setSigType CLOCK
}

# CLOCK BALANCE ON THE EXTRACTION
# The tree step balances clk on placement estimates, and after routing its sinks spread over
# 0.8 ns at slow (33c052c run). The same passes run here on sign-off's extraction. A net that a
# pass changes is estimated again, and the rest keep their extracted figures.

# The long clock nets get their repeaters at the tree step, not here. Repeaters put in here left
# their new nets on placement estimates until sign-off, and in the 995fc85 run one of them read
# 88 fF there against 221 fF extracted. The balance then delayed the egress branch into the
# latest sinks (skew 0.353 ns at sign-off against 0.151 ns in this view).
# Repairs use no sg13g2_buf_1, here or later, because routed ones drove 140 to 460 fF and made the
# worst setup paths.
set_dont_use [get_lib_cells sg13g2_buf_1]

source $::env(ROOT)/flow/scripts/clock_balance.tcl

# A node behind a net whose pins span more than 100 um takes no buffer here, and the walk goes on
# to the nodes below it, because a long net whose pins change is routed again, and the new route
# can be far longer than the first. In the f5f22c0 run a buffer put in at the far end of
# clktree_5_3's net took it from 95 to 216 fF, and its far end read 0.237 ns of slew and clk's
# skew 0.331 ns at sign-off, against 0.182 ns in this view.
proc net_span { net } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if { $found } {
      lappend xs $x
      lappend ys $y
    }
  }
  if { [llength $xs] < 2 } {
    return 0
  }
  return [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
}

rename balance_walk balance_walk_below
proc balance_walk { inst target } {
  set net [balance_node_output $inst]
  if { [net_span $net] > 100 * [[ord::get_db_block] getDbUnitsPerMicron] } {
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if { [$iterm isInputSignal] && [dict exists $::balance_latest_of $name] && [dict get $::balance_latest_of $name] >= 0 } {
        dict set ::balance_latest_of $name $target
      }
    }
  }
  balance_walk_below $inst $target
}

proc estimate_balance_nets {} {
  foreach name [lsort -unique $::balance_nets] {
    est::estimate_parasitic_net [get_nets $name]
  }
}
balance_clk 8 clktrim_ estimate_balance_nets

eco_report "clock balanced"

# FUNCTIONAL MODE
# Slew and capacitance are repaired with test_mode free, so that the net that selects every clock
# mux across the die is buffered like any other.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
repair_clock_nets

# No setup pass removes buffers, because with removal allowed the first pass stopped at once on
# GRT-0703 (a pin without a global route segment).
repair_timing -setup -setup_margin 0.2 -skip_buffer_removal
repair_timing -hold -hold_margin 0.1
eco_report "functional mode repaired"
report_checks -path_delay max -fields {slew cap fanout} -digits 3

# SHIFT MODE
# The hold and removal paths of shift mode are repaired here, because the flow's constraints time
# the functional mode alone.
shift_mode
eco_report "shift mode"

# This hold repair may break setup, because the carrier inputs keep their functional 8 ns crossing
# bound here although shift mode gives those paths 40 ns. With their capture flops on clk, that
# bound left the pads' paths 1.5 ns and stopped the repair at -1.04 ns (RSZ-0064). The functional
# setup repair below judges the result.
repair_timing -hold -hold_margin 0.05 -allow_setup_violations
eco_report "shift mode repaired"

# BACK TO THE FUNCTIONAL MODE
functional_mode
repair_timing -setup -setup_margin 0.2 -skip_buffer_removal
eco_report "functional mode after the shift repair"

# LIMITS LEFT OVER
# Drivers still over a limit at sign-off's loads go up one drive strength, because repair_design
# judges a net by its placement estimate once it has touched it.
puts "ECO: [resize_limit_drivers] drivers over a limit resized"
eco_report "limits resized"

# STRANDED DIODES
move_stranded_diodes

# PLACEMENT OF NEW AND RESIZED CELLS
set changed [changed_cells $cells_before [dict create]]
puts "ECO: [dict size $changed] cells new, resized or moved"
legalize_changed $cells_before
check_placement -verbose

# HOLD ON THE LEGAL PLACES
# The repairs judged a new cell's nets from its first place, where the cells of one repair stand
# on top of each other. In a trial of this stage on the 33c052c run's routed database, two hold
# delay cells and an inverter on rst_n's path to rx1's reset synchronizer read 0.66 ns slower there
# than in sign-off's extraction, and the shift mode's removal check missed by 0.21 ns at sign-off.
# The nets of new and moved cells are therefore estimated again on their legal places, the tester's
# inputs go back to the shift mode's own 1.0 ns, and hold is repaired once more in both modes.
set changed [changed_cells $cells_before $changed]
estimate_cell_nets $changed
eco_report "legal places"
set cells_legal [cell_snapshot]
set ::shift_input_min 1.0
shift_mode
repair_timing -hold -hold_margin 0.05 -allow_setup_violations
functional_mode
repair_timing -hold -hold_margin 0.05
legalize_changed $cells_legal
check_placement -verbose
estimate_cell_nets [changed_cells $cells_legal [dict create]]
eco_report "hold repaired on the legal places"
reroute_changed [changed_cells $cells_before $changed] $nets_before

# LIMITS AFTER THE ANTENNA REPAIR
# The antenna rounds add diodes after the last limit check. In the 33c052c run, 21 of them on a
# 950 um net of channel A's bus put its inv_1 at 309.4 fF against 300 at sign-off. Nets that gained
# a diode here are estimated again, and their drivers are held to the limit with a tenth to spare,
# because the estimate of a routed net is not its extraction.
set diode_drivers {}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_antennanp* [[$inst getMaster] getName]] || [dict exists $cells_before [$inst getName]] } {
    continue
  }
  set net [[$inst findITerm A] getNet]
  est::estimate_parasitic_net [get_nets -of_objects [get_pins [$inst getName]/A]]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend diode_drivers [[$iterm getInst] getName]
    }
  }
}
set cells_routed [cell_snapshot]
set nets_routed [net_snapshot]
global_route -start_incremental
set_max_capacitance [expr { 0.9 * 0.3 / 1.12 }] [current_design]
set resized [resize_limit_drivers [lsort -unique $diode_drivers]]
puts "ECO: [llength [lsort -unique $diode_drivers]] drivers of nets with new diodes, $resized resized"
set_max_capacitance [expr { 0.3 / 1.12 }] [current_design]
if { $resized > 0 } {
  legalize_changed $cells_routed
  check_placement -verbose
  reroute_changed [changed_cells $cells_routed [dict create]] $nets_routed
} else {
  global_route -end_incremental
}
check_antennas -report_file $reports/eco_antennas.log
eco_report "after routing"

# FILL AND SUPPLIES
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement -verbose

# The balance buffers' nets carry their buffers' names, which sign-off's SPEF reader cannot tell
# apart. In the 45e9e9a run 939 pins of such nets went unread there.
source $::env(ROOT)/flow/scripts/net_names.tcl

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
