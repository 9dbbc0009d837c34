source [file join [file dirname [info script]] common.tcl]

read_libraries 1
read_verilog $build_dir/1_synth.v
link_design contrail_pss
apply_dont_use
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc snap {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# CORE SIZE
set scan_area [master_area [[ord::get_db] findMaster $scan_flop_master]]
set cell_area 0.0
set macro_area 0.0
set flops 0
set clock_gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } elseif {[string match DFFHQN* [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
    incr flops
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[string match ICG* [$master getName]]} {
      incr clock_gates
    }
  }
}

# Scan replacement also adds the scan_en buffer tree
set loads [expr {$flops + $clock_gates}]
set tree_buffers 0
while {$loads > $scan_enable_fanout} {
  set loads [expr {($loads + $scan_enable_fanout - 1) / $scan_enable_fanout}]
  incr tree_buffers $loads
}
set cell_area [expr {$cell_area + $tree_buffers * [master_area [[ord::get_db] findMaster $scan_enable_buffer]]}]
lassign $core_size core_width core_height
puts [format "floorplan: %d flops, cells %.1f um2 after scan replacement, macros %.1f um2" $flops $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um, utilization %.2f%%" $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set core_left $die_margin
set core_bottom $die_margin
set core_right [expr {$die_margin + $core_width}]
set core_top [expr {$die_margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_right + $die_margin}] [expr {$core_top + $die_margin}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
# Hierarchical names keep the netlist's escapes (g_ingress\[0\]), which the patterns leave out
proc find_macros {pattern {master_name *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ ""} [$inst getName]]
    if {[$master isBlock] && [string match $pattern $name] && [string match $master_name [$master getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Pins sit on the left edge in R0, so MY turns them to face east
proc place_sram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list [snap $x 0.432] [snap $y 2.16]] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# West column, FIFO pairs per pipe
for {set pipe 0} {$pipe < 4} {incr pipe} {
  set pair [find_macros "g_ingress\\\[$pipe\\\].*"]
  if {[llength $pair] != 2} {
    stage_error "pipe $pipe has [llength $pair] FIFO macros"
  }
  lassign [macro_size [lindex $pair 0]] fifo_width fifo_height
  set band_centre [expr {$core_top - ($pipe + 0.5) * $core_height / 4}]
  set y [expr {$band_centre - $fifo_height / 2}]
  set x [expr {$core_left + $west_gap}]
  place_sram [lindex $pair 0] $x $y MY
  place_sram [lindex $pair 1] [expr {$x + $fifo_width + $fifo_channel}] $y R0
}
set column_right [expr {$core_left + $west_gap + 2 * $fifo_width + $fifo_channel}]

# East, the template macro
set template [find_macros "u_marker.*"]
if {[llength $template] != 1} {
  stage_error "expected one template macro, found [llength $template]"
}
lassign [macro_size $template] template_width template_height
set template_x [expr {$core_right - $east_strip - $template_width}]
set template_y [expr {$core_top - $template_height}]
place_sram $template $template_x $template_y R0

# Centre, hold buffer and links
set banks [find_macros "u_hold.*" fakeram_256x128]
set link [find_macros "u_hold.*" fakeram7_256x32]
if {[llength $banks] != 4 || [llength $link] != 1} {
  stage_error "expected four hold banks and one link RAM"
}
lassign [macro_size [lindex $banks 0]] bank_width bank_height
lassign [macro_size $link] link_width link_height
set hold_left [expr {$column_right + $centre_gap}]
set hold_right [expr {$hold_left + 2 * $bank_width + $hold_channel}]
set hold_height [expr {2 * $bank_height + $hold_pair_gap}]
set hold_top_limit $core_top
if {$hold_right + 2 * $macro_halo > $template_x} {
  set hold_top_limit $template_y
}
set hold_bottom [expr {$core_bottom + ($hold_top_limit - $core_bottom - $hold_height) / 2}]
if {$hold_bottom < $core_bottom + $macro_halo || $hold_right > $core_right} {
  stage_error "the hold buffer does not fit in the centre of the core"
}
set north_bottom [expr {$hold_bottom + $bank_height + $hold_pair_gap}]
place_sram [lindex $banks 0] $hold_left $north_bottom MY
place_sram [lindex $banks 1] [expr {$hold_right - $bank_width}] $north_bottom R0
place_sram [lindex $banks 2] $hold_left $hold_bottom MY
place_sram [lindex $banks 3] [expr {$hold_right - $bank_width}] $hold_bottom R0
place_sram $link [expr {$hold_right - $link_width}] [expr {$hold_bottom + $bank_height + ($hold_pair_gap - $link_height) / 2}] R0

# KEEP-OUTS
# A strip narrower than narrow_gap between a macro and the core edge would fill with logic that
# crowds the pin escape, so it gets a soft blockage
set core [$block getCoreArea]
foreach inst [find_macros *] {
  set box [$inst getBBox]
  set strips [list \
    [list [expr {[$box xMin] - [$core xMin]}] [$core xMin] [$box yMin] [$box xMin] [$box yMax]] \
    [list [expr {[$core xMax] - [$box xMax]}] [$box xMax] [$box yMin] [$core xMax] [$box yMax]] \
    [list [expr {[$box yMin] - [$core yMin]}] [$box xMin] [$core yMin] [$box xMax] [$box yMin]] \
    [list [expr {[$core yMax] - [$box yMax]}] [$box xMin] [$box yMax] [$box xMax] [$core yMax]]]
  foreach strip $strips {
    lassign $strip gap x1 y1 x2 y2
    set gap [microns $gap]
    if {$gap > 0 && $gap < $narrow_gap} {
      set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
      $blockage setSoft
    }
  }
}

# SUPPLY
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# PINS
source [file join $flow_dir pins.tcl]
place_ports

check_stage none
save_stage 2_floorplan
