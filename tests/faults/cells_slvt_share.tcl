read_db $::env(FAULT_DB)
read_lef [lindex [glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_*.lef] 0]
set block [ord::get_db_block]

# Swap every third logic cell to its SLVT twin, a third of the instances against a limit of a quarter.
set index 0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr index
  if {$index % 3 != 0} {
    continue
  }
  set twin [[ord::get_db] findMaster [regsub {_(R|L)$} [$master getName] _SL]]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "fault: $swapped of $index logic cells swapped to SLVT"
write_db $::env(FAULT_OUT)
