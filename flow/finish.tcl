source [file join [file dirname [info script]] common.tcl]

read_corner_libraries $repair_corners
read_db $build_dir/5_7_hold.odb
apply_dont_use
set ::clock_tree_built 1
read_constraints
file mkdir $build_dir/reports

# FILL
filler_placement $fill_cells
check_placement -verbose
global_connect

# NAMES
source [file join [file dirname [info script]] rename_nets.tcl]

check_stage all
save_stage 6_final

# Extraction drops the router's patches from the database, so the database and the DEF come first
write_def $build_dir/6_final.def

# PARASITICS
# The kit has one set of extraction rules, which serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner [dict keys $repair_corners] {
  read_spef -corner $corner $build_dir/6_final.spef
}

# REPORTS
report_design_area
report_corner_timing
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap input_pins fanout}
report_checks -path_delay min -fields {slew cap input_pins fanout}
report_cell_usage

# POWER GRID
# The platform gives M8 and M9 no resistance, which stops the drop analysis, so they take the
# extraction rules' values.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
foreach {net voltage} [list VDD $slow_supply VSS 0] {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net -corner [lindex [dict keys $repair_corners] 0] \
    -error_file $build_dir/reports/6_final_$net.rpt
}
