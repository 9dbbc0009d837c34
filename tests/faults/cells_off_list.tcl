read_db $::env(FAULT_DB)

# Swap one INVx1 to INVxp67, which the approved list removes for its drive below x1.
set weak [[ord::get_db] findMaster INVxp67_ASAP7_75t_R]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "INVx1_ASAP7_75t_R"} {
    $inst swapMaster $weak
    puts "fault: [$inst getName] is now [[$inst getMaster] getName]"
    break
  }
}
write_db $::env(FAULT_OUT)
