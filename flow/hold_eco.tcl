source [file join [file dirname [info script]] common.tcl]

# HOLD BY THRESHOLD SWAP ON THE ROUTED DATABASE
# Hold repair at global routing leaves a pin alone when its setup slack is under hold_setup_room, and
# on routed wires a few such pins, SRAM address inputs among them, fell below the margin at FF (run
# record "Seventh closure run"). Here the logic cells on the worst hold path of each register endpoint
# still under the margin, with scan_en free, take the next slower threshold of the same footprint (SLVT
# to LVT, LVT to RVT). No wire moves, so nothing is routed again. A swap that takes a setup path
# through the cell below the ECO stage's setup margin, or adds a slew violation, is undone.

# Settings of this stage only
set hold_eco_corners {slow SS typical TT fast FF}
# ps. The ECO stage's margins: sign-off reads register paths within 0.01 ps of this view (eco-closure)
set hold_eco_margin 5.0
set hold_eco_setup_margin 5.0
set hold_eco_rounds 6

read_corner_libraries $hold_eco_corners
read_db $build_dir/5_6_eco.odb
apply_dont_use
set ::clock_tree_built 1
read_constraints
foreach corner [dict keys $hold_eco_corners] {
  read_spef -corner $corner $build_dir/5_7_hold_input.spef
}
file mkdir $build_dir/reports
set block [ord::get_db_block]
set scan_enable [get_ports scan_en]

# Cells that the flow may use: approved and not barred
set barred [read_lines $cell_dir/dont_use.txt]
set usable [dict create]
foreach name [read_lines $cell_dir/approved.txt] {
  if {$name ni $barred && [llength [get_lib_cells -quiet */$name]] > 0} {
    dict set usable $name 1
  }
}

# The next slower threshold of a cell, or nothing
proc slower_cell {name} {
  global usable
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $name]} {
      set other [string range $name 0 end-[string length $from]]$to
      if {[dict exists $usable $other]} {
        return $other
      }
      return ""
    }
  }
  return ""
}

# Clock cells and registers keep their cells, so that the tree's latency and the other paths of a
# register stay as routed
proc swappable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc worst_slack_through {inst_name kind} {
  set worst 1e30
  foreach pin [get_pins -quiet $inst_name/*] {
    set slack [get_property $pin $kind]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc hold_figures {} {
  set figures {}
  foreach corner {slow typical fast} {
    set path [lindex [find_timing_paths -path_delay min -corner $corner -sort_by_slack] 0]
    lappend figures $corner [format %.2f [get_property $path slack]]
  }
  return $figures
}

# Endpoints of register paths under the margin at any corner, and the logic cells on each one's worst
# hold path at that corner. Each query frees the paths of the one before, so endpoints come first.
# Paths from input ports keep their own margins (hold-margins) and are only counted.
proc short_paths {margin} {
  set ports [dict create]
  foreach corner {slow typical fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                    -from [all_inputs -no_clocks] -slack_max $margin] {
      dict set ports [get_full_name [get_property $path endpoint]] 1
    }
  }
  set endpoints {}
  foreach corner {slow typical fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -slack_max $margin] {
      set name [get_full_name [get_property $path endpoint]]
      if {![dict exists $ports $name]} {
        lappend endpoints [list $corner $name]
      }
    }
  }
  set cells [dict create]
  foreach entry [lsort -unique $endpoints] {
    lassign $entry corner name
    set path [lindex [find_timing_paths -path_delay min -corner $corner -to [get_pins $name]] 0]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst ne "" && [get_property $pin direction] eq "output"} {
        dict set cells [get_full_name $inst] 1
      }
    }
  }
  return [list [llength [lsort -unique [lmap entry $endpoints {lindex $entry 1}]]] [dict size $ports] [dict keys $cells]]
}

set setup_before [sta::worst_slack -max]
unset_case_analysis $scan_enable
set slew_before [sta::max_slew_violation_count]
puts [format "hold eco: before, hold WNS %s ps, setup WNS %.1f ps in function mode, %d slew violations" \
  [hold_figures] $setup_before $slew_before]

set swapped_total 0
set refused [dict create]
set undone_total 0
for {set round 0} {$round < $hold_eco_rounds} {incr round} {
  lassign [short_paths $hold_eco_margin] short port_count cells
  set candidates [dict create]
  foreach inst_name $cells {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || ![swappable $inst]} {
      continue
    }
    set old [[$inst getMaster] getName]
    set new [slower_cell $old]
    if {$new ne "" && ![dict exists $refused $inst_name]} {
      dict set candidates $inst_name [list $old $new]
    }
  }
  puts "hold eco: round $round, $short register endpoints under $hold_eco_margin ps, $port_count port-path endpoints left to their own margin, [dict size $candidates] cells to swap"
  if {[dict size $candidates] == 0} {
    break
  }
  # One swap at a time, so that one cell's setup cost does not undo the others. Setup is judged in
  # function mode, with scan_en held low as in eco.tcl.
  set undo {}
  dict for {inst_name cells} $candidates {
    replace_cell $inst_name [lindex $cells 1]
    set_case_analysis 0 $scan_enable
    set setup [worst_slack_through $inst_name slack_max]
    unset_case_analysis $scan_enable
    if {$setup < $hold_eco_setup_margin || [sta::max_slew_violation_count] > $slew_before} {
      replace_cell $inst_name [lindex $cells 0]
      lappend undo $inst_name
      dict set refused $inst_name 1
      puts [format "hold eco: %s to %s undone, setup through it %.1f ps" $inst_name [lindex $cells 1] $setup]
    }
  }
  set kept [expr {[dict size $candidates] - [llength $undo]}]
  incr swapped_total $kept
  incr undone_total [llength $undo]
  foreach inst_name [dict keys $candidates] {
    if {$inst_name ni $undo} {
      puts "hold eco: $inst_name [join [dict get $candidates $inst_name] { to }]"
    }
  }
  if {$kept == 0} {
    break
  }
}
lassign [short_paths 0.0] short_after port_after cells_after
set_case_analysis 0 $scan_enable
set setup_after [sta::worst_slack -max]
unset_case_analysis $scan_enable
puts [format "hold eco: after, hold WNS %s ps, setup WNS %.1f ps in function mode, %d slew violations, %d cells slower, %d undone, %d register endpoints below 0 ps" \
  [hold_figures] $setup_after [sta::max_slew_violation_count] $swapped_total $undone_total $short_after]
if {$setup_after < $setup_before && $setup_after < $hold_eco_setup_margin} {
  stage_error "hold eco: setup WNS fell from $setup_before to $setup_after ps"
}

# REPORTS
report_corner_timing
set_case_analysis 0 $scan_enable

check_stage all
save_stage 5_7_hold
