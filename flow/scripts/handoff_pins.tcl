set output [open $::env(HANDOFF_OUTPUT) w]

# LEF
read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)
set master [[ord::get_db] findMaster crowbar_rsq]
if { $master == "NULL" } {
  error "$::env(HANDOFF_LEF) has no macro crowbar_rsq"
}
foreach mterm [$master getMTerms] {
  puts $output "lef [$mterm getName] [string tolower [$mterm getIoType]]"
}

# LIBERTY
proc library_names {} {
  set names {}
  set iterator [sta::liberty_library_iterator]
  while { [$iterator has_next] } {
    lappend names [[$iterator next] name]
  }
  $iterator finish
  return $names
}

# A bus is listed by its bits, as the LEF names them.
proc list_port { output view port } {
  if { [$port is_bus] || [$port is_bundle] } {
    set members [$port member_iterator]
    while { [$members has_next] } {
      list_port $output $view [$members next]
    }
    $members finish
  } else {
    puts $output "liberty $view [get_name $port] [sta::liberty_port_direction $port]"
  }
}

foreach path $::env(HANDOFF_LIBERTY_VIEWS) {
  set before [library_names]
  read_liberty $path
  set added [lmap name [library_names] { if { $name in $before } continue; set name }]
  if { [llength $added] != 1 } {
    error "$path added [llength $added] libraries"
  }
  set cell [[sta::find_liberty [lindex $added 0]] find_liberty_cell crowbar_rsq]
  if { $cell == "NULL" } {
    error "$path has no cell crowbar_rsq"
  }
  set view [file tail $path]
  puts $output "liberty $view"
  set iterator [$cell liberty_port_iterator]
  while { [$iterator has_next] } {
    list_port $output $view [$iterator next]
  }
  $iterator finish
}
close $output
