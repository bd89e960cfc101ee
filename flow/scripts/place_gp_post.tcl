source $::env(SCAN_STITCH_TCL)

# REGIONS REMOVED
# Unit regions hold global placement only.
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# SRAM PORTS FREED
# The port registers and ties were fixed at the pin edges for global placement only.
set freed 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isCore] && [$inst getPlacementStatus] == "FIRM" } {
    $inst setPlacementStatus PLACED
    incr freed
  }
}
puts "SRAM ports: $freed cells free for repair and legalization"
