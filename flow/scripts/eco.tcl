set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# Global route settings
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

proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [cell_print $inst]
  }
  return $cells
}

# Drivers of nets over a slew or capacitance limit
proc limit_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if { ![regexp {^\s*(\S+)\s.*VIOLATED} $line -> name] } {
      continue
    }
    set pins [get_pins -quiet $name]
    if { $pins == "" } {
      set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    foreach pin $pins {
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        lappend drivers [get_full_name [get_cells -of_objects $driver]]
      }
    }
  }
  return [lsort -unique $drivers]
}

# Antenna diodes far from the other pins of their net go beside the nearest of them, and the net
# is routed again. A repair buffer leaves its load's diode on the old net, up to a millimetre
# away, and on two carrier pads' nets such diodes broke the pad's slew limit. Removing them
# instead left 22 nets over the antenna rule and a destroyed instance in the antenna repair's
# data, which crashed there (signal 11 in setDiodeLoc).
proc move_stranded_diodes {} {
  set block [ord::get_db_block]
  set limit [expr { 50 * [$block getDbUnitsPerMicron] }]
  set moved 0
  foreach inst [$block getInsts] {
    if { ![string match sg13g2_antennanp* [[$inst getMaster] getName]] } {
      continue
    }
    set net [[$inst findITerm A] getNet]
    if { $net == "NULL" } {
      continue
    }
    lassign [$inst getLocation] x y
    set nearest ""
    foreach iterm [$net getITerms] {
      if { [$iterm getInst] != $inst } {
        lassign [[$iterm getInst] getLocation] other_x other_y
        set distance [expr { abs($other_x - $x) + abs($other_y - $y) }]
        if { $nearest == "" || $distance < $nearest } {
          set nearest $distance
          set to [list $other_x $other_y]
        }
      }
    }
    if { $nearest != "" && $nearest > $limit } {
      $inst setLocation {*}$to
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  puts "ECO: $moved antenna diodes more than 50 um from their nets' other pins moved beside the nearest"
}

# Drivers over a limit go up one drive strength, all of them or those among the names given.
# A driver that the kit has in no stronger size gets an sg13g2_buf_4 beside it for its loads. An
# sg13g2_nand3_1 in bank 0's port drove a 400 um net at 2.72 ns of slew against 2.507 through
# every repair of the f5f22c0 run's ECO, since repair_design judged the net by its placement
# estimate, and the kit has no larger nand3. A clock net gets no such buffer, because it would
# clock that net's sinks late against the rest of the balanced tree.
proc resize_limit_drivers { {among {}} } {
  set block [ord::get_db_block]
  set resized 0
  foreach name [limit_drivers] {
    if { [llength $among] > 0 && [lsearch -exact [string map {\\ ""} $among] [string map {\\ ""} $name]] < 0 } {
      continue
    }
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if { $inst == "NULL" || ![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} [[$inst getMaster] getName] -> function drive] } {
      continue
    }
    set done 0
    foreach stronger [list [expr { $drive * 2 }] [expr { $drive * 4 }]] {
      set master [[ord::get_db] findMaster ${function}_$stronger]
      if { $master != "NULL" } {
        $inst swapMaster $master
        set done 1
        break
      }
    }
    if { !$done && ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      foreach output [$inst getITerms] {
        set net [$output getNet]
        if { ![$output isOutputSignal] || $net == "NULL" || [$net getSigType] == "CLOCK" } {
          continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
          if { [$iterm isInputSignal] } {
            lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
          }
        }
        lassign [$output getAvgXY] -> x y
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -buffer_name limit_buffer \
          -net_name limit_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        set done 1
      }
    }
    incr resized $done
  }
  return $resized
}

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

# Shift mode as in its own constraints: every flop runs on clk at 40 ns, and the tester drives
# the inputs after the edge. The multicycle paths stretch clk's 10 ns setup to the shift
# period and leave hold on the same edge.
proc shift_mode {} {
  set_case_analysis 1 [get_ports test_mode]
  set_multicycle_path -setup 4 -from [get_clocks clk] -to [get_clocks clk]
  set_multicycle_path -hold 3 -from [get_clocks clk] -to [get_clocks clk]
  unset_path_exceptions -hold -from [get_ports {eg_ready rst_n}]
  set_input_delay -clock clk -min $::shift_input_min -add_delay [get_ports {rst_n eg_ready spi_mosi spi_cs_n rx*_data* rx*_valid}]
  set_input_delay -clock clk -min $::shift_input_min [get_ports scan_en]
  set_output_delay -clock clk -min -1.0 -add_delay [get_ports {spi_miso irq}]
}

proc functional_mode {} {
  unset_input_delay -clock clk -min [get_ports {rst_n eg_ready spi_mosi spi_cs_n rx*_data* rx*_valid}]
  set_input_delay -clock clk -min 1.0 [get_ports scan_en]
  unset_output_delay -clock clk -min [get_ports {spi_miso irq}]
  unset_path_exceptions -setup -from [get_clocks clk] -to [get_clocks clk]
  unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks clk]
  set_false_path -hold -from [get_ports {eg_ready rst_n}]
  set_case_analysis 0 [get_ports test_mode]
}

# Cells that kept their master and place are locked, so that legalization moves only the others.
proc legalize_changed { cells_before } {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [dict exists $cells_before $name] && [dict get $cells_before $name] == [cell_print $inst]
         && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Fixed cells (pads, SRAMs, taps) count as unchanged, so that their nets keep their routes and
# their extracted figures.
proc changed_cells { cells_before changed } {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![dict exists $cells_before $name] || [dict get $cells_before $name] != [cell_print $inst]
         || [$inst getPlacementStatus] == "UNPLACED" } {
      dict set changed $name 1
    }
  }
  return $changed
}

# Nets of the named cells get a new placement estimate, and all other nets keep their figures.
proc estimate_cell_nets { cells } {
  set block [ord::get_db_block]
  set nets [dict create]
  dict for { name flag } $cells {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] && ![dict exists $nets [$net getName]] } {
        dict set nets [$net getName] [get_pins $name/[[$iterm getMTerm] getName]]
      }
    }
  }
  dict for { name pin } $nets {
    est::estimate_parasitic_net [get_nets -of_objects $pin]
  }
  puts "ECO: [dict size $nets] nets estimated again"
}

proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

proc net_snapshot {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set nets [$net getName] [net_pins $net]
  }
  return $nets
}

# Nets with a changed cell, or with other pins than before, lose their wires and are routed again
# with antenna repair. The incremental global route must have been started before the changes.
# A new route of every net moved some untouched nets by hundreds of fF.
proc reroute_changed { changed nets_before } {
  set block [ord::get_db_block]
  set rerouted 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set touched [expr { ![dict exists $nets_before [$net getName]]
                        || [dict get $nets_before [$net getName]] != [net_pins $net] }]
    foreach iterm [$net getITerms] {
      if { [dict exists $changed [[$iterm getInst] getName]] } {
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
  global_route -end_incremental

  set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1]
  detailed_route {*}$route_args
  for { set round 0 } { $round < 6 && [check_antennas] } { incr round } {
    repair_antennas
    detailed_route {*}$route_args
  }
}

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
