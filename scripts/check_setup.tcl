source flow/scripts/setup.tcl

# PENDING KEYS
set failures 0
set pending_keys {}
if { [file exists signoff/pending] } {
  set pending_file [open signoff/pending]
  foreach line [split [read $pending_file] \n] {
    if { [regexp {^(\S+)} $line -> key] && ![string match #* $key] } {
      lappend pending_keys $key
    }
  }
  close $pending_file
}

proc report { key passed detail } {
  set detail [string trimright $detail]
  if { $passed } {
    puts "PASS $key: $detail"
  } elseif { [lsearch -exact $::pending_keys $key] >= 0 } {
    puts "PENDING $key: $detail"
  } else {
    puts "FAIL $key: $detail"
    incr ::failures
  }
}

# BOXES (um)
proc boxes_overlap { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 }]
}

proc box_of { rect } {
  return [list [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]]]
}
