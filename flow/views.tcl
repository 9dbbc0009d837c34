source [file join [file dirname [info script]] common.tcl]

# VIEW SELECTION
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
set views_dir $build_dir/views
file mkdir $views_dir

# ABSTRACT AND NETLIST
if {$corner eq "" && $mode eq ""} {
  read_libraries 0
  read_db $build_dir/6_final.odb
  set design [[ord::get_db_block] getName]
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach pattern $physical_only_cells {
        if {[string match $pattern [$master getName]]} {
          lappend physical_only [$master getName]
        }
      }
    }
  }
  write_verilog -remove_cells $physical_only $views_dir/$design.v
  exit
}

# CONSTRAINTS OF ONE MODE
# The port budgets count from the register nearest the mean clock arrival. With every corner and the
# extracted wires loaded, that register is the nearest at all three corners, so one file serves them.
if {$mode ne ""} {
  if {$mode ni {func shift}} {
    stage_error "views: VIEW_MODE must be func or shift, not $mode"
  }
  set sdc_corners {ss SS tt TT ff FF}
  read_corner_libraries $sdc_corners
  read_db $build_dir/6_final.odb
  foreach sdc_corner [dict keys $sdc_corners] {
    read_spef -corner $sdc_corner $build_dir/6_final.spef
  }
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_constraints
  write_sdc -no_timestamp $views_dir/[[ord::get_db_block] getName]_$mode.sdc
  exit
}

# One corner a session, because with several loaded the fast view gets the slow clock-to-output
if {$corner ni {SS TT FF}} {
  stage_error "views: VIEW_CORNER must be SS, TT or FF, not $corner"
}
read_corner_libraries [list [string tolower $corner] $corner]
read_db $build_dir/6_final.odb
set design [[ord::get_db_block] getName]

# write_timing_model counts the driving cell of an input into every arc from it, the clock's
# too, so the model is made from the constraints without it
rename set_driving_cell constraints_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints
rename set_driving_cell ""
rename constraints_set_driving_cell set_driving_cell

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/${design}_$corner.spef
read_spef $views_dir/${design}_$corner.spef

# TIMING MODEL
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
