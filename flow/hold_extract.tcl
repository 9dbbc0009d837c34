source [file join [file dirname [info script]] common.tcl]

# The hold ECO's parasitics come from a session of their own, because extraction drops the router's
# patches from the database it runs on
read_db $build_dir/5_6_eco.odb

# PARASITICS
# The kit has one set of extraction rules, which serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_7_hold_input.spef
