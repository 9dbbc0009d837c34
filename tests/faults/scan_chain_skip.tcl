read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set channel [open $::env(FAULT_CHAINS) r]
set names {}
foreach line [split [read $channel] \n] {
  if {[regexp {^7 (\S+)$} $line -> name]} {
    lappend names $name
  }
}
close $channel

# Chain 7 skips one flop when the scan input of its 101st flop moves to the output of its 99th.
set earlier [$block findInst [lindex $names 98]]
set later [$block findInst [lindex $names 100]]
set scan_input [$later findITerm SI]
$scan_input disconnect
$scan_input connect [[$earlier findITerm QN] getNet]
puts "fault: [$later getName] takes its scan input from [$earlier getName]"
write_db $::env(FAULT_OUT)
