read_db $::env(SCAN_BREAK_DB)
set block [ord::get_db_block]
set fault $::env(SCAN_BREAK_FAULT)

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driver"
}

# Hold repair on a routed database puts buffers and delay cells before a scan input.
proc next_flop { net } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] == "SCD" } {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if { [$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} $master] } {
      return [next_flop [[[$iterm getInst] findITerm X] getNet]]
    }
  }
  error "[$net getName] feeds no scan input"
}

if { [lsearch -exact {skip meta_tail} $fault] < 0 } {
  error "unknown fault $fault"
}

# SKIPPED FLOP
# The 100th flop of chain 5 takes its scan input from the 98th, so the 99th drops out.
if { $fault == "skip" } {
  set net [[[$block findInst u_pad_rx1_data_1] findITerm p2c] getNet]
  set flops {}
  for { set index 0 } { $index < 100 } { incr index } {
    lappend flops [next_flop $net]
    set net [[[lindex $flops end] findITerm Q] getNet]
  }
  [[lindex $flops 99] findITerm SCD] connect [[[lindex $flops 97] findITerm Q] getNet]
  puts "[[lindex $flops 99] getName] now takes its scan input from [[lindex $flops 97] getName]"
}

# CHAIN ENDING ON A SYNCHRONIZER
if { $fault == "meta_tail" } {
  set tail [driver [[[$block findInst u_pad_eg_data_9] findITerm c2p] getNet]]
  while { ![string match sg13g2_sdf* [[$tail getMaster] getName]] } {
    set tail [driver [[$tail findITerm A] getNet]]
  }
  puts "[$tail getName] renamed u_core.u_egress.u_out_sync.meta_reg"
  $tail rename u_core.u_egress.u_out_sync.meta_reg
}

write_db $::env(SCAN_BREAK_OUT)
