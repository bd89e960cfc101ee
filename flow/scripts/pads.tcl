set io_offset [expr { $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) }]
set corner_size $::env(IO_LENGTH)

# PAD SUPPLIES
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# IO ROWS
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $io_offset

# PAD LIST
set pads [dict create north {} east {} south {} west {}]
set list_file [open $::env(PAD_LIST)]
gets $list_file
while { [gets $list_file line] >= 0 } {
  lassign [split $line \t] side position instance cell
  dict lappend pads $side [list $position $instance $cell]
}
close $list_file

# PAD PLACEMENT
# Pads are spread evenly on a 1 um pitch along each side. Every gap then takes at least a 1 um
# filler, which the VDD and IOVDD pads need, because their edge contacts break Cnt.b when they abut.
lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
set pad_width [microns [[[ord::get_db] findMaster sg13g2_IOPadIn] getWidth]]
foreach {side row length} [list \
  north IO_NORTH [expr { $die_x1 - $die_x0 }] \
  south IO_SOUTH [expr { $die_x1 - $die_x0 }] \
  east IO_EAST [expr { $die_y1 - $die_y0 }] \
  west IO_WEST [expr { $die_y1 - $die_y0 }]] {
  set entries [lsort -integer -index 0 [dict get $pads $side]]
  set row_length [expr { $length - 2 * ($io_offset + $corner_size) }]
  set pitch [expr { int(floor($row_length / [llength $entries])) }]
  if { $pitch <= $pad_width } {
    utl::error FLW 801 "Side $side has a pad pitch of $pitch um, so no filler fits between pads."
  }
  set start [expr { $io_offset + $corner_size + int(($row_length - [llength $entries] * $pitch) / 2) \
                    + int(($pitch - $pad_width) / 2) }]
  foreach entry $entries {
    lassign $entry position instance cell
    if { $instance == "-" } {
      continue
    }
    place_pad -row $row -location [expr { $start + $position * $pitch }] -master $cell $instance
  }
}

# CORNERS AND FILL
place_corners sg13g2_Corner
set fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}
connect_by_abutment

# BOND PADS
place_bondpad -bond $::env(IO_BONDPAD_NAME) u_pad_* -offset [list 5.0 [expr { -$::env(IO_BONDPAD_SIZE) }]]
remove_io_rows
