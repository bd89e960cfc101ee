# LAYER RC
# Nominal values per micron, in kohm and pF. Metal2 to Metal5 and the capacitance of TopMetal1 and
# TopMetal2 are a least-squares fit of sign-off's extraction of the routed final database (the kit's
# OpenRCX rules, slow SPEF divided back by its 1.12) against each net's routed length per layer, over
# the 23,094 nets of 20 um and longer. Via capacitance is folded into the layers, so the capacitance
# fit has no via term. The resistance fit with a via term returned 20.0 ohm a via, the tech LEF's own.
set layer_rc {
  Metal1    0.6875e-3 0.144e-3
  Metal2    0.4431e-3 0.1665e-3
  Metal3    0.4415e-3 0.2002e-3
  Metal4    0.4305e-3 0.1867e-3
  Metal5    0.4369e-3 0.2105e-3
  TopMetal1 0.0110e-3 0.1113e-3
  TopMetal2 0.0055e-3 0.1097e-3
}
# Metal1 carries no routed signal wire here, so it is not fitted. Its resistance is the rules' RESOVER
# value, and its capacitance is the tech LEF's area and edge capacitance (0.069 fF/um) times 2.1, the
# mean ratio of the fit to the same LEF figure on Metal2 to Metal5.
# The top metals' resistance is too small for the fit to resolve and is the rules' RESOVER value.

# VIA RESISTANCE
# Per cut, in kohm, as the tech LEF and sign-off's extraction give them.
set via_rc {
  Via1    20.0e-3
  Via2    20.0e-3
  Via3    20.0e-3
  Via4    20.0e-3
  TopVia1 4.0e-3
  TopVia2 2.2e-3
}

# WIRE RC BEFORE ROUTING
# Length-weighted means of the layer values over the routed final database's signal nets, with the
# vias' resistance spread over the length at 0.085 vias per um, since the placement estimate has
# no vias.
set signal_rc {2.125e-3 0.1924e-3}

# The clock tree's long upper nets carry about 0.02 vias per um and its leaf nets about 0.23, so no
# single mean serves it. The length-weighted one (1.881e-3 and 0.1900e-3) read clk's sinks up to
# 0.86 ns late against sign-off's extraction of the 33c052c run's final database, and the balance
# pass spread them by 0.50 ns more than it saw. These values gave the narrowest spread of that
# difference over clk's sinks (0.24 ns) in a search of resistance and capacitance.
set clock_rc {0.5e-3 0.17e-3}

# CORNERS
# Sign-off extracts its slow corner with 1.12 times the nominal capacitance and its fast corner with
# 0.88 times, at the same resistance. The flow's corners follow it, so that slow timing at global
# route is held to the same wire load as at sign-off.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
set corner_args {{} 1.0}
if { [info exists ::env(CORNERS)] && $::env(CORNERS) != "" } {
  set corner_args {}
  foreach corner $::env(CORNERS) {
    lappend corner_args [list -corner $corner] [dict get $capacitance_scale $corner]
  }
}

foreach {corner scale} $corner_args {
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc {*}$corner -layer $layer -resistance $resistance \
      -capacitance [expr { $capacitance * $scale }]
  }
  foreach {via resistance} $via_rc {
    set_layer_rc {*}$corner -via $via -resistance $resistance
  }
  set_wire_rc {*}$corner -signal -resistance [lindex $signal_rc 0] \
    -capacitance [expr { [lindex $signal_rc 1] * $scale }]
  set_wire_rc {*}$corner -clock -resistance [lindex $clock_rc 0] \
    -capacitance [expr { [lindex $clock_rc 1] * $scale }]
}
