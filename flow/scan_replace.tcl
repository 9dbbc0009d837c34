source [file join [file dirname [info script]] common.tcl]

read_libraries 0
read_db $build_dir/3_pdn.odb
apply_dont_use
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN REPLACEMENT
# SDFH has QN only and the same polarity as DFFHQN, so D, CLK and QN move across unchanged. SI takes
# the flop's own QN until the chains are stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
      stage_error "[$inst getName] is a $master_name, which has no scan replacement"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    stage_error "no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
  }

  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_scan_out]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr replaced
}
puts "scan: $replaced flops replaced"

# SCAN ENABLE TREE
# scan_en gets a tree of buffers with at most scan_enable_fanout loads a net, grouped in name order so
# that each register bank shares a buffer placed beside it. As one net of 32,000 pins it stalled the
# resizer and the timing-driven placer, which rebuild its Steiner tree after each flop they touch.
set tree_master [$db findMaster $scan_enable_buffer]
set tree_fanout $scan_enable_fanout
set loads {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads [list [[$iterm getInst] getName] $iterm]
  }
}
set loads [lmap item [lsort -dictionary -index 0 $loads] {lindex $item 1}]
set buffers 0
while {[llength $loads] > $tree_fanout} {
  set next {}
  for {set first 0} {$first < [llength $loads]} {incr first $tree_fanout} {
    set buffer [odb::dbInst_create $block $tree_master scan_enable_buffer_$buffers]
    set net [odb::dbNet_create $block scan_enable_$buffers]
    [$buffer findITerm A] connect $scan_enable
    [$buffer findITerm Y] connect $net
    foreach iterm [lrange $loads $first [expr {$first + $tree_fanout - 1}]] {
      $iterm disconnect
      $iterm connect $net
    }
    lappend next [$buffer findITerm A]
    incr buffers
  }
  set loads $next
}
puts "scan: scan_en drives $buffers buffers"
global_connect

check_stage fixed
save_stage 4_scan
