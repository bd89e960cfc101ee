if { [llength $::env(HANDOFF_LIBERTY)] == 0 } {
  error "no Liberty files for corner $::env(HANDOFF_CORNER)"
}
foreach lib $::env(HANDOFF_LIBERTY) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# EXTRACTION
# An unrouted database has nothing to extract. Its early views take the placement estimate
# instead, and the manifest marks the SPEF as estimated.
if { $::env(HANDOFF_PARASITICS) == "estimate" } {
  estimate_parasitics -placement -spef_file $::env(HANDOFF_OUTPUT)
} elseif { $::env(HANDOFF_PARASITICS) == "extract" } {
  set routed_nets 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL" } {
      incr routed_nets
    }
  }
  if { $routed_nets == 0 } {
    error "$::env(HANDOFF_ODB) has no routed signal nets to extract"
  }
  puts "$routed_nets routed signal nets"

  # The platform's rules hold a single model, so every corner is extracted from model 0.
  define_process_corner -ext_model_index 0 $::env(HANDOFF_CORNER)
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $::env(HANDOFF_OUTPUT)
} else {
  error "HANDOFF_PARASITICS is $::env(HANDOFF_PARASITICS), not extract or estimate"
}
