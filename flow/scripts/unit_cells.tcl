# UNITS OF A FLAT NETLIST
# Registers and named cells keep their unit's path. A gate joins a unit when every load it drives
# belongs to that unit, so each unit takes the cones of logic that feed only its registers.
proc unit_cells { block } {
  set patterns {
    {^u_core\.g_lane\[(\d)\]\.} lane
    {^u_core\.(u_xbar|bus_|g_bank\[)} crossbar
    {^u_core\.(u_meta_port|md_rd_)} metadata
    {^u_core\.(u_release|claim_|rel_)} release
    {^(u_core\.u_egress|core_eg)} egress
    {^(u_core\.(u_spi|u_regs|register_|guard|head|skew|pointer|started|[a-z]+_event)|core_irq|core_spi)} registers
    {^u_core\.u_clocks\.} clocks
  }

  set unit [dict create]
  set work {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isCore] } {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach {pattern label} $patterns {
      if { [regexp $pattern $name -> number] } {
        if { $label == "lane" } {
          set label lane$number
        }
        dict set unit $inst $label
        lappend work $inst
        break
      }
    }
  }

  while { [llength $work] > 0 } {
    set inst [lindex $work end]
    set work [lreplace $work end end]
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" || [[$iterm getNet] isSpecial] } {
        continue
      }
      foreach driver_iterm [[$iterm getNet] getITerms] {
        set driver [$driver_iterm getInst]
        if { ![$driver_iterm isOutputSignal] || [dict exists $unit $driver] || ![[$driver getMaster] isCore]
             || [[$driver getMaster] isSequential] } {
          continue
        }
        set labels {}
        foreach load [output_loads $driver] {
          lappend labels [expr { $load != "" && [dict exists $unit $load] ? [dict get $unit $load] : "" }]
        }
        set labels [lsort -unique $labels]
        if { [llength $labels] == 1 && $labels != "" } {
          dict set unit $driver $labels
          lappend work $driver
        }
      }
    }
  }
  return $unit
}

proc output_loads { inst } {
  set loads {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if { [$load getInst] != $inst } {
        lappend loads [$load getInst]
      }
    }
    if { [llength [[$iterm getNet] getBTerms]] > 0 } {
      lappend loads ""
    }
  }
  return $loads
}
