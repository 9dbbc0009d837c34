set failures 0

proc result {name passed detail} {
  global failures
  if {$passed} {
    puts "check_floorplan: PASS $name: $detail"
  } else {
    puts "check_floorplan: FAIL $name: $detail"
    incr failures
  }
}

proc finish {} {
  global failures
  if {$failures > 0} {
    puts "check_floorplan: $failures failed"
    exit 1
  }
  puts "check_floorplan: all passed"
  exit 0
}

# INPUTS
foreach variable {CHECK_PLACED CHECK_START CHECK_SETTINGS} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    result inputs 0 "$variable is not set or names no file"
    finish
  }
}

# TARGETS OF THE SPECIFICATION
set target_utilization 56.0
set frozen_core {208.224 291.600}
set target_aspect 1.4
set minimum_halo 2.0
set minimum_channel 10.0
set target_chains 16
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set pin_layers {M2 M3 M4 M5 M6 M7}
set supply_layers {M8 M9}

proc required_side {port} {
  if {[string match s_axis* $port]} {
    return west
  }
  if {[string match m_axis* $port]} {
    return east
  }
  return south
}

# SETTINGS
# The settings file runs in a procedure of its own, so its names stay apart from this script's
proc read_settings {settings_file} {
  source $settings_file
  set values [dict create]
  foreach name [info locals] {
    if {$name ni {settings_file values}} {
      dict set values $name [set $name]
    }
  }
  return $values
}
set settings [read_settings $::env(CHECK_SETTINGS)]

proc setting {name} {
  global settings
  return [dict get $settings $name]
}
result settings_utilization [expr {abs([setting target_utilization] * 100 - $target_utilization) < 1e-6}] \
  [format "target %.1f%%" [expr {[setting target_utilization] * 100}]]
result settings_aspect [expr {abs([setting aspect_ratio] - $target_aspect) < 1e-6}] "aspect [setting aspect_ratio]"
result settings_outline [expr {[setting core_size] eq $frozen_core}] "core [join [setting core_size] { x }] um"
result settings_halo [expr {[setting macro_halo] >= $minimum_halo}] "halo [setting macro_halo] um"
result settings_layers [expr {[setting max_signal_layer] eq "M7" && [lsort [setting supply_only_layers]] eq $supply_layers}] \
  "signals up to [setting max_signal_layer], supply only on [setting supply_only_layers]"
result settings_chains [expr {[setting scan_chains] == $target_chains}] "[setting scan_chains] chains"

# DATABASES
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(CHECK_START)
set start [[$start_db getChip] getBlock]
read_db $::env(CHECK_PLACED)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc physical_only {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

# Settings on existing ports
set wrong {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set side ""
  foreach {candidate patterns} [setting pin_sides] {
    foreach pattern $patterns {
      if {$side eq "" && [string match $pattern $port]} {
        set side $candidate
      }
    }
  }
  if {$side ne [required_side $port]} {
    lappend wrong "$port on '$side'"
  }
}
result settings_pin_sides [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? "[llength $wrong] ports on the wrong side: [lrange $wrong 0 4]" : "pipes west, egress east, control, clocks, resets and scan south"}]

# STARTING UTILIZATION
set cell_area 0.0
foreach inst [$start getInsts] {
  set master [$inst getMaster]
  if {[physical_only $master]} {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set start_core [$start getCoreArea]
# The outline was sized at 56% and then frozen, so an RTL change moves the utilization and not the
# core. The figure is reported against the 56% that sized the outline.
set utilization [expr {100.0 * $cell_area / ([microns [$start_core dx]] * [microns [$start_core dy]])}]
result utilization [expr {$utilization > 0.0 && $utilization < 100.0}] \
  [format "%.2f%% of the core after scan replacement, before placement (outline sized at %.0f%%)" $utilization $target_utilization]

# OUTLINE
set width [microns [$core dx]]
set height [microns [$core dy]]
lassign $frozen_core frozen_width frozen_height
result outline [expr {abs($width - $frozen_width) < 0.001 && abs($height - $frozen_height) < 0.001 && abs($height / $width - $target_aspect) < 0.01}] \
  [format "core %.3f x %.3f um, %.3f:1 with the long edges west and east" $width $height [expr {$height / $width}]]

# MACROS AND KEEP-OUTS
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}]
set halo [expr {round([setting macro_halo] * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend intruders "[$inst getName] at [$macro getName]"
    }
  }
}
result keepouts [expr {[llength $macros] == 14 && [llength $intruders] == 0}] \
  "[llength $macros] macros, [llength $intruders] cells inside a [setting macro_halo] um halo [lrange $intruders 0 2]"

# A macro's pins are on its left edge in R0 and on its right edge in MY. The strip in front of
# them must lie in the core and hold no macro, so the pins open onto a channel.
proc pin_edge {macro} {
  set box [$macro getBBox]
  switch [$macro getOrient] {
    R0 {
      return [list west [$box xMin]]
    }
    MY {
      return [list east [$box xMax]]
    }
  }
  return [list none 0]
}

set facing {}
set blocked {}
set channel_depth [expr {round($minimum_channel * $dbu)}]
foreach macro $macros {
  lassign [pin_edge $macro] side x
  set box [$macro getBBox]
  if {$side eq "none"} {
    lappend blocked "[$macro getName] in [$macro getOrient]"
    continue
  }
  set x1 [expr {$side eq "west" ? $x - $channel_depth : $x}]
  set x2 [expr {$side eq "west" ? $x : $x + $channel_depth}]
  if {$x1 < [$core xMin] || $x2 > [$core xMax]} {
    lappend blocked "[$macro getName] faces the core edge"
    continue
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$other_box xMax] > $x1 && [$other_box xMin] < $x2 &&
        [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
      lappend blocked "[$macro getName] faces [$other getName]"
    }
  }
}
result macro_orientation [expr {[llength $blocked] == 0}] \
  [expr {[llength $blocked] ? [lrange $blocked 0 3] : "every macro's pins open onto a channel of at least $minimum_channel um"}]

# Each pipe's FIFO pair and each hold-buffer pair face one channel between them
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}
set pairs {}
for {set pipe 0} {$pipe < 4} {incr pipe} {
  lappend pairs "pipe $pipe" [lsearch -all -inline -glob [lmap macro $macros {expr {[string match "g_ingress\\\[$pipe\\\]*" [plain_name $macro]] ? $macro : ""}}] ?*]
}
set banks [lsearch -all -inline -glob [lmap macro $macros {expr {[[$macro getMaster] getName] eq "fakeram_256x128" ? $macro : ""}}] ?*]
set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $banks]
lappend pairs "hold south" [lrange $banks 0 1] "hold north" [lrange $banks 2 3]
set unpaired {}
foreach {label pair} $pairs {
  if {[llength $pair] != 2} {
    lappend unpaired "$label has [llength $pair] macros"
    continue
  }
  set pair [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $pair]
  lassign [pin_edge [lindex $pair 0]] west_side
  lassign [pin_edge [lindex $pair 1]] east_side
  if {$west_side ne "east" || $east_side ne "west"} {
    lappend unpaired "$label does not face its channel"
  }
}
result macro_pairs [expr {[llength $unpaired] == 0}] \
  [expr {[llength $unpaired] ? $unpaired : "four FIFO pairs and two hold-buffer pairs face their channels"}]

# PINS
set misplaced {}
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set quarter [expr {($core_top - $core_bottom) / 4}]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend misplaced "$port has [llength $pins] pins"
    continue
  }
  set boxes [[lindex $pins 0] getBoxes]
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set direction [[$box getTechLayer] getDirection]
  set side [required_side $port]
  switch $side {
    west {
      set on_edge [expr {[$box xMin] == [$die xMin]}]
    }
    east {
      set on_edge [expr {[$box xMax] == [$die xMax]}]
    }
    south {
      set on_edge [expr {[$box yMin] == [$die yMin]}]
    }
  }
  set wanted [expr {$side eq "south" ? "VERTICAL" : "HORIZONTAL"}]
  if {!$on_edge || $layer ni $pin_layers || $direction ne $wanted} {
    lappend misplaced "$port on $layer"
    continue
  }
  if {[regexp {^s_axis([0-3])_} $port -> pipe]} {
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set quarter_top [expr {$core_top - $pipe * $quarter}]
    if {$y > $quarter_top || $y < $quarter_top - $quarter} {
      lappend misplaced "$port outside quarter $pipe"
    }
  }
}
result pin_sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] ports: [lrange $misplaced 0 4]" : "[llength [$block getBTerms]] ports on their edges and layers, pipe 0 in the north quarter"}]

# SCAN CHAINS
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL"} {
      return ""
    }
    set net [$iterm getNet]
  }
  return ""
}

# Scan ports reached by a net, through repair buffers
proc scan_loads {net} {
  set loads {}
  set ports {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend loads $inst
      } elseif {[regexp {^(BUF|INV)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [list $loads $ports]
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] [clock_port [[$inst findITerm CLK] getNet]]
  }
}
set on_chain [dict create]
set chain_errors {}
set lengths {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_errors "scan_in\[$chain\] missing"
    lappend lengths 0
    continue
  }
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set last ""
  while {1} {
    lassign [scan_loads $net] loads ports
    if {[llength $loads] == 1 && [llength $ports] == 0} {
      set flop [lindex $loads 0]
      if {[dict exists $on_chain [$flop getName]]} {
        lappend chain_errors "chain $chain meets [$flop getName] twice"
        break
      }
      dict set on_chain [$flop getName] $chain
      dict set clocks [dict get $flops [$flop getName]] 1
      incr length
      set last $flop
      set net [[$flop findITerm QN] getNet]
    } elseif {[llength $loads] == 0 && [llength $ports] == 1 && [lindex $ports 0] eq "scan_out\[$chain\]"} {
      break
    } else {
      lappend chain_errors "chain $chain forks or ends off scan_out\[$chain\] after $length flops"
      break
    }
  }
  lappend lengths $length
  set wanted_clock [expr {$chain == [setting axil_chain] ? "axil_clk" : "clk"}]
  if {[dict keys $clocks] ne $wanted_clock} {
    lappend chain_errors "chain $chain clocked by [dict keys $clocks]"
  }
  if {$last ne "" && [string match [setting synchronizer_first_stage] [$last getName]]} {
    lappend chain_errors "chain $chain ends on [$last getName]"
  }
}
set core_lengths [lreplace $lengths [setting axil_chain] [setting axil_chain]]
set axil_flops [llength [lsearch -all [dict values $flops] axil_clk]]
set clk_flops [llength [lsearch -all [dict values $flops] clk]]
if {[dict size $on_chain] != [dict size $flops]} {
  lappend chain_errors "[expr {[dict size $flops] - [dict size $on_chain]}] flops on no chain"
}
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  lappend chain_errors "clk chains unbalanced: $core_lengths"
}
if {[lindex $lengths [setting axil_chain]] != $axil_flops} {
  lappend chain_errors "chain [setting axil_chain] holds [lindex $lengths [setting axil_chain]] of $axil_flops axil_clk flops"
}
result scan_chains [expr {[llength $chain_errors] == 0}] \
  [expr {[llength $chain_errors] ? [lrange $chain_errors 0 4] : "16 chains, lengths $lengths ($clk_flops clk and $axil_flops axil_clk flops)"}]

# ROUTING LAYERS
set layer_errors {}
set layer_opcodes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
  $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "M9"} {
          lappend layer_errors "supply pin [$bterm getName] on $layer"
        }
      } elseif {$layer ni $pin_layers} {
        lappend layer_errors "[$bterm getName] on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {!$supply && $layer ni $signal_layers} {
        lappend layer_errors "special wire of [$net getName] on $layer"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && !$supply} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in $layer_opcodes} {
        set layer [[$decoder getLayer] getName]
        if {$layer ni $signal_layers} {
          lappend layer_errors "[$net getName] routed on $layer"
        }
      }
    }
  }
}
result routing_layers [expr {[llength $layer_errors] == 0}] \
  [expr {[llength $layer_errors] ? [lrange $layer_errors 0 4] : "signals on M1 to M7, M8 and M9 carry the supply only, supply pins on M9"}]

finish
