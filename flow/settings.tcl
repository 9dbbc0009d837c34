# OUTLINE
# Utilization counts every flop as SDFHx1, the cell it becomes at scan replacement. The core keeps
# the outline that 56% gave on the frozen RTL (the limits' die goal), so that later RTL changes
# move the utilization and not the die.
set target_utilization 0.56
set aspect_ratio 1.4
set core_size {208.224 291.600}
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
# Pipe quarters from the north
set pin_sides {
  west {s_axis0_* s_axis1_* s_axis2_* s_axis3_*}
  east {m_axis_*}
  south {s_axil_* clk axil_clk rst_n axil_rst_n scan_en scan_in* scan_out*}
}
set horizontal_pin_layers {M4 M6}
set vertical_pin_layers {M5 M7}

# THRESHOLD VOLTAGE
# Allowed SLVT cells
set slvt_cells {BUFx12_ASAP7_75t_SL BUFx24_ASAP7_75t_SL ICGx4_ASAP7_75t_SL}

# PLACEMENT
set place_density 0.65
set setup_margin 0
# Share of the violating endpoints that setup repair works through, to bound its run time
set repair_tns_percent 10

# CLOCK TREE
# Corners for repair and reports
set repair_corners {slow SS fast FF}
set clock_wire_layer M5
# SLVT clock cells keep the insertion delay short
set clock_buffer BUFx12_ASAP7_75t_SL
set clock_root_buffer BUFx24_ASAP7_75t_SL
# Clock gate groups, size and span (um)
set gate_master ICGx4_ASAP7_75t_SL
set gate_group_size 24
set gate_group_span 30.0
set clock_tree_options {}
# Buffers above an early tree
set ungated_delay_limit 4
set sram_clock_pin clk
# SRAM clock buffer offset (um)
set sram_buffer_offset 3.0
# axil_clk root delay chain
set root_delay_buffer BUFx2_ASAP7_75t_R
set root_delay_limit 40
# axil_clk reached its registers earlier against clk on routed wires than on the tree's estimate, by
# these amounts (ps) in the closure run (signoff-closure); the extracted capacitance per layer accounts
# for 5.2 and 2.7 ps of them
set axil_routed_shift {slow 26.0 fast 20.0}
# Clock report leaf fanout limit
set clock_leaf_fanout 64
set hold_margin 10
# On routed wires fast-corner hold came out 11 ps worse than the global route's estimate
set route_hold_margin 20
# Paths from input ports read 9.8 ps (FF) and 15.0 ps (SS) more hold slack in the flow than in
# sign-off, whose port reference register is chosen with one corner loaded (hold-margins)
set route_port_hold_offset 15
# Hold buffer rounds
set hold_buffer BUFx2_ASAP7_75t_R
set hold_setup_room 60
set hold_rounds 4

# ROUTING
set max_signal_layer M7
set supply_only_layers {M8 M9}
set min_signal_layer M2
set min_clock_layer M4
# Share of each layer's tracks that global routing holds back. M2 and M3 keep room for pin access.
# M6 keeps every track, because it is the only horizontal layer over the SRAMs and the overflow left
# at 0.25 and at 0.1 sat on M4 and M6 beside the hold buffer SRAMs.
set layer_adjustments {M2 0.3 M3 0.2 M4 0.1 M5 0.1 M6 0 M7 0.1}
set route_iterations 64
# With M6 free the overflow cleared in 14 rounds
set congestion_iterations 100

# Electrical and setup repair at global routing read the wires with the platform's resistance and the release
# run's extracted capacitance per layer (kohm/um, fF/um), with margins in percent. With the platform's
# capacitance the estimate found 186 pins over the slew limit where the extracted wires gave 1,488.
set route_layer_rc {
  M2 0.0462311 0.160
  M3 0.0363251 0.182
  M4 0.0203083 0.206
  M5 0.0193005 0.206
  M6 0.0118619 0.196
  M7 0.0125311 0.219
}
set route_signal_rc {0.0323151 0.194}
set route_slew_margin 15
set route_cap_margin 15

# FILL
# Decap cells carry M1 shapes that the routed M1 wires do not keep clear of, so only fillers go in.
# The filler placer keeps each threshold voltage's implant whole, so every flavour the flow uses needs its own.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
# Drop analysis values
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
set slow_supply 0.63

# VIEWS
set physical_only_cells {TAPCELL* FILLER*}

# SCAN
set scan_chains 16
set axil_chain 15
set synchronizer_first_stage {*first_stage*}
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 32
