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
