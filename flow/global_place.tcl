source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scan_stitch.tcl]

read_libraries 0
read_db $build_dir/4_scan.odb
apply_dont_use
read_constraints
set_wire_parasitics

# GLOBAL PLACEMENT
global_placement -density $place_density

# SCAN CHAINS
stitch_scan_chains $build_dir/scan_chains.txt

# ELECTRICAL REPAIR
# Buffer at every switching port
buffer_ports
estimate_parasitics -placement
repair_electrical
report_design_area
global_connect

check_stage fixed
save_stage 5_1_global_place
