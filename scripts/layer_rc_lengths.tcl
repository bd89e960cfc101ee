read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_db $::env(LENGTHS_DB)
report_wire_length -net [get_nets *] -detailed_route -verbose -file $::env(LENGTHS_CSV)
