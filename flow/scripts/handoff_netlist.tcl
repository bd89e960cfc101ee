read_db $::env(HANDOFF_ODB)

# PHYSICAL-ONLY CELLS
set physical_types {COVER COVER_BUMP RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_WELLTAP ENDCAP*}
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signal_pins
      }
    }
    if { $signal_pins == 0 || [lsearch -glob $physical_types [$master getType]] >= 0 } {
      lappend physical_masters [$master getName]
    }
  }
}

# The supply netlist keeps every cell, the logic netlist only those with signal pins.
if { $::env(HANDOFF_POWER) } {
  write_verilog -include_pwr_gnd $::env(HANDOFF_OUTPUT)
} else {
  write_verilog -remove_cells $physical_masters $::env(HANDOFF_OUTPUT)
}
