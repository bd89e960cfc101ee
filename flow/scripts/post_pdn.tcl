source [file join [file dirname [info script]] pad_straps.tcl]
source [file join [file dirname [info script]] channel_a_keepout.tcl]
source [file join [file dirname [info script]] sram_ports.tcl]
source [file join [file dirname [info script]] supply.tcl]
