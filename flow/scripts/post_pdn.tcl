source [file join [file dirname [info script]] pad_straps.tcl]
source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] sram_ports.tcl]
source [file join [file dirname [info script]] supply.tcl]
