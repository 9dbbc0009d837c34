source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scan_order.tcl]

read_corner_libraries $repair_corners
read_db $build_dir/5_2_detail_place.odb
apply_dont_use
read_constraints
set_wire_parasitics
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK NET QUERIES
proc center {box} {
  global dbu
  return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}

proc is_buffer {master} {
  global buffer_masters
  if {![dict exists $buffer_masters $master]} {
    dict set buffer_masters $master [get_property [lindex [get_lib_cells */$master] 0] is_buffer]
  }
  return [dict get $buffer_masters $master]
}
set buffer_masters [dict create]

# Register leaves below a net
proc register_leaves {net {kind flop}} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    set feeds_sink 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_buffer $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match ICG* $master] == ($kind eq "gate")} {
        set feeds_sink 1
      }
    }
    if {$feeds_sink} {
      lappend leaves $current
    }
  }
  return $leaves
}

# Driver of a leaf net
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc driver_location {net} {
  return [center [[leaf_driver $net] getBBox]]
}

# SRAM CLOCK PINS
# The SRAM clock pins come off before the tree is built and join the register tree afterwards. The
# tree builder gives macros a tree of their own, which reaches them well before the registers and
# costs hold buffers on every SRAM input.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm $sram_clock_pin]
    lappend sram_clocks $pin [[$pin getNet] getName]
    $pin disconnect
  }
}

# CLOCK GATES AT THEIR REGISTERS
# Each gate's registers are split by location into groups of at most gate_group_size within
# gate_group_span um, and each group gets its own copy of the gate at its centre with no buffer below
# it. On a tree of its own each gate was clocked about 250 ps before its registers.
proc register_groups {sinks} {
  global gate_group_size gate_group_span dbu
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $gate_group_size && $dx + $dy <= $gate_group_span} {
    return [list $sinks]
  }
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [register_groups [lrange $sorted 0 [expr {$half - 1}]]] [register_groups [lrange $sorted $half end]]]
}

set gate_master_object [[ord::get_db] findMaster $gate_master]
set gate_copies 0
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  $inst swapMaster $gate_master_object
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks [list $iterm {*}[center [$iterm getBBox]]]
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }
  set index 0
  foreach group [register_groups $sinks] {
    if {$index == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block $gate_master_object [$inst getName]_group$index]
      set group_net [odb::dbNet_create $block [$net getName]_group$index]
      $group_net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$gate findITerm GCLK] connect $group_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $group_net
      }
      incr gate_copies
    }
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
    $gate setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $gate setPlacementStatus PLACED
    incr index
  }
}
puts "clock gates: $gates gates of $gate_master, $gate_copies copies added"
global_connect
detailed_placement

# Each enable net now reaches every copy of its gate, so its driver is repaired again
estimate_parasitics -placement
repair_electrical
detailed_placement

# CLOCK TREE
# Only the clock ports' nets are listed, so the gated nets keep no buffer below their gates
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_root_buffer \
  -clk_nets [lmap clock [all_clocks] {get_name [lindex [get_property $clock sources] 0]}] \
  -sink_clustering_enable {*}$clock_tree_options

# CLOCK ROOTS
# A root buffer at each clock pin drives the trunk, because the tree builder puts its root at the
# centre of the sinks, 150 to 200 um away, which left 131 ps from the pin to the root's output at SS.
foreach clock [all_clocks] {
  set port [get_name [lindex [get_property $clock sources] 0]]
  set port_term [$block findBTerm $port]
  lassign [center [$port_term getBBox]] pin_x pin_y
  set root_y [expr {max($pin_y, double([[$block getCoreArea] yMin]) / $dbu) + 1.0}]
  insert_buffer -buffer_cell $clock_root_buffer -net [get_nets [[$port_term getNet] getName]] \
    -location [list $pin_x $root_y] -buffer_name ${port}_root -net_name ${port}_root_net
}

repair_clock_nets

# LONG LEAVES
# Each leaf wider than leaf_span um gets a copy of its buffer, fed from the same net, for the half of
# its registers farther from it. Leaf clusters along the west edge spanned up to 69 um, where the wire
# alone took the clock slew to 80 ps at TT.
set leaf_span 45.0
set split_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $clock_buffer} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] <= $leaf_span * $dbu} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks [list $iterm {*}[center [$iterm getBBox]]]
    }
  }
  if {[llength $sinks] < 4 || [llength $sinks] < [llength [$net getITerms]] - 1} {
    continue
  }
  set axis [expr {[$box dx] >= [$box dy] ? 1 : 2}]
  set sinks [lsort -real -index $axis $sinks]
  set half [expr {[llength $sinks] / 2}]
  lassign [center [$inst getBBox]] driver_x driver_y
  set driver_position [expr {$axis == 1 ? $driver_x : $driver_y}]
  set low [lrange $sinks 0 [expr {$half - 1}]]
  set high [lrange $sinks $half end]
  set middle [lindex $sinks $half $axis]
  if {$driver_position <= $middle} {
    lassign [list $low $high] near far
  } else {
    lassign [list $high $low] near far
  }

  set copy [odb::dbInst_create $block $master [$inst getName]_far]
  set far_net [odb::dbNet_create $block [$net getName]_far]
  $far_net setSigType CLOCK
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  [$copy findITerm Y] connect $far_net
  foreach group [list $near $far] buffer [list $inst $copy] {
    set x 0.0
    set y 0.0
    foreach sink $group {
      set x [expr {$x + [lindex $sink 1]}]
      set y [expr {$y + [lindex $sink 2]}]
    }
    $buffer setLocation [expr {int($x / [llength $group] * $dbu)}] [expr {int($y / [llength $group] * $dbu)}]
    $buffer setPlacementStatus PLACED
  }
  foreach sink $far {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $far_net
  }
  incr split_count
}
puts "long leaves: $split_count split"
detailed_placement

# SRAM CLOCK BUFFERS
# Each SRAM gets its own buffer beside its clock pin, fed from the nearest leaf of the clock gates'
# tree, because its pins need 50 ps of hold against gated registers clocked one buffer after those
# leaves. Fed from the ungated tree, an SRAM was clocked 65 ps late and 1,400 inputs missed hold at FF.
set sram_index 0
foreach {pin net_name} $sram_clocks {
  lassign [center [$pin getBBox]] pin_x pin_y
  set nearest ""
  set nearest_distance 1e30
  set leaves [register_leaves [$block findNet $net_name] gate]
  if {[llength $leaves] == 0} {
    set leaves [register_leaves [$block findNet $net_name]]
  }
  foreach leaf $leaves {
    lassign [driver_location $leaf] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    stage_error "no leaf of $net_name for [[$pin getInst] getName]"
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] sram_clock_buffer_$sram_index]
  set net [odb::dbNet_create $block sram_clock_$sram_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $nearest
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set inst_box [[$pin getInst] getBBox]
  set side [expr {$pin_x < ([$inst_box xMin] + [$inst_box xMax]) / 2.0 / $dbu ? -1 : 1}]
  $buffer setLocation [expr {int(($pin_x + $side * $sram_buffer_offset) * $dbu)}] [expr {int($pin_y * $dbu)}]
  $buffer setPlacementStatus PLACED
  puts [format "sram clock: %s on %s from %s, %.1f um from its buffer" \
    [[$pin getInst] getName] [$buffer getName] [$nearest getName] $nearest_distance]
  incr sram_index
}
global_connect
detailed_placement
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# UNGATED REGISTERS
# Buffers come off the single-load chain at the top of the ungated tree while that brings the two
# mean latencies closer at the worse corner. The tree builder's estimate left the ungated registers
# 35 to 60 ps late at the slow corner.
proc ungated_gap {clock ungated} {
  global repair_corners
  set sums [dict create]
  dict for {inst clocks} [register_latencies] {
    if {[[$inst getMaster] isBlock] || ![dict exists $clocks $clock]} {
      continue
    }
    set kind [expr {[dict exists $ungated $inst] ? "ungated" : "gated"}]
    dict for {corner latency} [dict get $clocks $clock] {
      dict lappend sums [list $corner $kind] $latency
    }
  }
  set gaps {}
  foreach corner [dict keys $repair_corners] {
    set means {}
    foreach kind {ungated gated} {
      if {![dict exists $sums [list $corner $kind]]} {
        return {}
      }
      set values [dict get $sums [list $corner $kind]]
      lappend means [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    lappend gaps [expr {[lindex $means 0] - [lindex $means 1]}]
  }
  return $gaps
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set port_net [[$block findBTerm [get_name [lindex [get_property $clock sources] 0]]] getNet]
  set leaves [register_leaves $port_net]
  set ungated [dict create]
  foreach leaf $leaves {
    foreach iterm [$leaf getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        dict set ungated [$iterm getInst] 1
      }
    }
  }
  set gaps [ungated_gap $name $ungated]
  if {[llength $gaps] == 0} {
    continue
  }

  # Single-load chain at the top
  set upward {}
  set net [lindex $leaves 0]
  while {[set driver [leaf_driver $net]] ne ""} {
    lappend upward $driver
    set net [[$driver findITerm A] getNet]
  }
  set chain {}
  set split 0
  set ended 0
  foreach buffer [lreverse $upward] {
    set loads 0
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      incr loads [expr {![$iterm isOutputSignal]}]
    }
    if {!$split} {
      set split [expr {$loads > 1}]
    } else {
      lappend chain [$buffer getName]
      if {$loads > 1} {
        set ended 1
        break
      }
    }
  }
  set top [lindex $chain 0]
  if {!$ended} {
    set chain {}
  }
  puts "ungated $name: mean minus the gated registers' by corner $gaps ps, chain of [expr {[llength $chain] - 1}]"

  # The last name is the buffer below the chain, which stays, and a removal that overshoots is undone
  foreach buffer [lrange $chain 0 end-1] next [lrange $chain 1 end] {
    set worst [tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]]
    if {[tcl::mathfunc::min {*}$gaps] <= 0} {
      break
    }
    set master [[[$block findInst $buffer] getMaster] getName]
    remove_buffers [get_cells $buffer]
    estimate_parasitics -placement
    set later [ungated_gap $name $ungated]
    if {[tcl::mathfunc::max {*}[lmap gap $later {expr {abs($gap)}}]] >= $worst} {
      insert_buffer -buffer_cell $master -load_pins [get_pins $next/A] -buffer_name $buffer -net_name ${buffer}_net
      estimate_parasitics -placement
      break
    }
    puts "ungated $name: $buffer removed, gap by corner $later ps"
    set gaps $later
  }

  # An ungated tree that is early at every corner gets clock buffers in front of its top instead
  for {set added 0} {$top ne "" && [tcl::mathfunc::max {*}$gaps] < 0 && $added < $ungated_delay_limit} {incr added} {
    set worst [tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]]
    insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $top/A] \
      -buffer_name ${name}_ungated_delay -net_name ${name}_ungated_delay_net
    estimate_parasitics -placement
    set later [ungated_gap $name $ungated]
    if {[tcl::mathfunc::max {*}[lmap gap $later {expr {abs($gap)}}]] >= $worst} {
      set added_buffer [leaf_driver [[[$block findInst $top] findITerm A] getNet]]
      remove_buffers [get_cells [$added_buffer getName]]
      estimate_parasitics -placement
      break
    }
    puts "ungated $name: a buffer added in front of $top, gap by corner $later ps"
    set gaps $later
  }
}

# AXI4-LITE CLOCK ROOT
# axil_clk is a synchronous divide-by-two of clk with rising edges aligned at the pins, so its
# smaller tree is delayed at the root until both reach their registers at the same mean latency on
# routed wires, which is the estimate's gap plus the shift measured between them
proc latency_gaps {} {
  global repair_corners axil_routed_shift
  set gaps {}
  foreach corner [dict keys $repair_corners] {
    lappend gaps [expr {[mean_clock_arrival clk $corner] - [mean_clock_arrival axil_clk $corner]
      + [dict get $axil_routed_shift $corner]}]
  }
  return $gaps
}

proc delay_root {location} {
  global root_delay_buffer
  insert_buffer -buffer_cell $root_delay_buffer -net axil_clk -location $location \
    -buffer_name axil_clk_delay -net_name axil_clk_delayed
}

# Buffer count for the smallest gap
proc best_count {gaps steps limit} {
  set best 0
  set best_worst [tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]]
  for {set count 1} {$count <= $limit} {incr count} {
    set worst [tcl::mathfunc::max {*}[lmap gap $gaps step $steps {expr {abs($gap - $count * $step)}}]]
    if {$worst < $best_worst} {
      set best $count
      set best_worst $worst
    }
  }
  return $best
}

set port_box [[$block findBTerm axil_clk] getBBox]
lassign [center $port_box] port_x port_y
set core [$block getCoreArea]
set location [list $port_x [expr {max($port_y, double([$core yMin]) / $dbu) + 2.0}]]
set gaps [latency_gaps]
puts "axil_clk root: clk mean latency minus axil_clk's on routed wires, by corner: $gaps ps"

# One buffer is first taken to close the gap, and each later batch uses the delay measured on the last
set chain 0
set steps [lmap gap $gaps {expr {max($gap, 0)}}]
while {[set count [best_count $gaps $steps [expr {$root_delay_limit - $chain}]]] > 0} {
  for {set index 0} {$index < $count} {incr index} {
    delay_root $location
  }
  incr chain $count
  estimate_parasitics -placement
  set later [latency_gaps]
  set steps [lmap gap $gaps after $later {expr {($gap - $after) / $count}}]
  set gaps $later
  puts "axil_clk root: $chain buffers, gap by corner $gaps ps"
}
detailed_placement
estimate_parasitics -placement
puts "axil_clk root: $chain buffers of $root_delay_buffer, gap by corner now [latency_gaps] ps"

# SCAN ORDER
order_scan_chains $build_dir/5_3_scan_chains.txt
detailed_placement
write_db $build_dir/5_3_tree.odb

# TIMING REPAIR
# Port budgets now count from the mean arrival of each tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_setup
repair_hold $hold_margin placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_design_area
report_cell_usage
report_corner_timing
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

check_stage all
save_stage 5_3_cts
