source [file join [file dirname [info script]] common.tcl]

read_corner_libraries $repair_corners
read_db $build_dir/5_3_cts.odb
apply_dont_use
set ::clock_tree_built 1
read_constraints
set_wire_parasitics
set_wire_rc -clock -layer $clock_wire_layer
file mkdir $build_dir/reports

# LAYERS
# M8 and M9 supply only
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# MACRO EDGES
# A via on the last M3 track before a macro's edge puts its M2 enclosure within the spacing of the
# macro's obstruction. Detailed routing held one such violation beside u_hold.g_data[0] from its 17th
# iteration to its last (route-closure-2), on a net that global routing had laid along the macro's
# west edge and under its south edge. A ring of one gcell round each macro keeps half of its M2 and M3
# tracks back, so that fewer nets run along the edges. Settings of this stage only.
set macro_edge_ring 1.2
set macro_edge_adjustments {M2 0.5 M3 0.5}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set region [list [expr {[$box xMin] / double($dbu) - $macro_edge_ring}] \
                [expr {[$box yMin] / double($dbu) - $macro_edge_ring}] \
                [expr {[$box xMax] / double($dbu) + $macro_edge_ring}] \
                [expr {[$box yMax] / double($dbu) + $macro_edge_ring}]]
  foreach {layer adjustment} $macro_edge_adjustments {
    set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
  }
}

# CLOCK ROOT RULES
# The double spacing rule of the tree's root nets is removed first, because under overflow the global
# router takes it off one net at a time with a round of iterations each, which takes hours here.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# SCAN ENABLE NETS
# Scan enable is held at 0 in function mode and has 10 ns in shift mode, so a buffer on its nets costs
# no timing. The copied clock gates of a gearbox keep one scan enable net across their register
# groups: in the fifth closure run one such net, 31 gate enables over 35 x 61 um, read 0.321 ns at its
# far pins at SS against 0.022 ns at its driver, all of it wire, once detailed routing had taken it
# round the hold buffer SRAM column (run record "Fifth closure run, release 1.0"). A net of at least
# scan_split_loads loads over more than scan_split_span um of half perimeter is cut by location into
# groups of at most scan_split_group, and each group gets a buffer at its centre. Settings of this
# stage only.
set scan_split_loads 16
set scan_split_span 80.0
set scan_split_group 16

# Halves the loads along their longer side until each part is small enough
proc load_groups {loads} {
  global scan_split_group
  set done {}
  set todo [list $loads]
  while {[llength $todo] > 0} {
    set todo [lassign $todo part]
    if {[llength $part] <= $scan_split_group} {
      lappend done $part
      continue
    }
    set xs [lmap load $part {lindex $load 1}]
    set ys [lmap load $part {lindex $load 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set part [lsort -real -index [expr {$wide ? 1 : 2}] $part]
    set cut [expr {[llength $part] / 2}]
    lappend todo [lrange $part 0 [expr {$cut - 1}]] [lrange $part $cut end]
  }
  return $done
}

proc split_scan_enable_nets {} {
  global scan_split_loads scan_split_span scan_enable_buffer
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set scan_enable [get_ports scan_en]
  unset_case_analysis $scan_enable
  set nets [dict create]
  foreach pin [get_fanout -from $scan_enable -flat -trace_arcs timing] {
    if {[catch {get_property $pin direction} direction] || $direction ne "input"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL" && [[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} {
      dict set nets [get_full_name $net] $net
    }
  }
  set_case_analysis 0 $scan_enable
  if {[dict size $nets] == 0} {
    stage_error "no scan enable net found from scan_en"
  }
  set split 0
  set buffers 0
  dict for {name net} $nets {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend loads [list $pin [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    if {[llength $loads] < $scan_split_loads} {
      continue
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span <= $scan_split_span} {
      continue
    }
    incr split
    foreach group [load_groups $loads] {
      set count [llength $group]
      set x [expr {[::tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / $count}]
      set y [expr {[::tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / $count}]
      insert_buffer -buffer_cell $scan_enable_buffer -load_pins [lmap load $group {lindex $load 0}] \
        -location [list $x $y] -buffer_name scan_enable_split -net_name scan_enable_split
      incr buffers
    }
  }
  puts "scan enable nets: $split of [dict size $nets] cut into $buffers groups with a buffer each"
}

split_scan_enable_nets
detailed_placement
check_placement

# GLOBAL ROUTE
# The router only warns about the overflow its iterations leave (GRT-0115), so any cell with overflow
# in its congestion report stops the stage.
proc check_overflow {report} {
  if {![file exists $report]} {
    return
  }
  set cells [llength [lsearch -all [read_lines $report] "violation type:*"]]
  if {$cells > 0} {
    stage_error "global route left overflow in $cells cells ($report)"
  }
}

# Legalize and reroute repairs
proc legalize_and_reroute {name} {
  global build_dir
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/5_4_congestion_$name.rpt
  check_overflow $build_dir/reports/5_4_congestion_$name.rpt
}

pin_access
file delete {*}[glob -nocomplain $build_dir/reports/5_4_congestion*.rpt]
global_route -congestion_report_file $build_dir/reports/5_4_congestion.rpt -verbose \
  -allow_congestion -congestion_iterations $congestion_iterations
check_overflow $build_dir/reports/5_4_congestion.rpt

# HOLD ON ROUTED WIRES
# Each pin still short of the margin gets a buffer of its own under placement estimates, and each
# round's new nets are routed in one batch. On the global route, repair_timing -hold rerouted the whole
# design for every buffer and had not ended its first iteration after 64 minutes (route-release).
# These rounds copy repair_hold's in flow/common.tcl and stay here until that file changes, because
# any change to it rebuilds every stage from the floorplan.
proc hold_buffer_rounds {margin} {
  global hold_rounds hold_setup_room hold_buffer build_dir route_port_hold_offset
  set scan_enable [get_ports scan_en]
  unset_case_analysis $scan_enable
  for {set round 0} {$round < $hold_rounds} {incr round} {
    estimate_parasitics -global_routing
    # Each query frees the paths of the one before, so their endpoints are taken at once
    set endpoints [lmap path [find_timing_paths -path_delay min -group_path_count 100000 -slack_max $margin] {
      get_property $path endpoint
    }]
    set port_margin [expr {$margin + $route_port_hold_offset}]
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -from [all_inputs -no_clocks] \
                    -slack_max $port_margin] {
      lappend endpoints [get_property $path endpoint]
    }
    set pins {}
    set short 0
    foreach pin [lsort -unique $endpoints] {
      if {[get_property $pin slack_max] > $hold_setup_room} {
        lappend pins $pin
      } else {
        incr short
      }
    }
    puts "route hold round $round: [llength $pins] pins get a buffer of their own, $short lack setup room"
    if {[llength $pins] == 0} {
      break
    }
    estimate_parasitics -placement
    global_route -start_incremental
    foreach pin $pins {
      insert_buffer -buffer_cell $hold_buffer -load_pins $pin -buffer_name route_hold_load -net_name route_hold_load
    }
    global_route -end_incremental -allow_congestion \
      -congestion_report_file $build_dir/reports/5_4_congestion_hold_$round.rpt
    check_overflow $build_dir/reports/5_4_congestion_hold_$round.rpt
  }
  set_case_analysis 0 $scan_enable
}

# WIRE VALUES
# Extracted capacitance per layer, for the repairs that must not read the wires light
proc use_extracted_rc {} {
  global route_layer_rc route_signal_rc clock_wire_layer
  foreach {layer resistance capacitance} $route_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  set_wire_rc -signal -resistance [lindex $route_signal_rc 0] -capacitance [lindex $route_signal_rc 1]
  set_wire_rc -clock -layer $clock_wire_layer
}

proc use_platform_rc {} {
  global clock_wire_layer
  set_wire_parasitics
  set_wire_rc -clock -layer $clock_wire_layer
}

# REPAIR WITH ROUTED WIRES
# repair_design judges a net by the timer's slew but buffers it on its own Steiner estimate, which left
# 161 pins over and read 30% light against extraction (electrical-release). It therefore works on the
# extracted capacitance per layer with a margin. Hold repair keeps the platform's values, on which its
# margin was measured (hold-margins).
proc repair_routed_electrical {} {
  global route_slew_margin route_cap_margin
  use_extracted_rc
  estimate_parasitics -global_routing
  set scan_enable [get_ports scan_en]
  unset_case_analysis $scan_enable
  repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
  set_case_analysis 0 $scan_enable
  use_platform_rc
}

repair_routed_electrical
legalize_and_reroute repair_design

# SETUP ON ROUTED WIRES
# The global route's parasitics are written once and read back for every corner, so that the repair
# sizes cells against them without rerouting. With the live global route each resizer move rerouted
# the whole design, and a repair took 75 minutes for 43 ps (route-release).
# The parasitics are written with the extracted capacitance per layer: on the platform's values the
# closure run's worst path read 43 ps and its TNS 4.6 times lighter than in sign-off (signoff-closure).
use_extracted_rc
# The estimate writes one file per corner, named after it
set route_spef $build_dir/reports/5_4_global_route.spef
set spef_pattern [file rootname $route_spef]*.spef
file delete {*}[glob -nocomplain $spef_pattern]
estimate_parasitics -global_routing -spef_file $route_spef
set route_spefs [lsort [glob -nocomplain $spef_pattern]]
if {[llength $route_spefs] == 0} {
  stage_error "no parasitics written to $route_spef"
}
foreach corner [dict keys $repair_corners] {
  set corner_spef [lsearch -inline $route_spefs *$corner*]
  read_spef -corner $corner [expr {$corner_spef ne "" ? $corner_spef : [lindex $route_spefs 0]}]
}
puts "setup on routed wires: parasitics from $route_spefs"
repair_setup
legalize_and_reroute repair_setup
use_platform_rc

hold_buffer_rounds $route_hold_margin
legalize_and_reroute hold

# The hold buffers and the reroutes around them leave new slew misses, and their repair costs some
# hold again, so both run once more (electrical-release).
repair_routed_electrical
legalize_and_reroute repair_again
hold_buffer_rounds $route_hold_margin
legalize_and_reroute hold_again
check_placement -verbose
global_connect

# ANTENNAS
# The kit's technology LEF has no antenna rules and the kit no diode, so a violation stops the stage
set antenna_violations [check_antennas -report_file $build_dir/reports/5_4_antennas.rpt]
puts "antennas: $antenna_violations nets violate"
if {$antenna_violations > 0} {
  stage_error "antennas: $antenna_violations nets violate, and the kit has no diode to repair them"
}

# REPORTS
estimate_parasitics -global_routing
report_design_area
report_cell_usage
report_corner_timing
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

check_stage all
save_stage 5_4_global_route
