# Clock port of a flop
proc clock_root {net} {
  global clock_roots
  set start [$net getName]
  if {[dict exists $clock_roots $start]} {
    return [dict get $clock_roots $start]
  }
  for {set depth 0} {$depth < 32} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      set root [[lindex $ports 0] getName]
      dict set clock_roots $start $root
      return $root
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      stage_error "clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINVDC)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      stage_error "cannot trace the clock of net $start through [$driver getName] ($master)"
    }
  }
  stage_error "clock of net $start is more than 32 cells deep"
}

# Snake sort by location
proc snake_sort {items band_width} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach item $items {
    lassign $item x y value
    set band [expr {int($x / ($band_width * $dbu))}]
    set along [expr {$band % 2 == 0 ? $y : -$y}]
    lappend keyed [list $band $along $value]
  }
  set sorted [lsort -real -index 1 $keyed]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap item $sorted {lindex $item 2}]
}

# Flops in snake order, so that each chain's share of the order spans the die's height and reaches
# the south edge, where the scan ports are
proc snake_order {flops band_width} {
  return [snake_sort [lmap flop $flops {list {*}[$flop getLocation] $flop}] $band_width]
}

# A chain ends on its flop nearest the south edge that is not a synchronizer's first stage, to keep
# the functional path from that flop to its scan_out port short.
proc fix_chain_end {chain} {
  global synchronizer_first_stage
  set index -1
  set lowest 0
  for {set candidate 0} {$candidate < [llength $chain]} {incr candidate} {
    set flop [lindex $chain $candidate]
    if {[string match $synchronizer_first_stage [$flop getName]]} {
      continue
    }
    set y [lindex [$flop getLocation] 1]
    if {$index < 0 || $y < $lowest} {
      set index $candidate
      set lowest $y
    }
  }
  if {$index < 0} {
    stage_error "a chain holds only synchronizer first stages"
  }
  set end [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $end]]
}

proc output_net {flop} {
  return [[$flop findITerm QN] getNet]
}

# Scan input connections
proc connect_scan_inputs {previous chain} {
  foreach flop $chain {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $flop]
  }
  return $previous
}

proc stitch_chain {index chain} {
  set block [ord::get_db_block]
  set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$scan_in eq "NULL"} {
    set scan_in [odb::dbNet_create $block "scan_in\[$index\]"]
    [$block findBTerm "scan_in\[$index\]"] connect $scan_in
  }
  set previous [connect_scan_inputs $scan_in $chain]

  # The port keeps its output buffer, which now listens to the last flop
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    stage_error "scan_out\[$index\] is not driven by a buffer"
  }
  set buffer_input [$driver findITerm A]
  $buffer_input disconnect
  $buffer_input connect $previous
}

# Scan flops by clock
proc scan_flops_by_clock {} {
  global clock_roots
  set clock_roots [dict create]
  set domains [dict create clk {} axil_clk {}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $root]} {
      stage_error "flop [$inst getName] is clocked from $root"
    }
    dict lappend domains $root $inst
  }
  return $domains
}

# Chains 0 to 14 share the clk order evenly and chain 15 takes the axil_clk order, so no chain
# changes clock and none needs a lockup latch
proc balanced_chains {core_order axil_order} {
  global scan_chains axil_chain
  set core_chains [expr {$scan_chains - 1}]
  set count [llength $core_order]
  set chains {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [fix_chain_end [lrange $core_order $first $last]]
  }
  return [linsert $chains $axil_chain [fix_chain_end $axil_order]]
}

proc write_chain_list {chain_file chains} {
  set channel [open $chain_file w]
  set index 0
  foreach flops $chains {
    puts "scan: chain $index holds [llength $flops] flops"
    foreach flop $flops {
      puts $channel "$index [$flop getName]"
    }
    incr index
  }
  close $channel
}

# Chains by placed location
proc stitch_scan_chains {chain_file} {
  set domains [scan_flops_by_clock]
  set chains [balanced_chains [snake_order [dict get $domains clk] 5.4] [snake_order [dict get $domains axil_clk] 5.4]]
  set index 0
  foreach flops $chains {
    stitch_chain $index $flops
    incr index
  }
  write_chain_list $chain_file $chains

  # Remove unloaded tie cells
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}

