read_db $::env(IMAGE_DB)

# Clock buffer nets over the floorplan
# The nets below the clock gates are left out, since each reaches only its own register group.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

set block [ord::get_db_block]
set shown 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      gui::highlight_net [$net getName] 0
      incr shown
    }
  }
}
puts "clock image: $shown clock nets"
if {$shown == 0} {
  puts stderr "ERROR: clock image: no clock net in $::env(IMAGE_DB)"
  exit 1
}

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
gui::save_image $::env(IMAGE_PNG) 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}] 900
exit
