source [file join [file dirname [info script]] common.tcl]

read_libraries 0
read_db $build_dir/5_4_global_route.odb
apply_dont_use
set ::clock_tree_built 1
read_constraints
file mkdir $build_dir/reports

# DETAILED ROUTE
# The router follows the global route's guides, which stop at the top signal layer
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set drc_report $build_dir/reports/5_5_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1

# Empty final DRC report
set violations 0
foreach line [read_lines $drc_report] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
puts "detailed route: $violations violations"
if {$violations > 0} {
  # The routed database is kept beside the report, so that a repair can start from it
  write_db $build_dir/5_5_detail_route_violations.odb
  stage_error "detailed route left $violations violations ($drc_report, $build_dir/5_5_detail_route_violations.odb)"
}

set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  stage_error "[llength $unrouted] nets have no wires: [lrange $unrouted 0 9]"
}

# ANTENNAS
set antenna_violations [check_antennas -report_file $build_dir/reports/5_5_antennas.rpt]
puts "antennas: $antenna_violations nets violate"
if {$antenna_violations > 0} {
  stage_error "antennas: $antenna_violations nets violate, and the kit has no diode to repair them"
}

# REPORTS
report_design_area
report_cell_usage

check_stage all
save_stage 5_5_detail_route
