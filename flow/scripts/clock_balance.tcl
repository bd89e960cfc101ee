# BALANCE OF THE CLK TREE
# The scripted tree has equal levels but unequal wire, so clk's registers spread over 0.8 ns at
# slow after the tree step. The step is above a balance buffer's delay (0.10 to 0.16 ns), since
# with 0.1 every pass overshot a few nodes and the latest sink crept 0.06 ns a pass.
set ::balance_step 0.15
set ::balance_master sg13g2_buf_2

# TREE NODES
# Only registers and SRAMs count as sinks for the balance. Every buffer on the tree is a node, since
# the tree builder's long-wire repair also buffers clk's upper nets under names of its own.
proc balance_node_input { inst } {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_buf_* $master] } {
    return [$inst findITerm A]
  }
  if { [string match sg13g2_*lgcp* $master] } {
    return [$inst findITerm CLK]
  }
  return NULL
}

proc balance_node_output { inst } {
  if { [string match sg13g2_*lgcp* [[$inst getMaster] getName]] } {
    return [[$inst findITerm GCLK] getNet]
  }
  return [[$inst findITerm X] getNet]
}

# Latest arrival below a node in ns, or -1 without a register or SRAM below it
proc balance_latest { inst } {
  set latest -1
  set net [balance_node_output $inst]
  if { $net == "NULL" } {
    return $latest
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set load [$iterm getInst]
    if { [balance_node_input $load] != "NULL" } {
      set below [balance_latest $load]
    } elseif { [[$load getMaster] isSequential] || [[$load getMaster] getType] == "BLOCK" } {
      set below [get_property [get_pins [$load getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    } else {
      continue
    }
    set latest [expr { max($latest, $below) }]
    dict set ::balance_latest_of [$load getName] $below
  }
  dict set ::balance_latest_of [$inst getName] $latest
  return $latest
}

# A node whose sinks all arrive more than $balance_step ns early gets one buffer, and the walk
# stops there, so that the delay goes in as high in the tree as it can.
proc balance_walk { inst target } {
  set net [balance_node_output $inst]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    set input [balance_node_input $load]
    if { ![$iterm isInputSignal] || $input == "NULL" } {
      continue
    }
    set latest [dict get $::balance_latest_of [$load getName]]
    if { $latest < 0 } {
      continue
    }
    if { $target - $latest > $::balance_step } {
      lassign [$load getLocation] x y
      set name $::balance_prefix$::balance_count
      lappend ::balance_nets [[$input getNet] getName]
      insert_buffer -buffer_cell $::balance_master -load_pins [get_pins [$load getName]/[[$input getMTerm] getName]] \
        -buffer_name $name -net_name $name -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      lappend ::balance_nets [[$input getNet] getName]
      incr ::balance_count
    } else {
      balance_walk $load $target
    }
  }
}

# BALANCE PASSES
# The update script runs after each pass's insertions, so that the next pass reads new arrivals.
proc balance_clk { passes prefix update } {
  set root [[ord::get_db_block] findInst clktree_root]
  set ::balance_prefix $prefix
  set ::balance_count 0
  for { set pass 0 } { $pass < $passes } { incr pass } {
    set ::balance_latest_of [dict create]
    set target [balance_latest $root]
    set before $::balance_count
    set earliest $target
    dict for { name latest } $::balance_latest_of {
      set inst [[ord::get_db_block] findInst $name]
      if { $latest >= 0 && ([[$inst getMaster] isSequential] || [[$inst getMaster] getType] == "BLOCK") } {
        set earliest [expr { min($earliest, $latest) }]
      }
    }
    puts [format "Clock balance: pass %d, clk sinks from %.3f to %.3f ns" $pass $earliest $target]
    set ::balance_nets {}
    balance_walk $root $target
    if { $::balance_count == $before } {
      break
    }
    uplevel #0 $update
  }
  foreach net [[ord::get_db_block] getNets] {
    if { [string match $prefix* [$net getName]] } {
      $net setSigType CLOCK
    }
  }
  puts "Clock balance: $::balance_count buffers of $::balance_master"
}
