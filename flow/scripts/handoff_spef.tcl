if { [llength $::env(HANDOFF_LIBERTY)] == 0 } {
  error "no Liberty files for corner $::env(HANDOFF_CORNER)"
}
foreach lib $::env(HANDOFF_LIBERTY) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# PLACEMENT ESTIMATE
# Routed views take sign-off's parasitics. This script serves early views of an unrouted
# database only, and the manifest marks their SPEF as estimated.
estimate_parasitics -placement -spef_file $::env(HANDOFF_OUTPUT)
