proc fail {message} {
  puts stderr "scan_shift: FAIL $message"
  exit 1
}

proc read_lines {path} {
  set channel [open $path r]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# INPUTS
foreach variable {SCAN_DB SCAN_CHAINS SCAN_GATE_MODEL} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    fail "$variable is not set or names no file"
  }
}
if {![info exists ::env(SCAN_OUT)]} {
  fail "SCAN_OUT is not set"
}
set out_dir $::env(SCAN_OUT)
file mkdir $out_dir
set chain_count 16

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# CHAIN LIST
# Every scan flop of the block is listed once, and every listed name is a scan flop
set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set lengths [lrepeat $chain_count 0]
set number 0
foreach line [read_lines $::env(SCAN_CHAINS)] {
  incr number
  if {![regexp {^([0-9]+) (\S+)$} $line -> chain name]} {
    fail "line $number of the chain list is not 'CHAIN INSTANCE': $line"
  }
  if {$chain < 0 || $chain >= $chain_count} {
    fail "line $number names chain $chain"
  }
  if {![dict exists $scan_flops $name]} {
    fail "line $number names $name, which is no scan flop of the database"
  }
  if {[dict get $scan_flops $name] != 0} {
    fail "$name is listed twice"
  }
  dict set scan_flops $name 1
  lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
}
dict for {name listed} $scan_flops {
  if {!$listed} {
    fail "scan flop $name is on no listed chain"
  }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {[lindex $lengths $chain] == 0} {
    fail "chain $chain is empty"
  }
  puts "scan_shift: chain $chain lists [lindex $lengths $chain] flops"
}
write_text $out_dir/chain_lengths.hex "[join [lmap length $lengths {format %04x $length}] \n]\n"

# NETLIST
write_verilog $out_dir/netlist.v

# CELLS WITHOUT A LIBERTY FUNCTION
# Clock gates take the project's model under each master's name, and cells with no signal pin
# (taps, fill, decap) become empty modules
set gate_model [join [read_lines $::env(SCAN_GATE_MODEL)] \n]
if {![regexp {module\s+(\w+)} $gate_model -> gate_name]} {
  fail "no module in $::env(SCAN_GATE_MODEL)"
}
set models ""
set masters [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]]
foreach name $masters {
  set master [[ord::get_db] findMaster $name]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {[string match ICG* $name]} {
    append models [regsub "module\\s+$gate_name\\M" $gate_model "module $name"] \n\n
  } elseif {$signals == 0} {
    append models "module $name;\nendmodule\n\n"
  }
}
write_text $out_dir/cell_extras.v $models
puts "scan_shift: netlist of [llength [$block getInsts]] instances and [dict size $scan_flops] scan flops written"
