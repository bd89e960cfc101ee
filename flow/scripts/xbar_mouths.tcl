set block [ord::get_db_block]

# CROSSBAR BUS REGISTERS AT THE CHANNEL MOUTHS
# Each channel's bus registers are placed by script at the channel's west end, beside the ingress
# strip, and stay fixed through global placement only. Left free, the placer put both channels'
# bus registers and the four lanes' word registers above row 2, so channel A's write bus crossed
# bank 4 on the top metals and the ECO's buffers on it could not be routed.
set bus_widths {data 64 row 10 bank 3 lane 2}
set bus_registers [dict create 0 {} 1 {}]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { [regexp {^u_core\.bus_([a-z]+)\[(\d+)\]_reg$} $name -> field bit] && [dict exists $bus_widths $field] } {
    set width [dict get $bus_widths $field]
    dict lappend bus_registers [expr { $bit / $width }] [list $field [expr { $bit % $width }] $inst]
  }
}
# Synthesis removes constant bits (channel B's top bank bit), so only the data bits are counted.
foreach channel {0 1} {
  set data_bits [llength [lsearch -all -index 0 [dict get $bus_registers $channel] data]]
  if { $data_bits != 64 } {
    utl::error FLW 851 "Channel $channel has $data_bits bus data registers, 64 expected."
  }
}

# Mouth edges from the bank rows and the kept corner
set edges [channel_a_rows]
set corner_south [lindex [kept_corner] 1]
set mouth_east [expr { [dict get $edges west] - $::macro_halo }]
set bands [dict create \
  0 [list [expr { [dict get $edges row1_top] + $::macro_halo }] [expr { [dict get $edges row2_bottom] - $::macro_halo }]] \
  1 [list [expr { [dict get $edges row2_top] + $::macro_halo }] $corner_south]]

# Rows of the band nearest its middle, each filled westwards from the mouth edge. Eight rows serve
# a west strip as wide as the base outline's. A narrower strip takes as many more as its width needs.
foreach channel {0 1} {
  set cells [lmap entry [lsort -index 0 [lsort -integer -index 1 [dict get $bus_registers $channel]]] { lindex $entry 2 }]
  set total 0
  set widest 0
  foreach inst $cells {
    incr total [[$inst getMaster] getWidth]
    set widest [expr { max($widest, [[$inst getMaster] getWidth]) }]
  }
  lassign [core_box] core_x0
  set strip [expr { [dbu $mouth_east] - [dbu $core_x0] - $widest }]
  set mouth_rows [expr { max(8, int(ceil(double($total) / $strip))) }]

  lassign [dict get $bands $channel] band_south band_north
  set middle [expr { ($band_south + $band_north) / 2.0 }]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [microns [$box yMin]] >= $band_south && [microns [$box yMax]] <= $band_north
         && [microns [$box xMin]] < $mouth_east && [microns [$box xMax]] >= $mouth_east } {
      set center [expr { ([microns [$box yMin]] + [microns [$box yMax]]) / 2.0 }]
      lappend rows [list [expr { abs($center - $middle) }] $row]
    }
  }
  if { [llength $rows] < $mouth_rows } {
    utl::error FLW 852 "Channel $channel has [llength $rows] rows at its mouth, $mouth_rows needed."
  }
  set rows [lmap entry [lrange [lsort -real -index 0 $rows] 0 [expr { $mouth_rows - 1 }]] { lindex $entry 1 }]

  set row_length [expr { int(ceil(double($total) / $mouth_rows)) + $widest }]
  set index 0
  foreach row $rows {
    set box [$row getBBox]
    set site [$row getSpacing]
    set east [expr { [$box xMin] + ([dbu $mouth_east] - [$box xMin]) / $site * $site }]
    set at [expr { max([$box xMin], $east - ($row_length + $site - 1) / $site * $site) }]
    while { $index < [llength $cells] } {
      set inst [lindex $cells $index]
      set width [[$inst getMaster] getWidth]
      if { $at + $width > $east } {
        break
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $at [$box yMin]
      $inst setPlacementStatus FIRM
      set at [expr { $at + $width }]
      incr index
    }
  }
  if { $index < [llength $cells] } {
    utl::error FLW 853 "Channel $channel mouth holds $index of [llength $cells] bus registers."
  }
  puts [format "Channel %s bus registers: %d at x %.2f, y %.2f to %.2f" [expr { $channel == 0 ? "A" : "B" }] \
    $index $mouth_east $band_south $band_north]
}
