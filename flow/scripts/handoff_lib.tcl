if { [llength $::env(HANDOFF_LIBERTY)] == 0 } {
  error "no Liberty files for corner $::env(HANDOFF_CORNER)"
}
foreach lib $::env(HANDOFF_LIBERTY) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation
set_propagated_clock [all_clocks]

write_timing_model -library_name crowbar_rsq_$::env(HANDOFF_CORNER) -cell_name crowbar_rsq \
  $::env(HANDOFF_OUTPUT)
