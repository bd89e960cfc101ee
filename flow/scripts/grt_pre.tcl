# LAYER ADJUSTMENTS
# Channel A between the SRAM rows is the crowded part of the core. With 0.65 on Metal2, 0.5 on
# Metal3 and 0.15 above, the overflow there had not cleared after 15 extra iterations, and with
# 0.4 and 0.3 it still stood at 3,600 after 10.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.05

# TopMetal1's tracks are 2.28 um apart, but a 1.64 um wire needs 1.64 um of space, so only every
# other track can carry a wire. At 0.05 global routing put the crossbar's write bus over row 2 on
# TopMetal1, and detailed routing stalled there at 577 violations, 397 of them on TopMetal1.
set_global_routing_layer_adjustment TopMetal1 0.5

# SRAM INTERIORS
# An SRAM leaves gaps between its upright Metal4 supply pins, and the routes that crossed bank 7
# through them stalled detailed routing at about 110 shorts with VDD and VSS. A routing blockage
# closes Metal4 over each SRAM but for a band at its pin edge. It leaves global routing's
# resources as they were and keeps detailed routing out of the gaps. The ECO stage sources this
# file too, so its database gets a second copy of each blockage, which changes nothing.
set pin_band [expr { 20 * [[ord::get_db_block] getDbUnitsPerMicron] }]
set metal4 [[ord::get_db_tech] findLayer Metal4]
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  switch [pin_side $inst] {
    south { set y0 [expr { $y0 + $pin_band }] }
    north { set y1 [expr { $y1 - $pin_band }] }
    west { set x0 [expr { $x0 + $pin_band }] }
    east { set x1 [expr { $x1 - $pin_band }] }
  }
  odb::dbObstruction_create [ord::get_db_block] $metal4 $x0 $y0 $x1 $y1
  if { $x0 == [$box xMin] && $x1 == [$box xMax] } {
    puts "Metal4 blocked over [$inst getName] from [ord::dbu_to_microns $y0] to [ord::dbu_to_microns $y1] um"
  } else {
    puts "Metal4 blocked over [$inst getName] from x [ord::dbu_to_microns $x0] to [ord::dbu_to_microns $x1] um"
  }
}

# CLOCK RULES
# The tree's wide rules on its upper nets overflowed the gaps between the SRAMs, and the router
# dropped them one net at a time, at about half a minute each. They are dropped here at once.
set dropped 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    incr dropped
  }
}
puts "Non-default rules dropped from $dropped clock nets"

# INCREMENTAL ROUTES
# The stock step's incremental routes take no -allow_congestion from GLOBAL_ROUTE_ARGS and stop
# on the overflow left by the first route, so it is added to them here.
rename global_route stock_global_route
proc global_route { args } {
  if { [lsearch -exact $args -end_incremental] >= 0 && [lsearch -exact $args -allow_congestion] < 0 } {
    lappend args -allow_congestion
  }
  stock_global_route {*}$args
}
