source [file join [file dirname [info script]] .. .. flow settings.tcl]

# Egress swapped onto the west edge and the pipes onto the east edge
set pin_sides {
  east {s_axis0_* s_axis1_* s_axis2_* s_axis3_*}
  west {m_axis_*}
  south {s_axil_* clk axil_clk rst_n axil_rst_n scan_en scan_in* scan_out*}
}
