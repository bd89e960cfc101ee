# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# global_connect skips dont_touch cells, so the delay line's cells are released for it.
set delay_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    lappend delay_cells $inst
  }
}
global_connect
foreach inst $delay_cells {
  $inst setDoNotTouch 1
}
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The ring on both top metals is fed by the core supply pads through the straps that the step
# after the grid adds (pad_straps.tcl). Metal5 stripes run over the whole core, SRAMs included,
# and stop at the kept corner's Metal5 obstruction. Each stripe is centred in a row, because a
# stripe over a Metal1 rail of the other net blocks every via stack on that rail (PDN-0179). At 8
# rows apart they took 16% of Metal5, and the global route's last overflow lay mostly on Metal5
# at channel B's mouth, so they stand 16 rows apart.
define_pdn_grid -name core -voltage_domains CORE

# The two rings stand 5 um apart, since lines wider than 5 um need that space on TopMetal2 over a
# run of more than 50 um (the kit's recommended rule TM2.bR, which sign-off's deck does not run).
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 -core_offsets 4.5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer Metal5 -width 2.4 -pitch 60.48 -offset 5.67 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 79.8 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 80.0 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The SRAMs' VDD!, VDDARRAY! and VSS! pins run upright on Metal4 and take vias from the Metal5
# stripes that cross them.
set upright {}
set turned {}
foreach master [list $::bank_master $::meta_master] {
  foreach inst [macro_insts $master] {
    if { [lsearch -exact {R0 MX MY R180} [$inst getOrient]] < 0 && [lsearch -exact $turned $master] < 0 } {
      lappend turned $master
    }
  }
  if { [lsearch -exact $turned $master] < 0 } {
    lappend upright $master
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $upright -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}

# On a turned SRAM those pins run along the Metal5 stripes, so they take via stacks from the
# TopMetal1 stripes instead.
if { [llength $turned] > 0 } {
  define_pdn_grid -name sram_turned -voltage_domains CORE -macro -cells $turned -grid_over_boundary
  add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}
}
