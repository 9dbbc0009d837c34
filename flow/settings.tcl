# OUTLINE
# Utilization counts every flop as SDFHx1, the cell it becomes at scan replacement
set target_utilization 0.56
set aspect_ratio 1.4
set die_margin 4.32
set scan_flop_master SDFHx1_ASAP7_75t_R

# MACROS
# Offsets are multiples of 0.432 um in x and 2.16 um in y, so macros stay on the site grid
# and their M4 pins stay on the M4 tracks
set macro_halo 2.16
set west_gap 10.368
set fifo_channel 24.192
set centre_gap 19.872
set hold_channel 19.872
set hold_pair_gap 56.16
set east_strip 25.056
set narrow_gap 15.0

# PINS
# Pipe p takes quarter p of the west edge, pipe 0 at the north
set pin_sides {
  west {s_axis0_* s_axis1_* s_axis2_* s_axis3_*}
  east {m_axis_*}
  south {s_axil_* clk axil_clk rst_n axil_rst_n scan_en scan_in* scan_out*}
}
set horizontal_pin_layers {M4 M6}
set vertical_pin_layers {M5 M7}

# PLACEMENT
set place_density 0.65
set setup_margin 0
# Share of the violating endpoints that setup repair works through, to bound its run time
set repair_tns_percent 10

# ROUTING
set max_signal_layer M7
set supply_only_layers {M8 M9}

# SCAN
set scan_chains 16
set axil_chain 15
set synchronizer_first_stage {*first_stage*}
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 32
