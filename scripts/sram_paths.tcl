source [file join [file dirname [info script]] .. flow common.tcl]

# ROUTED DATABASE AND ITS PARASITICS
foreach name {SRAM_DB SRAM_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    stage_error "sram paths: $name is not set or names no file"
  }
}
set report_corners {ss SS tt TT ff FF}
read_corner_libraries $report_corners
read_db $::env(SRAM_DB)
set ::clock_tree_built 1
read_constraints
foreach corner [dict keys $report_corners] {
  read_spef -corner $corner $::env(SRAM_SPEF)
}
set_propagated_clock [all_clocks]

# MACRO PINS
set sram_inputs {}
set sram_outputs {}
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      lappend sram_outputs $pin
    } elseif {$direction eq "input" && ![get_property $pin is_clock]} {
      lappend sram_inputs $pin
    }
  }
}
if {$macros != 14 || [llength $sram_inputs] == 0 || [llength $sram_outputs] == 0} {
  stage_error "sram paths: $macros macros, [llength $sram_inputs] data inputs, [llength $sram_outputs] outputs"
}

# WORST PATHS PER CORNER
# Paths that end at a macro input take the macro's setup or hold check, and paths that start at a
# macro take its clock-to-output arc, both from the typical view.
proc worst_path {side args} {
  set paths [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    stage_error "sram paths: no $side path for $args"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {$slack eq "" || ![string is double $slack]} {
    stage_error "sram paths: no slack on the $side path"
  }
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  return [list $slack $start $end]
}

puts [format "sram paths: %d macros, %d data inputs, %d outputs" $macros [llength $sram_inputs] [llength $sram_outputs]]
foreach corner [dict keys $report_corners] {
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    lassign [worst_path $side -to $sram_inputs -scenes $corner] to_slack to_start to_end
    lassign [worst_path $side -through $sram_outputs -scenes $corner] from_slack from_start from_end
    puts [format "sram %s %s: to a macro %+.1f ps (%s to %s)" $corner $check $to_slack $to_start $to_end]
    puts [format "sram %s %s: from a macro %+.1f ps (%s to %s)" $corner $check $from_slack $from_start $from_end]
  }
}
puts "sram paths: done"
