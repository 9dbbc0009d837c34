source [file join [file dirname [file normalize [info script]]] scan_stitch.tcl]

# CLOCK LEAF ORDER
# Clock leaf key of a flop
proc clock_leaf_key {flop} {
  set leaf [[$flop findITerm CLK] getNet]
  set net $leaf
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list [$leaf getName] "" [$leaf getName]]
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return [list [[[$cell findITerm CLK] getNet] getName] [$cell getName] [$leaf getName]]
    }
    set net [[$cell findITerm A] getNet]
  }
  stage_error "clock of flop [$flop getName] is more than 32 cells deep"
}

# Snake order by key level
proc leaf_order {keyed level band_width} {
  if {$level == 3} {
    return [snake_order [lmap item $keyed {lindex $item 1}] 5.4]
  }
  set groups [dict create]
  foreach item $keyed {
    dict lappend groups [lindex $item 0 $level] $item
  }
  set centres {}
  dict for {name members} $groups {
    set x 0.0
    set y 0.0
    foreach item $members {
      lassign [[lindex $item 1] getLocation] flop_x flop_y
      set x [expr {$x + $flop_x}]
      set y [expr {$y + $flop_y}]
    }
    lappend centres [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] $members]
  }
  set order {}
  foreach members [snake_sort $centres $band_width] {
    set group [leaf_order $members [expr {$level + 1}] $band_width]
    if {[llength $order] > 0 && [flop_distance [lindex $order end] [lindex $group end]] < [flop_distance [lindex $order end] [lindex $group 0]]} {
      set group [lreverse $group]
    }
    lappend order {*}$group
  }
  return $order
}

proc flop_distance {from to} {
  lassign [$from getLocation] from_x from_y
  lassign [$to getLocation] to_x to_y
  return [expr {abs($from_x - $to_x) + abs($from_y - $to_y)}]
}

# CHAIN ENDS
# Head of a chain
proc chain_head {index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  set buffers {}
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set cell [[lindex $loads 0] getInst]
    if {![string match BUF* [[$cell getMaster] getName]]} {
      break
    }
    lappend buffers $cell
    set net [[$cell findITerm Y] getNet]
  }
  return [list $net $buffers]
}

# Repair placed the repeaters of a scan_in path for the old first flop. They now stand evenly on the
# line from the port's own buffer to the new first flop, which can be anywhere on the die.
proc spread_head {buffers flop} {
  set count [llength $buffers]
  if {$count < 2} {
    return
  }
  lassign [[lindex $buffers 0] getLocation] port_x port_y
  lassign [$flop getLocation] flop_x flop_y
  for {set step 1} {$step < $count} {incr step} {
    set share [expr {double($step) / $count}]
    set cell [lindex $buffers $step]
    $cell setLocation [expr {int($port_x + ($flop_x - $port_x) * $share)}] [expr {int($port_y + ($flop_y - $port_y) * $share)}]
    $cell setPlacementStatus PLACED
  }
}

# A chain runs in the direction that starts nearer its scan_in port. Its end flop, chosen by the rules
# of the stitching, stays last.
proc orient_chain {flops index} {
  set port [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getBBox]
  set body [lrange $flops 0 end-1]
  set distances {}
  foreach flop [list [lindex $body 0] [lindex $body end]] {
    lassign [$flop getLocation] x y
    lappend distances [expr {abs($x - [$port xMin]) + abs($y - [$port yMin])}]
  }
  if {[lindex $distances 1] < [lindex $distances 0]} {
    set body [lreverse $body]
  }
  return [concat $body [lrange $flops end end]]
}

# Tail of a chain
proc chain_tail {index} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$index\]"] getNet]
  set pin ""
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set cell [$driver getInst]
    if {![string match BUF* [[$cell getMaster] getName]]} {
      break
    }
    set pin [$cell findITerm A]
    set net [$pin getNet]
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      break
    }
  }
  if {$pin eq ""} {
    stage_error "scan_out\[$index\] is not driven by a buffer"
  }
  return $pin
}

# A flop's output that carries a long shift hop, to the next flop or to the scan_out path, gets a
# buffer beside it, so that the hop's wire does not load the flop's functional paths
proc buffer_long_hops {chains tails master limit} {
  set block [ord::get_db_block]
  set limit [expr {$limit * [$block getDbUnitsPerMicron]}]
  set count 0
  foreach flops $chains tail $tails {
    set inputs [concat [lmap flop [lrange $flops 1 end] {$flop findITerm SI}] [list $tail]]
    foreach from $flops input $inputs {
      if {[flop_distance $from [$input getInst]] <= $limit} {
        continue
      }
      set buffer [odb::dbInst_create $block $master scan_hop_buffer_$count]
      set net [odb::dbNet_create $block scan_hop_$count]
      [$buffer findITerm A] connect [output_net $from]
      [$buffer findITerm Y] connect $net
      $input disconnect
      $input connect $net
      $buffer setLocation {*}[$from getLocation]
      $buffer setPlacementStatus PLACED
      incr count
    }
  }
  return $count
}

# Buffers left without a load
proc remove_unloaded_buffers {net_names} {
  set block [ord::get_db_block]
  set removed 0
  foreach name [lsort -unique $net_names] {
    set net [$block findNet $name]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set cell [$driver getInst]
      set input [[$cell findITerm A] getNet]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
      set net $input
      incr removed
    }
  }
  return $removed
}

# SCAN ORDER AFTER THE CLOCK TREE
# Each domain is ordered again by clock leaf, gate and location, and cut into the same balanced chains
# between the same ports. A hop between clock leaves sees their skew with almost no delay of its own,
# so the chains stitched by location before the tree needed hold buffers.
proc order_scan_chains {chain_file} {
  set domains [scan_flops_by_clock]
  set orders {}
  foreach clock {clk axil_clk} {
    set keyed [lmap flop [dict get $domains $clock] {list [clock_leaf_key $flop] $flop}]
    lappend orders [leaf_order $keyed 0 5.4]
  }
  set chains {}
  foreach flops [balanced_chains {*}$orders] {
    lappend chains [orient_chain $flops [llength $chains]]
  }

  set moved {}
  set tails {}
  set index 0
  foreach flops $chains {
    lassign [chain_head $index] head head_buffers
    set tail [chain_tail $index]
    foreach flop $flops {
      lappend moved [[[$flop findITerm SI] getNet] getName]
    }
    lappend moved [[$tail getNet] getName]
    set last [connect_scan_inputs $head $flops]
    $tail disconnect
    $tail connect $last
    spread_head $head_buffers [lindex $flops 0]
    lappend tails $tail
    incr index
  }
  puts "scan order: [remove_unloaded_buffers $moved] buffers without a load removed"

  # Long hops
  set hop_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  puts "scan order: [buffer_long_hops $chains $tails $hop_master 20.0] hops over 20 um buffered"
  write_chain_list $chain_file $chains
}
