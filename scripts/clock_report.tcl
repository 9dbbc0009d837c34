source [file join [file dirname [info script]] .. flow common.tcl]

# INPUTS
if {![info exists ::env(CLOCK_DB)] || ![file exists $::env(CLOCK_DB)]} {
  stage_error "clock report: CLOCK_DB is not set or names no file"
}
set report_corners {ss SS tt TT ff FF}
read_corner_libraries $report_corners
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_constraints
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  foreach corner [dict keys $report_corners] {
    read_spef -corner $corner $::env(CLOCK_SPEF)
  }
} else {
  set_wire_parasitics
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# TREE STRUCTURE
# From each clock port, through buffers, inverters and clock gates, to the sinks. A sink that the
# port reaches without a buffer, or a net with more sinks than a leaf may have, means no tree.
proc cell_kind {master} {
  global cell_kinds
  if {![dict exists $cell_kinds $master]} {
    set kind sink
    if {[string match ICG* $master]} {
      set kind gate
    } elseif {![[[ord::get_db] findMaster $master] isBlock]} {
      set cell [lindex [get_lib_cells */$master] 0]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set kind buffer
      }
    }
    dict set cell_kinds $master $kind
  }
  return [dict get $cell_kinds $master]
}
set cell_kinds [dict create]

set failures {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [$block findBTerm [get_name [lindex [get_property $clock sources] 0]]]
  set pending [list [list [$port getNet] 0]]
  set sinks 0
  set unbuffered 0
  set widest 0
  set widest_net ""
  set buffers 0
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net depth
    set net_sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [cell_kind [[$inst getMaster] getName]]
      if {$kind eq "sink"} {
        incr sinks
        incr net_sinks
        if {$depth == 0} {
          incr unbuffered
        }
        continue
      }
      if {$kind eq "buffer"} {
        incr buffers
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$kind eq "buffer" ? $depth + 1 : $depth}]]
        }
      }
    }
    if {$net_sinks > $widest} {
      set widest $net_sinks
      set widest_net [$net getName]
    }
  }
  puts [format "clock %s: %d sinks, %d buffers and inverters, widest net %s with %d sinks" $name $sinks $buffers $widest_net $widest]
  if {$sinks == 0} {
    lappend failures "$name reaches no sink"
  }
  if {$unbuffered > 0} {
    lappend failures "$name reaches $unbuffered sinks from its port without a buffer"
  }
  if {$widest > $clock_leaf_fanout} {
    lappend failures "$name net $widest_net drives $widest sinks, more than $clock_leaf_fanout"
  }
}
if {[llength $failures] > 0} {
  stage_error "clock report: no clock tree: [join $failures {; }]"
}

# LATENCY
set latencies [dict create]
dict for {inst clocks} [register_latencies] {
  set kind [expr {[[$inst getMaster] isBlock] ? "sram" : "register"}]
  dict for {clock corners} $clocks {
    dict for {corner latency} $corners {
      dict lappend latencies [list $clock $corner $kind] $latency
    }
  }
}

proc summary {values} {
  set count [llength $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [list $count $low $mean $high]
}

# REPORT
# The SRAMs are judged against the registers of their clock, and every clock's mean against clk's.
set means [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach corner [dict keys $report_corners] {
    if {![dict exists $latencies [list $name $corner register]]} {
      stage_error "clock report: $name reaches no register at corner $corner"
    }
    lassign [summary [dict get $latencies [list $name $corner register]]] count low mean high
    dict set means $name $corner $mean
    puts [format "clock %s %s: %d registers, insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
      $name $corner $count $low $mean $high [expr {$high - $low}]]
    if {[dict exists $latencies [list $name $corner sram]]} {
      lassign [summary [dict get $latencies [list $name $corner sram]]] count low sram_mean high
      puts [format "clock %s %s: %d SRAMs, insertion min %.1f mean %.1f max %.1f ps, mean %+.1f ps from the registers" \
        $name $corner $count $low $sram_mean $high [expr {$sram_mean - $mean}]]
    }
  }
}
foreach name [dict keys $means] {
  if {$name eq "clk"} {
    continue
  }
  foreach corner [dict keys $report_corners] {
    puts [format "clock %s %s: mean insertion %+.1f ps from clk" $name $corner \
      [expr {[dict get $means $name $corner] - [dict get $means clk $corner]}]]
  }
}
