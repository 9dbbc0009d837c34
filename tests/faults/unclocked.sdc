source [file join [file dirname [info script]] .. .. flow contrail_pss.sdc]

# The AXI4-Lite registers lose their clock
delete_clock [get_clocks axil_clk]
