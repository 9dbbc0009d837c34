source [file join [file dirname [info script]] .. .. flow contrail_pss.sdc]

# A fifth pipe that the block does not have
set_input_delay {*}$core_clock -max 380 [get_ports s_axis4_tvalid]
