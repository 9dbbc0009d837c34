set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]

set build_dir $::env(FLOW_BUILD)
set platform_dir $::env(PLATFORM_DIR)
set flow_vt $::env(FLOW_VT)
set sdc_file $::env(FLOW_SDC)
set cell_dir $::env(FLOW_CELLS)
set sram_masters {fakeram7_64x256 fakeram_256x128 fakeram7_256x32}

proc stage_error {message} {
  puts stderr "ERROR: $message"
  exit 1
}

proc read_lines {path} {
  set channel [open $path r]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

# LIBRARIES
# Slow-corner Liberty
proc read_libraries {with_lef} {
  global platform_dir flow_vt sram_masters
  set vt_tags [dict create RVT R LVT L SLVT SL]
  if {$with_lef} {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $flow_vt {
      read_lef $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
    }
    foreach master $sram_masters {
      read_lef $platform_dir/lef/$master.lef
    }
  }
  foreach vt $flow_vt {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*] 0]
    }
  }
  foreach master $sram_masters {
    read_liberty $platform_dir/lib/NLDM/$master.lib
  }
}

# Liberty of several corners
proc read_corner_libraries {corners} {
  global platform_dir flow_vt sram_masters
  define_corners {*}[dict keys $corners]
  dict for {corner process} $corners {
    foreach vt $flow_vt {
      foreach family {AO INVBUF OA SEQ SIMPLE} {
        read_liberty -corner $corner [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_*.lib*]] 0]
      }
    }
    foreach master $sram_masters {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
    }
  }
}

# REPAIR
# Every repair stays on the approved list, and SLVT cells serve only where slvt_cells lists them
# because their share is capped.
proc apply_dont_use {} {
  global cell_dir slvt_cells
  set loaded {}
  foreach name [read_lines $cell_dir/dont_use.txt] {
    if {[llength [get_lib_cells -quiet */$name]] > 0} {
      lappend loaded $name
    }
  }
  foreach cell [get_lib_cells -quiet */*_ASAP7_75t_SL] {
    set name [get_name $cell]
    if {$name ni $slvt_cells && $name ni $loaded} {
      lappend loaded $name
    }
  }
  set_dont_use $loaded
}

# Setup repair may also swap to the approved SLVT cells, whose share the cell-list check caps at 25%.
# Other steps keep them out, so that buffers for slew and hold stay RVT or LVT.
proc repair_setup {} {
  global cell_dir slvt_cells setup_margin repair_tns_percent
  set blocked [read_lines $cell_dir/dont_use.txt]
  set freed {}
  foreach name [read_lines $cell_dir/approved.txt] {
    if {[string match *_SL $name] && $name ni $blocked && $name ni $slvt_cells
        && [llength [get_lib_cells -quiet */$name]] > 0} {
      lappend freed $name
    }
  }
  unset_dont_use $freed
  repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent
  set_dont_use $freed
}

proc set_wire_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

# The constraints hold scan_en by case analysis, which hides its buffer tree from the resizer, so the
# electrical repair runs with it free. The flow times the functional mode only.
proc repair_electrical {} {
  set scan_enable [get_ports scan_en]
  unset_case_analysis $scan_enable
  repair_design
  set_case_analysis 0 $scan_enable
}

# Hold repair also runs with scan_en free. With scan_en held low the shift paths into the scan inputs
# are not timed, and sign-off's shift mode found 32 scan inputs short of hold at the fast corner.
proc repair_hold {margin parasitics} {
  global hold_rounds hold_setup_room hold_buffer
  set scan_enable [get_ports scan_en]
  unset_case_analysis $scan_enable
  estimate_parasitics -$parasitics
  repair_timing -hold -hold_margin $margin

  # repair_timing gives up where another load of the driver has no setup slack to spare (RSZ-0064), so
  # a buffer is put in front of the failing pin alone. insert_buffer crashes unless the buffer is named.
  for {set round 0} {$round < $hold_rounds} {incr round} {
    # Slack queries start a new search, which frees the paths, so the endpoints are taken first
    set endpoints [lmap path [find_timing_paths -path_delay min -group_path_count 100000 -slack_max $margin] {
      get_property $path endpoint
    }]
    set pins {}
    foreach pin [lsort -unique $endpoints] {
      if {[get_property $pin slack_max] > $hold_setup_room} {
        lappend pins $pin
      }
    }
    puts "hold round $round: [llength $pins] pins get a buffer of their own"
    if {[llength $pins] == 0} {
      break
    }
    foreach pin $pins {
      insert_buffer -buffer_cell $hold_buffer -load_pins $pin -buffer_name hold_load -net_name hold_load
    }
    estimate_parasitics -$parasitics
  }
  set_case_analysis 0 $scan_enable
}

# CONSTRAINTS AND TIMING REPORTS
# A constraint that matches nothing only warns in OpenSTA, so every warning stops the stage
proc read_constraints {} {
  global sdc_file
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc_file} message]
  set report [sta::redirect_string_end]
  puts $report
  if {$failed} {
    stage_error "reading $sdc_file: $message"
  }
  if {[regexp -line {^\[?(WARNING|ERROR).*$} $report line]} {
    stage_error "constraints: $line"
  }
}

# Worst slacks per corner (ps)
proc report_corner_timing {} {
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    puts [format "timing %s: setup WNS %.1f ps, TNS %.0f ps, hold WNS %.1f ps" $corner $setup $tns $hold]
  }
}

# Mean clock latency per register
proc register_latencies {} {
  # Paths at a pin are read only after a search has run
  sta::worst_slack_cmd max
  set latencies [dict create]
  foreach pin [all_registers -clock_pins] {
    set times [dict create]
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
          dict lappend times [list $clock $corner] [sta::time_sta_ui [$path arrival]]
        }
      }
      $paths finish
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    dict for {key values} $times {
      dict set latencies $inst {*}$key [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
    }
  }
  return $latencies
}

# CHECKS
# An endpoint or input that only a set_max_delay bounds (the asynchronous resets) counts as constrained
proc bounded {pin side} {
  set object [get_pins -quiet $pin]
  if {[llength $object] == 0} {
    set object [get_ports -quiet $pin]
  }
  if {$side eq "to"} {
    set paths [find_timing_paths -to $object -path_delay max]
  } else {
    set paths [find_timing_paths -from $object -path_delay max]
  }
  foreach path $paths {
    if {abs([$path slack]) < 1e20} {
      return 1
    }
  }
  return 0
}

proc check_constrained {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks -multiple_clock
  set report [sta::redirect_string_end]
  set failures {}
  set section ""
  foreach line [split $report \n] {
    if {[regexp {^Warning: There (?:is|are) [0-9]+ (.*)\.$} $line -> section]} {
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {[string match "*unconstrained endpoint*" $section] && [bounded $name to]} {
      continue
    }
    if {[string match "*missing set_input_delay*" $section] && [bounded $name from]} {
      continue
    }
    lappend failures "$section: $name"
  }
  if {[llength $failures] > 0} {
    stage_error "timing not fully constrained ([llength $failures]): [lrange $failures 0 9]"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  set track_y [$grid getGridY]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      stage_error "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      stage_error "macro $name has orientation [$inst getOrient]; only R0 and MY keep its pins on the M4 tracks"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      stage_error "macro $name lies outside the core"
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin_box [$iterm getBBox]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      if {[lsearch -exact -integer $track_y $pin_y] < 0} {
        stage_error "macro $name pin [[$iterm getMTerm] getName] is off the M4 tracks"
      }
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        stage_error "macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  if {[llength $macros] != 14} {
    stage_error "expected 14 macros, found [llength $macros]"
  }
}

# Supplies by stage of the grid
proc check_supplies {grid} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        stage_error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  if {$grid ne "none"} {
    set options [expr {$grid eq "fixed" ? "-floorplanning" : ""}]
    foreach net {VDD VSS} {
      if {[catch {check_power_grid -net $net {*}$options} message]} {
        stage_error "power grid $net: $message"
      }
    }
  }
}

proc check_cell_list {} {
  global cell_dir
  set approved [dict create]
  foreach name [read_lines $cell_dir/approved.txt] {
    dict set approved $name 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![dict exists $approved [$master getName]]} {
      stage_error "instance [$inst getName] uses [$master getName], which is not on the approved list"
    }
  }
}

proc check_stage {grid} {
  check_constrained
  check_macros
  check_supplies $grid
  check_cell_list
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  puts "saved $build_dir/$name.odb"
}
