#!/usr/bin/env tclsh

proc fail {message} {
  puts stderr "cell_list: $message"
  exit 1
}

if {[llength $argv] < 3} {
  fail "usage: cell_list.tcl PLATFORM_DIR OUT_DIR VT..."
}
lassign $argv platform_dir out_dir
set vt_list [lrange $argv 2 end]

# LIBRARIES READ BY THE FLOW
# The cells are the same at every corner, so the slow corner that synthesis reads is enough.
set families {AO INVBUF OA SEQ SIMPLE}
set vt_suffix [dict create RVT R LVT L SLVT SL]

# Flow bars on top of the approved list. Yosys maps every flop to DFFHQx4, which has no scan twin.
set flow_bars {DFFHQx4}

proc read_text {path} {
  set channel [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  return $text
}

# Cell names, inputs and state
proc read_liberty {path} {
  set text [read_text $path]
  set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?[A-Za-z0-9_]+"?\s*\)} $text]
  if {[llength $starts] == 0} {
    fail "no cell in $path"
  }
  lappend starts [list [string length $text] [string length $text]]
  set cells {}
  for {set i 0} {$i < [llength $starts] - 1} {incr i} {
    set first [lindex $starts $i 0]
    set last [expr {[lindex $starts [expr {$i + 1}] 0] - 1}]
    set body [string range $text $first $last]
    regexp {cell\s*\(\s*"?([A-Za-z0-9_]+)} $body -> name
    set inputs 0
    set pin ""
    foreach {match pin_name direction} [regexp -all -inline {(?:\mpin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\))|(?:\mdirection\s*:\s*"?([a-z]+))} $body] {
      if {$pin_name ne ""} {
        set pin $pin_name
      } elseif {$pin ne ""} {
        if {$direction eq "input"} {
          incr inputs
        }
        set pin ""
      }
    }
    set state [regexp {\m(ff|latch|statetable)\s*\(|clock_gating_integrated_cell} $body]
    dict set cells $name [list $inputs $state]
  }
  return $cells
}

# Physical cells by LEF class
proc read_lef {path} {
  set text [read_text $path]
  set cells {}
  foreach {match name class} [regexp -all -inline {\nMACRO\s+(\S+)\s+CLASS\s+([A-Z ]+?)\s*;} $text] {
    dict set cells $name $class
  }
  return $cells
}

# Series stack of a chain such as A2O1A1I, read left to right. AND adds heights in the pull-down and
# OR in the pull-up, and a parallel pair takes the larger.
proc chain_stack {chain} {
  set down 0
  set up 0
  foreach {match operator count} [regexp -all -inline {([AO])([0-9])} $chain] {
    if {$down == 0} {
      if {$operator eq "A"} {
        set down $count
        set up 1
      } else {
        set down 1
        set up $count
      }
    } elseif {$operator eq "A"} {
      set down [expr {$down + $count}]
      set up [expr {max($up, 1)}]
    } else {
      set down [expr {max($down, 1)}]
      set up [expr {$up + $count}]
    }
  }
  return [expr {max($down, $up)}]
}

# Keep or drop one logic cell, with the reason
# In the AND-OR family each name digit is a group, so the stack is the larger of the largest digit and
# the digit count. AOI21 and AOI22 stay, and AOI211, AOI31, AOI222 and any name with a 3 or three
# digits go.
proc classify {name inputs state} {
  if {![regexp {^([A-Z0-9]+)x([0-9]+(?:p[0-9]+)?|p[0-9]+)([A-Za-z]*)_ASAP7_75t_(R|L|SL)$} $name -> base drive suffix vt]} {
    return [list error "no drive strength in the name"]
  }
  scan "0[string map {p .} $drive]" %f drive

  set sequential [regexp {^(DFFHQN|DFFHQ|DFFLQN|DFFLQ|DFFASRHQN|SDFH|SDFL|DHL|DLL|ICG)$} $base]
  if {$sequential != $state} {
    return [list error "name and Liberty function disagree on state"]
  }

  set expected -1
  set stack 0
  set family ""
  if {$sequential} {
    set family sequential
  } elseif {[regexp {^(INV|BUF|CKINVDC|HB[0-9])$} $base]} {
    set family buffer
    set expected 1
  } elseif {[regexp {^(NAND|NOR|AND|OR)([2-9])$} $base -> gate count]} {
    set family simple
    set expected $count
  } elseif {[regexp {^(XOR|XNOR)2$} $base]} {
    set family simple
    set expected 2
  } elseif {[regexp {^(TIEHI|TIELO)$} $base]} {
    set family tie
    set expected 0
  } elseif {[regexp {^(FA|MAJ|MAJI)$} $base]} {
    set family adder
    set expected 3
  } elseif {$base eq "HA"} {
    set family simple
    set expected 2
  } elseif {[regexp {^(AOI|OAI|AO|OA)([1-9]+)$} $base -> kind digits]} {
    set family and_or
    set groups [split $digits ""]
    set expected [tcl::mathop::+ {*}$groups]
    set stack [expr {max([tcl::mathfunc::max {*}$groups], [llength $groups])}]
  } elseif {[regexp {^((?:[AO][1-9])+)I$} $base -> chain]} {
    set family and_or
    set expected [tcl::mathop::+ {*}[regexp -all -inline {[1-9]} $chain]]
    set stack [chain_stack $chain]
  } else {
    return [list error "unknown cell family $base"]
  }
  if {$expected >= 0 && $expected != $inputs} {
    return [list error "$inputs inputs in Liberty, $expected in the name"]
  }

  if {$family eq "adder"} {
    return [list 0 "full adder or majority"]
  }
  if {$drive < 1.0} {
    return [list 0 "drive below x1"]
  }
  if {$family eq "and_or" && $stack >= 3} {
    return [list 0 "AND-OR stack $stack high"]
  }
  return [list 1 ""]
}

set lib_dir [file join $platform_dir lib NLDM]
set lef_dir [file join $platform_dir lef]
set approved {}
set dont_use {}
set removed {}

foreach vt $vt_list {
  if {![dict exists $vt_suffix $vt]} {
    fail "unknown threshold voltage $vt"
  }
  set tag [dict get $vt_suffix $vt]

  # LIBERTY
  set logic {}
  foreach family $families {
    set paths [glob -nocomplain -directory $lib_dir asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
    if {[llength $paths] == 0} {
      fail "no $family library for $vt in $lib_dir"
    }
    foreach path $paths {
      set logic [dict merge $logic [read_liberty $path]]
    }
  }

  # LEF
  set lef_paths [glob -nocomplain -directory $lef_dir asap7sc7p5t_28_${tag}_1x_*.lef]
  if {[llength $lef_paths] != 1} {
    fail "expected one cell LEF for $vt in $lef_dir, found [llength $lef_paths]"
  }
  set layout [read_lef [lindex $lef_paths 0]]

  dict for {name info} $logic {
    if {![string match *_ASAP7_75t_$tag $name]} {
      fail "cell $name is not of flavour $vt"
    }
    lassign [classify $name {*}$info] keep reason
    if {$keep eq "error"} {
      fail "cannot classify $name: $reason"
    }
    if {![dict exists $layout $name]} {
      fail "cell $name has no layout in [lindex $lef_paths 0]"
    }
    if {$keep} {
      lappend approved $name
    } else {
      lappend dont_use $name
      lappend removed "$name $reason"
    }
  }

  # Fill, tap and decap cells have no Liberty view and no drive, and stay
  dict for {name class} $layout {
    if {[dict exists $logic $name]} {
      continue
    }
    if {$class in {{CORE SPACER} {CORE WELLTAP}} && [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
      lappend approved $name
    } else {
      fail "cannot classify $name: class $class without Liberty"
    }
  }

  if {[llength [lsearch -all -glob $approved *_ASAP7_75t_$tag]] == 0} {
    fail "no cell approved for $vt"
  }

  foreach bar $flow_bars {
    set name ${bar}_ASAP7_75t_$tag
    if {$name ni $approved && $name ni $dont_use} {
      fail "flow bar $name not in the library"
    }
    lappend dont_use $name
  }
}

if {[llength $dont_use] == 0} {
  fail "no cell removed"
}

file mkdir $out_dir
foreach {file_name lines} [list approved.txt [lsort $approved] dont_use.txt [lsort -unique $dont_use] removed.txt [lsort $removed]] {
  set channel [open [file join $out_dir $file_name] w]
  puts $channel [join $lines \n]
  close $channel
}
puts "cell_list: [llength $approved] approved, [llength [lsort -unique $dont_use]] not to use ($vt_list)"
