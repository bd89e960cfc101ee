# DELAY CELLS
# The tree builder moves the delay line's inverter onto a leaf, which reconnects the first delay
# cell, so their dont_touch is lifted for the tree and set again after it.
set ::delay_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isDoNotTouch] && [string match sg13g2_dlygate* [[$inst getMaster] getName]] } {
    $inst setDoNotTouch 0
    lappend ::delay_cells [$inst getName]
  }
}

# SRAM CLOCK PINS
# Each SRAM's clock pin and the capture registers of its read data are kept for the reconnection
# after the tree.
set ::sram_clocks {}
foreach inst [concat [macro_insts $::bank_master] [macro_insts $::meta_master]] {
  set clock_pin [$inst findITerm A_CLK]
  set clock_net [$clock_pin getNet]
  set captures {}
  foreach bit [$inst getITerms] {
    if { ![string match A_DOUT* [[$bit getMTerm] getName]] || [$bit getNet] == "NULL" } {
      continue
    }
    # Placement may buffer a long read data net, so buffers are followed to the registers.
    set nets [list [$bit getNet]]
    while { [llength $nets] > 0 } {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if { $load_inst == $inst || ![$load isInputSignal] } {
          continue
        }
        if { [[$load_inst getMaster] isSequential] } {
          lappend captures [$load_inst getName]
        } elseif { [string match sg13g2_buf_* [[$load_inst getMaster] getName]] } {
          set output [[$load_inst findITerm X] getNet]
          if { $output != "NULL" } {
            lappend nets $output
          }
        }
      }
    }
  }
  if { [llength $captures] == 0 } {
    utl::error FLW 831 "[$inst getName] has no capture register on its read data."
  }
  lappend ::sram_clocks [list [$inst getName] [$clock_net getName] $captures]
  $clock_pin disconnect
}
puts "SRAM clock pins taken off the clock: [llength $::sram_clocks]"
