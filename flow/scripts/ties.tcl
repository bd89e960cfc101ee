# TIE CELLS
# The single tie of each kind from synthesis is split here into ties of eight loads, the Liberty
# fanout limit. The stock repair gives every load its own tie (one per flop without a reset) and
# places it at the load, which for an SRAM pin lies inside the SRAM.
set block [ord::get_db_block]
set tie_fanout 8
set sides [dict create]
foreach {cell port} [concat $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  set master [[ord::get_db] findMaster $cell]
  set ties 0
  foreach tie [macro_insts $cell] {
    set net [[$tie findITerm $port] getNet]
    if { $net == "NULL" } {
      continue
    }
    # Each SRAM's pins form a group of their own, since a tie shared with a register elsewhere
    # was placed between the two, 1.5 mm from the SRAM pins of bank 5 (1.2 ns of slew at typical).
    # SRAM pins are sorted along the edge and other loads by name, so that neighbouring pins and
    # the bits of one register share a tie.
    set groups [dict create]
    foreach iterm [$net getITerms] {
      set load_inst [$iterm getInst]
      if { $load_inst == $tie } {
        continue
      }
      if { [$load_inst isFixed] } {
        set group [$load_inst getName]
        if { ![dict exists $sides $group] } {
          dict set sides $group [pin_side $load_inst]
        }
        if { [lsearch -exact {west east} [dict get $sides $group]] >= 0 } {
          set key [format "%012d" [[$iterm getBBox] yMin]]
        } else {
          set key [format "%012d" [[$iterm getBBox] xMin]]
        }
      } else {
        set group ""
        set key [$load_inst getName]/[[$iterm getMTerm] getName]
      }
      dict lappend groups $group [list $key $iterm]
    }
    if { [llength [$net getBTerms]] > 0 } {
      utl::error FLW 821 "Tie net [$net getName] drives a port."
    }

    set chunks {}
    foreach group [lsort [dict keys $groups]] {
      set loads [lsort -index 0 [dict get $groups $group]]
      for { set first 0 } { $first < [llength $loads] } { incr first $tie_fanout } {
        lappend chunks [lrange $loads $first [expr { $first + $tie_fanout - 1 }]]
      }
    }

    # The first chunk stays on the synthesized tie
    for { set index 1 } { $index < [llength $chunks] } { incr index } {
      # The new net is named unlike the cell, because a SPEF reader takes a net named like a
      # cell for that cell's pins.
      set name [$tie getName]_$index
      set new_tie [odb::dbInst_create $block $master $name]
      set new_net [odb::dbNet_create $block ${name}_net]
      [$new_tie findITerm $port] connect $new_net
      foreach load [lindex $chunks $index] {
        set iterm [lindex $load 1]
        $iterm disconnect
        $iterm connect $new_net
      }
      incr ties
    }
  }
  puts "Tie cells $cell: $ties added, at most $tie_fanout loads each"
}
