source [file join [file dirname [info script]] common.tcl]

# THRESHOLD SWAP ON THE ROUTED DATABASE
# Cells on paths that miss setup on extracted wires take the SLVT cell of the same footprint, which
# has the same pins and outline, so no wire moves and nothing is routed again. A swap that takes a
# hold path through the cell below the margin at any corner, in either mode, is undone.

# Settings of this stage only
set eco_corners {slow SS typical TT fast FF}
# ps. Sign-off reads register paths within 0.01 ps of this view (eco-closure); the margin keeps the
# swaps from resting on that agreement alone
set eco_setup_margin 5.0
# ps. Hold on the ports reads up to 15 ps light here against sign-off, so a swap must not take a
# path from an input port below this
set eco_hold_margin 15.0
# ps. Hold on extracted wires equals sign-off's at 48,606 of 49,919 endpoints and 1,286 of the rest
# are port paths (hold-margins), so a path that starts at a register keeps the setup margin
set eco_register_hold_margin $eco_setup_margin
# Percent of logic instances, against the cell-list check's cap of 25
set eco_slvt_share 20.0
set eco_rounds 10
# Rounds of the clock arrival step; ps of clock-pin slew at the corner that sign-off limits it at (60 ps
# at TT)
set eco_skew_rounds 8
set eco_clock_slew 55.0
set eco_clock_slew_corner typical
# ps from the mean arrival of its clock that a port register may reach when its branch is slowed,
# against sign-off's budget of 47.15 (5% of the period)
set eco_port_skew 37.0

read_corner_libraries $eco_corners
read_db $build_dir/5_6_eco_named.odb
apply_dont_use
set ::clock_tree_built 1
read_constraints
foreach corner [dict keys $eco_corners] {
  read_spef -corner $corner $build_dir/5_6_eco.spef
}
file mkdir $build_dir/reports

set block [ord::get_db_block]

# SLVT cells that the flow may use: approved and not barred
set barred [read_lines $cell_dir/dont_use.txt]
set slvt_targets [dict create]
foreach name [read_lines $cell_dir/approved.txt] {
  if {[string match *_ASAP7_75t_SL $name] && $name ni $barred && [llength [get_lib_cells -quiet */$name]] > 0} {
    dict set slvt_targets $name 1
  }
}
if {[dict size $slvt_targets] == 0} {
  stage_error "eco: no approved SLVT cell is loaded"
}

# Clock buffers and gates keep their cells, so that the tree's latency stays as routed
set clock_drivers [dict create]
set logic_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
    continue
  }
  incr logic_count
  if {[string match *_SL [$master getName]]} {
    incr slvt_count
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      dict set clock_drivers [$inst getName] 1
    }
  }
}
set slvt_cap [expr {int($logic_count * $eco_slvt_share / 100.0)}]

proc setup_figures {} {
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  return [list $wns $tns]
}

# Worst hold slack through an instance's pins with scan_en free, as in shift mode
proc hold_slack {inst_name} {
  set worst 1e30
  foreach pin [get_pins -quiet $inst_name/*] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc slew_violations {} {
  return [sta::max_slew_violation_count]
}

# Worst hold slack through an instance's pins on paths from input ports, with scan_en free. An
# instance outside every port's fan-out has none. One that only scan_en reaches sees port paths on
# exactly the pins that scan_en's fan-out holds, so those pins' own hold slack is the answer; the rest
# are asked path by path.
proc port_hold_slack {inst_name} {
  global port_cone_cells scan_enable_pins
  if {![dict exists $port_cone_cells $inst_name]} {
    set worst 1e30
    foreach pin [get_pins -quiet $inst_name/*] {
      if {![dict exists $scan_enable_pins [get_full_name $pin]]} {
        continue
      }
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
    return $worst
  }
  set worst 1e30
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -through [get_pins -quiet $inst_name/*] \
                  -path_delay min -group_path_count 1 -endpoint_path_count 1] {
    set worst [get_property $path slack]
  }
  return $worst
}

# Swaps each candidate (name, old and new cell) and undoes those that take a hold path through the
# cell below the margin, judged with scan_en free on one timing update: the port margin for paths
# from input ports, the register margin for the rest. Returns the undone names.
proc swap_guarded {candidates} {
  global scan_enable eco_hold_margin eco_register_hold_margin
  unset_case_analysis $scan_enable
  set hold_before [dict create]
  dict for {inst_name cells} $candidates {
    dict set hold_before $inst_name [hold_slack $inst_name]
  }
  dict for {inst_name cells} $candidates {
    replace_cell $inst_name [lindex $cells 1]
  }
  set undo {}
  dict for {inst_name cells} $candidates {
    set after [hold_slack $inst_name]
    if {$after >= $eco_hold_margin || $after >= [dict get $hold_before $inst_name]} {
      continue
    }
    if {$after < $eco_register_hold_margin || [port_hold_slack $inst_name] < $eco_hold_margin} {
      lappend undo $inst_name
    }
  }
  foreach inst_name $undo {
    replace_cell $inst_name [lindex [dict get $candidates $inst_name] 0]
  }
  set_case_analysis 0 $scan_enable
  return $undo
}

lassign [setup_figures] wns_before tns_before
set slew_before [slew_violations]
set slvt_before $slvt_count
puts [format "eco: before, setup WNS %.1f ps, TNS %.1f ps, %d slew violations, SLVT %d of %d logic instances" \
  $wns_before $tns_before $slew_before $slvt_count $logic_count]

set scan_enable [get_ports scan_en]

# Port fan-out, read once with scan_en free: the cells that the other input ports reach, and the
# pins that scan_en reaches
unset_case_analysis $scan_enable
set port_cone_cells [dict create]
set other_inputs [lsearch -all -inline -not -exact [all_inputs -no_clocks] $scan_enable]
foreach cell [get_fanout -from $other_inputs -flat -only_cells -trace_arcs timing] {
  dict set port_cone_cells [get_full_name $cell] 1
}
set scan_enable_pins [dict create]
foreach pin [get_fanout -from $scan_enable -flat -trace_arcs timing] {
  dict set scan_enable_pins [get_full_name $pin] 1
}
set_case_analysis 0 $scan_enable
if {[dict size $port_cone_cells] == 0 || [dict size $scan_enable_pins] == 0} {
  stage_error "eco: no port fan-out read ([dict size $port_cone_cells] cells, [dict size $scan_enable_pins] scan_en pins)"
}
puts "eco: port fan-out, [dict size $port_cone_cells] cells from data and reset ports, [dict size $scan_enable_pins] pins from scan_en"

set kept [dict create]
set swapped_total 0
set undone_total 0
for {set round 0} {$round < $eco_rounds} {incr round} {
  # Cells on each failing endpoint's worst path, taken at once since a second query frees the paths
  set candidates [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $eco_setup_margin] {
    foreach point [get_property $path points] {
      set cell [get_cells -of_objects [get_property $point pin]]
      set inst_name [get_full_name $cell]
      if {[dict exists $candidates $inst_name] || [dict exists $kept $inst_name]} {
        continue
      }
      # The database keeps the escaped name, so the instance is found through the timer
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL" || [dict exists $clock_drivers [$inst getName]]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t)_(R|L)$} $master -> stem]} {
        continue
      }
      if {[dict exists $slvt_targets ${stem}_SL]} {
        dict set candidates $inst_name [list $master ${stem}_SL]
      }
    }
  }
  set room [expr {$slvt_cap - $slvt_count}]
  if {[dict size $candidates] == 0 || $room <= 0} {
    puts "eco: round $round, [dict size $candidates] candidates, room for $room SLVT cells, done"
    break
  }
  if {[dict size $candidates] > $room} {
    set candidates [dict create {*}[lrange $candidates 0 [expr {2 * $room - 1}]]]
  }

  set undone [llength [swap_guarded $candidates]]
  dict for {inst_name cells} $candidates {
    dict set kept $inst_name 1
  }
  incr slvt_count [expr {[dict size $candidates] - $undone}]
  set swapped [expr {[dict size $candidates] - $undone}]
  incr swapped_total $swapped
  incr undone_total $undone
  lassign [setup_figures] wns tns
  puts [format "eco: round %d, %d cells to SLVT, %d undone for hold, setup WNS %.1f ps, TNS %.1f ps" \
    $round $swapped $undone $wns $tns]
  if {$swapped == 0} {
    break
  }
}

# CLOCK ARRIVAL AT FAILING CAPTURES
# An endpoint still within the margin after the swaps above has its cells SLVT already. In the run
# record "Fourth closure run, the grant-loop RTL through the flow" these were copied gearbox lane
# gates and hold buffer SRAM inputs, clocked up to 114 ps before their launching register. The
# clock buffer that drives the capture pin takes the RVT cell of its footprint, then the LVT one,
# which delays that branch and moves no wire; a branch whose buffer has both climbs to the buffer
# above, and a capture clocked straight from a clock gate starts at the buffer above the gate. A swap is kept if the worst setup slack through the instances below the buffer rises,
# their hold stays above the register margin or rises, and the buffer's sinks keep their clock slew.
# The port budgets count from the mean arrival, so a register on a port path below the buffer must
# stay within eco_port_skew of its clock's mean at every corner (or come nearer to it), and its own
# hold must keep the port margin (or rise).
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Instances that a clock cell clocks, through buffers and gates
proc clock_cone {inst} {
  set cone {}
  set todo [list $inst]
  while {[llength $todo] > 0} {
    set todo [lassign $todo current]
    foreach iterm [$current getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal]} {
          lappend cone [$sink getInst]
          lappend todo [$sink getInst]
        }
      }
    }
  }
  return $cone
}

proc sta_name {inst} {
  set sta_inst [sta::find_instance [$inst getName]]
  if {$sta_inst eq "NULL" || $sta_inst eq ""} {
    stage_error "eco: the timer has no instance [$inst getName]"
  }
  return [get_full_name $sta_inst]
}

# Worst slack of one kind through the pins of the instances
proc cone_slack {insts property} {
  set worst 1e30
  foreach inst $insts {
    foreach pin [get_pins -quiet [sta_name $inst]/*] {
      set slack [get_property $pin $property]
      if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Worst slew at the sinks of a clock cell at the clock slew corner, in ps
proc sink_slew {inst} {
  global eco_clock_slew_corner
  set scenes [sta::find_scenes $eco_clock_slew_corner]
  if {[llength $scenes] == 0} {
    stage_error "eco: no corner $eco_clock_slew_corner for the clock slew guard"
  }
  set worst 0.0
  foreach pin [get_pins -quiet [sta_name $inst]/*] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    foreach sink [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
      set vertex [lindex [$sink vertices] 0]
      foreach edge {rise fall} {
        set worst [expr {max($worst, [string trim [$vertex slew_scenes_string $edge $scenes max 0 4]])}]
      }
    }
  }
  return $worst
}

# Clock arrival of one register by clock and corner, the mean of its early and late arrival
proc register_latency {inst} {
  sta::worst_slack_cmd max
  set times [dict create]
  global register_clock_pins
  foreach pin [get_pins -quiet [sta_name $inst]/*] {
    if {![dict exists $register_clock_pins [get_full_name $pin]]} {
      continue
    }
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
  }
  set latency [dict create]
  dict for {key values} $times {
    dict set latency $key [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
  }
  return $latency
}

# Worst distance of the registers' arrivals from their clock's mean, in ps
proc port_skew {insts} {
  global clock_means
  set worst 0.0
  foreach inst $insts {
    dict for {key value} [register_latency $inst] {
      if {[dict exists $clock_means $key]} {
        set worst [expr {max($worst, abs($value - [dict get $clock_means $key]))}]
      }
    }
  }
  return $worst
}

# Cells that the flow may use: approved and not barred
set usable [dict create]
foreach name [read_lines $cell_dir/approved.txt] {
  if {$name ni $barred && [llength [get_lib_cells -quiet */$name]] > 0} {
    dict set usable $name 1
  }
}

# Registers that a port path starts or ends at, with scan_en free
unset_case_analysis $scan_enable
set port_registers [dict create]
foreach {side ports count} [list from [all_inputs -no_clocks] 1 to [all_outputs] 1000] {
  foreach path [find_timing_paths -$side $ports -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count $count -unique_paths_to_endpoint] {
    set pin [expr {$side eq "from" ? [get_property $path endpoint] : [get_property $path startpoint]}]
    if {[get_property $pin is_port]} {
      continue
    }
    dict set port_registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
  }
}
set_case_analysis 0 $scan_enable
if {[dict size $port_registers] == 0} {
  stage_error "eco: no register found on a port path"
}
puts "eco: [dict size $port_registers] registers on port paths"

# Mean arrival of each clock at each corner over all its registers, as the port budgets count it
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}
set sums [dict create]
dict for {inst entry} [register_latencies] {
  dict for {clock corners} $entry {
    dict for {corner value} $corners {
      dict lappend sums [list $clock $corner] $value
    }
  }
}
set clock_means [dict create]
dict for {key values} $sums {
  dict set clock_means $key [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}
if {[dict size $clock_means] == 0} {
  stage_error "eco: no clock arrival read at the registers"
}
dict for {key value} $clock_means {
  puts [format "eco: mean arrival of %s at %s %.1f ps" {*}$key $value]
}

lassign [setup_figures] wns_skew_before tns_skew_before
set slew_skew_before [slew_violations]
set skew_tried [dict create]
set skew_kept [dict create]
set skew_undone [dict create]
for {set round 0} {$round < $eco_skew_rounds} {incr round} {
  set candidates [dict create]
  set with_port 0
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $eco_setup_margin] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]]
    if {$inst eq "NULL"} {
      continue
    }
    set clock_pin [clock_input $inst]
    set driver [expr {$clock_pin eq "" ? "" : [net_driver [$clock_pin getNet]]}]
    while {$driver ne ""} {
      set master [[$driver getMaster] getName]
      # A clock gate keeps its cell, and the climb goes on to the buffer above it
      if {[string match ICG* $master]} {
        set clock_pin [clock_input $driver]
        set driver [expr {$clock_pin eq "" ? "" : [net_driver [$clock_pin getNet]]}]
        continue
      }
      if {![regexp {^(BUF\w*_ASAP7_75t)_(SL|L|R)$} $master -> stem vt]} {
        set driver ""
        break
      }
      set next ""
      foreach slower [dict get {SL {R L} L {R} R {}} $vt] {
        if {![dict exists $skew_tried [$driver getName] $slower] && \
            [dict exists $usable ${stem}_$slower]} {
          set next $slower
          break
        }
      }
      if {$next ne ""} {
        break
      }
      set clock_pin [clock_input $driver]
      set driver [expr {$clock_pin eq "" ? "" : [net_driver [$clock_pin getNet]]}]
    }
    if {$driver eq "" || [dict exists $candidates [$driver getName]]} {
      continue
    }
    set cone [clock_cone $driver]
    set on_port {}
    foreach sink $cone {
      if {[dict exists $port_registers [$sink getName]]} {
        lappend on_port $sink
      }
    }
    dict set skew_tried [$driver getName] $next 1
    if {[llength $on_port] > 0} {
      incr with_port
    }
    dict set candidates [$driver getName] [list $driver $master ${stem}_$next $cone $on_port]
  }
  if {[dict size $candidates] == 0} {
    puts "eco: clock round $round, no clock buffer left to try"
    break
  }
  set before [dict create]
  unset_case_analysis $scan_enable
  dict for {name entry} $candidates {
    lassign $entry driver master new cone on_port
    dict set before $name hold [cone_slack $cone slack_min]
    dict set before $name port_hold [cone_slack $on_port slack_min]
  }
  set_case_analysis 0 $scan_enable
  dict for {name entry} $candidates {
    lassign $entry driver master new cone on_port
    dict set before $name port_skew [port_skew $on_port]
  }
  dict for {name entry} $candidates {
    lassign $entry driver master new cone
    dict set before $name setup [cone_slack $cone slack_max]
  }
  dict for {name entry} $candidates {
    lassign $entry driver master new cone
    replace_cell [sta_name $driver] $new
  }
  set undo {}
  set reasons [dict create setup 0 slew 0 hold 0 port 0]
  dict for {name entry} $candidates {
    lassign $entry driver master new cone on_port
    set setup [cone_slack $cone slack_max]
    set skew [port_skew $on_port]
    if {$setup <= [dict get $before $name setup]} {
      lappend undo $name
      dict incr reasons setup
      dict lappend skew_undone $name "$new setup"
    } elseif {[sink_slew $driver] > $eco_clock_slew} {
      lappend undo $name
      dict incr reasons slew
      dict lappend skew_undone $name "$new slew"
    } elseif {$skew > $eco_port_skew && $skew > [dict get $before $name port_skew]} {
      lappend undo $name
      dict incr reasons port
      dict lappend skew_undone $name "$new port skew"
    }
  }
  unset_case_analysis $scan_enable
  dict for {name entry} $candidates {
    lassign $entry driver master new cone on_port
    if {$name in $undo} {
      continue
    }
    set hold [cone_slack $cone slack_min]
    set port_hold [cone_slack $on_port slack_min]
    if {($hold < $eco_register_hold_margin && $hold < [dict get $before $name hold]) || \
        ($port_hold < $eco_hold_margin && $port_hold < [dict get $before $name port_hold])} {
      lappend undo $name
      dict incr reasons hold
      dict lappend skew_undone $name "$new hold"
    }
  }
  set_case_analysis 0 $scan_enable
  foreach name $undo {
    lassign [dict get $candidates $name] driver master
    replace_cell [sta_name $driver] $master
  }
  dict for {name entry} $candidates {
    if {$name ni $undo} {
      if {![dict exists $skew_kept $name]} {
        dict set skew_kept $name [list [lindex $entry 1] [lindex $entry 2]]
      } else {
        dict set skew_kept $name [list [lindex [dict get $skew_kept $name] 0] [lindex $entry 2]]
      }
    }
  }
  lassign [setup_figures] wns tns
  puts [format "eco: clock round %d, %d clock buffers tried (%d over port registers), %d kept (undone for setup %d, slew %d, port skew %d, hold %d), setup WNS %.1f ps, TNS %.1f ps" \
    $round [dict size $candidates] $with_port [expr {[dict size $candidates] - [llength $undo]}] \
    [dict get $reasons setup] [dict get $reasons slew] [dict get $reasons port] [dict get $reasons hold] $wns $tns]
}

# The step as a whole must gain, or it is undone
lassign [setup_figures] wns_skew tns_skew
if {$wns_skew < $wns_skew_before || $tns_skew < $tns_skew_before || [slew_violations] > $slew_skew_before} {
  puts [format "eco: clock step undone, setup WNS %.1f to %.1f ps, TNS %.1f to %.1f ps" \
    $wns_skew_before $wns_skew $tns_skew_before $tns_skew]
  dict for {name cells} $skew_kept {
    replace_cell [sta_name [$block findInst $name]] [lindex $cells 0]
  }
  set skew_kept [dict create]
}
dict for {name cells} $skew_kept {
  puts "eco: clock buffer $name from [lindex $cells 0] to [lindex $cells 1]"
  if {[string match *_SL [lindex $cells 0]]} {
    incr slvt_count -1
  }
}
# Each capture still short of the margin, with the clock buffers above it and what undid their swaps
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 \
                -slack_max $eco_setup_margin] {
  set endpoint [get_property $path endpoint]
  set inst [expr {[get_property $endpoint is_port] ? "NULL" : [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]}]
  set chain {}
  set clock_pin [expr {$inst eq "NULL" ? "" : [clock_input $inst]}]
  set driver [expr {$clock_pin eq "" ? "" : [net_driver [$clock_pin getNet]]}]
  while {$driver ne "" && [llength $chain] < 6} {
    set undone [expr {[dict exists $skew_undone [$driver getName]] ? [dict get $skew_undone [$driver getName]] : {}}]
    lappend chain "[$driver getName] [[$driver getMaster] getName] undone: [join $undone {, }]"
    set clock_pin [clock_input $driver]
    set driver [expr {$clock_pin eq "" ? "" : [net_driver [$clock_pin getNet]]}]
  }
  puts [format "eco: still short %.1f ps at %s, clocked through %s" [get_property $path slack] \
    [get_full_name $endpoint] [join $chain "; "]]
}

# SLEW ON ROUTED WIRES
# A pin over the slew limit on extracted wires gets the SLVT cell of the same footprint for its net's
# driver, the one lever that moves no wire. On the third closure run's database this took the misses
# from 17 to 10 (slew-skew-trace). The same hold guard as above undoes a swap.
proc slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+ \(VIOLATED\)$} $line -> pin_name]} {
      dict set pins $pin_name 1
    }
  }
  if {[dict size $pins] == 0 && [slew_violations] > 0} {
    stage_error "eco: [slew_violations] slew violations, but none read from the slew report"
  }
  return [dict keys $pins]
}

proc slew_drivers {} {
  global clock_drivers slvt_targets
  set candidates [dict create]
  foreach pin_name [slew_pins] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set cell [get_cells -of_objects $driver]
      set inst_name [get_full_name $cell]
      if {[dict exists $candidates $inst_name]} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL" || [dict exists $clock_drivers [$inst getName]]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^(.*_ASAP7_75t)_(R|L)$} $master -> stem] && [dict exists $slvt_targets ${stem}_SL]} {
        dict set candidates $inst_name [list $master ${stem}_SL]
      }
    }
  }
  return $candidates
}

set slew_swapped 0
set slew_undone 0
set slew_mid [slew_violations]
set candidates [slew_drivers]
if {[dict size $candidates] > 0 && $slvt_count + [dict size $candidates] <= $slvt_cap} {
  set slew_undone [llength [swap_guarded $candidates]]
  set slew_swapped [expr {[dict size $candidates] - $slew_undone}]
  incr slvt_count $slew_swapped
}
puts [format "eco: slew, %d violations, %d drivers to SLVT, %d undone for hold, %d violations after" \
  $slew_mid $slew_swapped $slew_undone [slew_violations]]

lassign [setup_figures] wns_after tns_after
set slew_after [slew_violations]
puts [format "eco: after, setup WNS %.1f ps, TNS %.1f ps, %d slew violations, SLVT %d of %d logic instances (%d swapped, %d undone), %d clock buffers slower" \
  $wns_after $tns_after $slew_after $slvt_count $logic_count $swapped_total $undone_total [dict size $skew_kept]]
if {$slew_after > $slew_before} {
  stage_error "eco: the swaps raised the slew violations from $slew_before to $slew_after"
}

# REPORTS
unset_case_analysis $scan_enable
report_corner_timing
set_case_analysis 0 $scan_enable
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap input_pins fanout}

check_stage all
save_stage 5_6_eco
