source [file join [file dirname [info script]] .. flow common.tcl]

set failures 0

proc result {name passed detail} {
  global failures
  puts "check_views: [expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
  if {!$passed} {
    incr failures
  }
}

proc finish {} {
  global failures
  if {$failures > 0} {
    puts "check_views: $failures failed"
    exit 1
  }
  puts "check_views: all passed"
  exit 0
}

proc need_file {path} {
  if {![file exists $path]} {
    result inputs 0 "no $path"
    finish
  }
}

# Keys missing from the second
proc only_in {first second} {
  set keys {}
  foreach key [dict keys $first] {
    if {![dict exists $second $key]} {
      lappend keys $key
    }
  }
  return $keys
}

# A few examples in parentheses
proc examples {items} {
  if {[llength $items] == 0} {
    return ""
  }
  set shown [lrange $items 0 4]
  if {[llength $items] > 5} {
    lappend shown "and [expr {[llength $items] - 5}] more"
  }
  return " ([join $shown {, }])"
}

# INPUTS
# VIEWS_ROLE is abstract (the LEF against the GDS and the database), netlist or model (one corner's
# port timing from the netlist with its SPEF, or from its Liberty).
foreach variable {VIEWS_ROLE VIEWS_DIR VIEWS_DESIGN VIEWS_OUT} {
  if {![info exists ::env($variable)]} {
    result inputs 0 "$variable is not set"
    finish
  }
}
set role $::env(VIEWS_ROLE)
set views_dir $::env(VIEWS_DIR)
set design $::env(VIEWS_DESIGN)
set out_dir $::env(VIEWS_OUT)
set lef $views_dir/$design.lef

# LIMITS
# Largest difference between the Liberty view and the netlist on any port, in ps. One clock-to-output
# table serves a view's early and late arrival alike, so the early one gets more room.
set tolerance {input_setup 15 input_hold 15 output_setup 15 output_hold 30}

# BOUNDARY
# Both sides are timed alike, with clocks and port delays of zero at the pins, the port budgets'
# driver and load, and no derate or uncertainty, which a Liberty view leaves to the top.
set port_driver BUFx2_ASAP7_75t_R
set port_load 5
set clock_periods {clk 943 axil_clk 1886}
set axil_ports {s_axil_* scan_in[15] scan_out[15] axil_rst_n}
set held_ports {scan_en}
set reset_ports {rst_n axil_rst_n}

proc boundary_constraints {} {
  global port_driver port_load clock_periods axil_ports held_ports reset_ports
  dict for {clock period} $clock_periods {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports $held_ports]
  set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
  set_load $port_load [all_outputs]
  set axil_names [lmap port [get_ports $axil_ports] {get_full_name $port}]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $clock_periods $name]} {
      continue
    }
    set clock [expr {$name in $axil_names ? "axil_clk" : "clk"}]
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
    }
  }
  # The resets land on synchronizers, so they have no hold check
  set_false_path -hold -from [get_ports $reset_ports]
}

proc read_physical {} {
  global platform_dir flow_vt sram_masters
  set vt_tags [dict create RVT R LVT L SLVT SL]
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $flow_vt {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
  }
  foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}

# Worst setup and hold slack of each port (ps), none where no path is timed and held where case
# analysis holds the port. The timer gives a port that reaches nothing a slack of zero.
proc port_slacks {} {
  global held_ports clock_periods
  set block [ord::get_db_block]
  set slacks [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $clock_periods $name]} {
      continue
    }
    set direction [get_property $port direction]
    if {$name in $held_ports} {
      dict set slacks $name [list $direction held held]
      continue
    }
    set net [[$block findBTerm $name] getNet]
    set connected [expr {$net ne "NULL" && [llength [$net getITerms]] > 0}]
    set values {}
    foreach property {slack_max slack_min} {
      set slack [get_property $port $property]
      if {!$connected || ![string is double -strict $slack] || abs($slack) > 1e20} {
        lappend values none
      } else {
        lappend values [format %.2f $slack]
      }
    }
    dict set slacks $name [list $direction {*}$values]
  }
  return $slacks
}

# ABSTRACT
if {$role eq "abstract"} {
  foreach variable {VIEWS_DB VIEWS_GDS_TABLE} {
    if {![info exists ::env($variable)]} {
      result inputs 0 "$variable is not set"
      finish
    }
    need_file $::env($variable)
  }
  need_file $lef
  read_db $::env(VIEWS_DB)
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  read_lef $lef
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    result lef_macro 0 "$lef has no macro $design"
    finish
  }

  # SIZE
  set die [$block getDieArea]
  set width [$master getWidth]
  set height [$master getHeight]
  result lef_size [expr {$width == [$die dx] && $height == [$die dy] && [$die xMin] == 0 && [$die yMin] == 0}] \
    [format "LEF %.3f by %.3f um, database die %.3f by %.3f um from (%.3f, %.3f)" [expr {double($width) / $units}] \
      [expr {double($height) / $units}] [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}] \
      [expr {double([$die xMin]) / $units}] [expr {double([$die yMin]) / $units}]]

  # PINS AGAINST THE DATABASE
  # Pin table by name, from the abstract's pins or the database's ports
  proc pin_table {terms pins_of boxes_of} {
    set table [dict create]
    foreach term $terms {
      set shapes {}
      foreach pin [$term $pins_of] {
        foreach box [$pin $boxes_of] {
          lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      dict set table [$term getName] [list [$term getIoType] [$term getSigType] [lsort $shapes]]
    }
    return $table
  }
  set lef_pins [pin_table [$master getMTerms] getMPins getGeometry]
  set db_pins [pin_table [$block getBTerms] getBPins getBoxes]
  set missing [only_in $db_pins $lef_pins]
  set extra [only_in $lef_pins $db_pins]
  result lef_pin_names [expr {[llength $missing] == 0 && [llength $extra] == 0}] \
    "[dict size $lef_pins] LEF pins, [dict size $db_pins] database ports; [llength $missing] missing from the LEF[examples $missing], [llength $extra] not in the database[examples $extra]"
  set kind_differs {}
  set shape_differs {}
  dict for {name pin} $lef_pins {
    if {![dict exists $db_pins $name]} {
      continue
    }
    lassign $pin lef_direction lef_use lef_shapes
    lassign [dict get $db_pins $name] db_direction db_use db_shapes
    if {$lef_direction ne $db_direction || $lef_use ne $db_use} {
      lappend kind_differs "$name ($lef_direction $lef_use against $db_direction $db_use)"
    }
    if {$lef_shapes ne $db_shapes || [llength $lef_shapes] == 0} {
      lappend shape_differs "$name ([llength $lef_shapes] LEF shapes, [llength $db_shapes] in the database)"
    }
  }
  result lef_pin_kinds [expr {[llength $kind_differs] == 0}] "[llength $kind_differs] pins differ in direction or use[examples $kind_differs]"
  result lef_pin_shapes [expr {[llength $shape_differs] == 0}] "[llength $shape_differs] pins differ in layer or shape[examples $shape_differs]"

  # GDS
  # Coordinates are read in microns and compared in database units
  set gds_top ""
  set gds_box {}
  set gds_drawn [dict create]
  set gds_pins {}
  set gds_labels {}
  set unmapped 0
  set ended 0
  set unparsed {}
  set number {(-?[0-9]+\.[0-9]+)}
  foreach line [read_lines $::env(VIEWS_GDS_TABLE)] {
    set coordinates {}
    if {[regexp "^top (\\S+)$" $line -> gds_top]} {
    } elseif {[regexp "^bbox $number $number $number $number$" $line -> x0 y0 x1 y1]} {
      set gds_box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]
    } elseif {[regexp "^drawn (\\S+) $number $number $number $number$" $line -> layer x0 y0 x1 y1]} {
      dict set gds_drawn $layer [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]
    } elseif {[regexp "^pin (\\S+) $number $number $number $number$" $line -> layer x0 y0 x1 y1]} {
      lappend gds_pins [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]]
    } elseif {[regexp "^label (\\S+) (\\S+) $number $number$" $line -> layer text x y]} {
      lappend gds_labels [list $layer $text [expr {round($x * $units)}] [expr {round($y * $units)}]]
    } elseif {[regexp "^unmapped \[0-9\]+/\[0-9\]+ $number $number $number $number$" $line]} {
      incr unmapped
    } elseif {$line eq "end"} {
      set ended 1
    } else {
      lappend unparsed $line
    }
  }
  result gds_table [expr {$ended && [llength $unparsed] == 0 && $gds_top ne ""}] \
    "[expr {$ended ? "complete" : "cut short"}], top cell '$gds_top', [llength $unparsed] lines not understood[examples $unparsed], $unmapped base layers outside the layer map"
  result gds_top [expr {$gds_top eq $design}] "top cell '$gds_top', design $design"
  result gds_size [expr {$gds_box eq [list 0 0 $width $height]}] \
    "GDS extent [lmap value $gds_box {expr {double($value) / $units}}] um, LEF size [expr {double($width) / $units}] by [expr {double($height) / $units}] um"

  # GDS and LEF pin shapes match
  set lef_shapes {}
  dict for {name pin} $lef_pins {
    lappend lef_shapes {*}[lindex $pin 2]
  }
  set lef_only {}
  set gds_only {}
  set gds_sorted [lsort $gds_pins]
  set lef_sorted [lsort $lef_shapes]
  foreach shape $lef_sorted {
    set index [lsearch -exact -sorted $gds_sorted $shape]
    if {$index < 0} {
      lappend lef_only $shape
    } else {
      set gds_sorted [lreplace $gds_sorted $index $index]
    }
  }
  set gds_only $gds_sorted
  result gds_pin_shapes [expr {[llength $lef_only] == 0 && [llength $gds_only] == 0 && [llength $gds_pins] > 0}] \
    "[llength $gds_pins] GDS pin shapes, [llength $lef_shapes] LEF pin shapes; [llength $lef_only] only in the LEF[examples $lef_only], [llength $gds_only] only in the GDS[examples $gds_only]"

  # Labels on their own pins
  set misplaced {}
  set labelled [dict create]
  foreach label $gds_labels {
    lassign $label layer text x y
    set found 0
    if {[dict exists $lef_pins $text]} {
      foreach shape [lindex [dict get $lef_pins $text] 2] {
        lassign $shape shape_layer x0 y0 x1 y1
        if {$shape_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set found 1
          break
        }
      }
    }
    if {$found} {
      dict set labelled $text 1
    } else {
      lappend misplaced "$text on $layer"
    }
  }
  set unlabelled [only_in $lef_pins $labelled]
  result gds_labels [expr {[llength $misplaced] == 0 && [llength $unlabelled] == 0}] \
    "[llength $gds_labels] labels; [llength $misplaced] on no shape of their LEF pin[examples $misplaced], [llength $unlabelled] LEF pins without a label[examples $unlabelled]"

  # OBSTRUCTIONS
  # The metal of every routing layer in the GDS lies inside one LEF obstruction of that layer, so
  # the top cannot route into the block
  set obstructions [dict create]
  foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set uncovered {}
  set routing_layers 0
  dict for {layer extent} $gds_drawn {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL" || [$tech_layer getType] ne "ROUTING"} {
      continue
    }
    incr routing_layers
    lassign $extent x0 y0 x1 y1
    set covered 0
    if {[dict exists $obstructions $layer]} {
      foreach box [dict get $obstructions $layer] {
        lassign $box ox0 oy0 ox1 oy1
        if {$ox0 <= $x0 && $oy0 <= $y0 && $ox1 >= $x1 && $oy1 >= $y1} {
          set covered 1
          break
        }
      }
    }
    if {!$covered} {
      lappend uncovered $layer
    }
  }
  result lef_obstructions [expr {[llength $uncovered] == 0 && $routing_layers > 0}] \
    "$routing_layers routing layers drawn in the GDS, [llength $uncovered] not inside a LEF obstruction[examples $uncovered]"
  finish
}

# PORT TIMING OF ONE CORNER
if {$role ni {netlist model}} {
  result inputs 0 "VIEWS_ROLE must be abstract, netlist or model, not $role"
  finish
}
if {![info exists ::env(VIEW_CORNER)] || $::env(VIEW_CORNER) ni {SS TT FF}} {
  result inputs 0 "VIEW_CORNER must be SS, TT or FF"
  finish
}
set corner $::env(VIEW_CORNER)
set sta_corner [string tolower $corner]
set netlist_table $out_dir/netlist_$corner.txt

if {$role eq "netlist"} {
  set netlist $views_dir/$design.v
  set spef $views_dir/${design}_$corner.spef
  need_file $netlist
  need_file $spef
  read_physical
  read_corner_libraries [list $sta_corner $corner]
  read_verilog $netlist
  link_design $design
  read_spef -corner $sta_corner $spef
  boundary_constraints
  set slacks [port_slacks]
  set channel [open $netlist_table w]
  dict for {name values} $slacks {
    puts $channel "$name $values"
  }
  close $channel
  puts "check_views: $corner netlist: [dict size $slacks] ports timed into [file tail $netlist_table]"

  # What the block's derates take from each port's slack, which a view leaves out
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -net_delay 1.05
  set sram_cells [get_lib_cells [lmap master $sram_masters {string cat */ $master}]]
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
  set derated [port_slacks]
  foreach {direction index kind} {input 1 setup input 2 hold output 1 setup output 2 hold} {
    set losses {}
    dict for {name values} $slacks {
      set plain [lindex $values $index]
      set less [lindex [dict get $derated $name] $index]
      if {[lindex $values 0] eq $direction && [string is double -strict $plain] && [string is double -strict $less]} {
        lappend losses [expr {$plain - $less}]
      }
    }
    if {[llength $losses] > 0} {
      set losses [lsort -real $losses]
      puts [format "check_views: note %s %s_%s: the block's derates take %.1f to %.1f ps (median %.1f) from %d ports" \
        $corner $direction $kind [lindex $losses 0] [lindex $losses end] [lindex $losses [expr {[llength $losses] / 2}]] [llength $losses]]
    }
  }
  exit 0
}

# LIBERTY VIEW
set liberty $views_dir/${design}_$corner.lib
need_file $lef
need_file $liberty
need_file $netlist_table
read_physical
read_lef $lef
read_corner_libraries [list $sta_corner $corner]
read_liberty -corner $sta_corner $liberty
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  result lef_macro 0 "$lef has no macro $design"
  finish
}

# Top wrapper with same-named ports
set buses [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(.*)\[([0-9]+)\]$} [$mterm getName] -> base index]} {
    set high [expr {[dict exists $buses $base] ? max($index, [lindex [dict get $buses $base] 1]) : $index}]
    dict set buses $base [list $direction $high]
  } else {
    dict set buses [$mterm getName] [list $direction -1]
  }
}
set wrapper $out_dir/views_top_$corner.v
set channel [open $wrapper w]
puts $channel "module views_top ([join [dict keys $buses] {, }]);"
dict for {name bus} $buses {
  lassign $bus direction high
  puts $channel "  $direction [expr {$high >= 0 ? "\[$high:0\] " : ""}]$name;"
}
puts $channel "  $design block ([join [lmap name [dict keys $buses] {string cat . $name ( $name )}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design views_top
boundary_constraints
set model [port_slacks]

# COMPARISON
set netlist [dict create]
set unparsed {}
foreach line [read_lines $netlist_table] {
  if {[regexp {^(\S+) (input|output) (-?[0-9.]+|none|held) (-?[0-9.]+|none|held)$} $line -> name direction setup hold]} {
    dict set netlist $name [list $direction $setup $hold]
  } else {
    lappend unparsed $line
  }
}
result $corner/netlist_table [expr {[llength $unparsed] == 0 && [dict size $netlist] > 0}] \
  "[dict size $netlist] ports, [llength $unparsed] lines not understood[examples $unparsed]"

set missing [only_in $netlist $model]
set extra [only_in $model $netlist]
set turned {}
dict for {name values} $model {
  if {[dict exists $netlist $name] && [lindex $values 0] ne [lindex [dict get $netlist $name] 0]} {
    lappend turned $name
  }
}
result $corner/ports [expr {[llength $missing] == 0 && [llength $extra] == 0 && [llength $turned] == 0}] \
  "[dict size $model] ports in the view; [llength $missing] only in the netlist[examples $missing], [llength $extra] only in the view[examples $extra], [llength $turned] of another direction[examples $turned]"

foreach {direction index kind} {input 1 setup input 2 hold output 1 setup output 2 hold} {
  set item ${direction}_$kind
  set limit [dict get $tolerance $item]
  set compared 0
  set untimed {}
  set one_sided {}
  set over {}
  set worst 0.0
  set worst_port ""
  dict for {name values} $netlist {
    if {[lindex $values 0] ne $direction || ![dict exists $model $name]} {
      continue
    }
    set expected [lindex $values $index]
    set actual [lindex [dict get $model $name] $index]
    if {![string is double -strict $expected] || ![string is double -strict $actual]} {
      if {$expected eq $actual} {
        lappend untimed $name
      } else {
        lappend one_sided "$name ($expected in the netlist, $actual in the view)"
      }
      continue
    }
    incr compared
    set difference [expr {$actual - $expected}]
    if {abs($difference) > abs($worst) || $worst_port eq ""} {
      set worst $difference
      set worst_port $name
    }
    if {abs($difference) > $limit} {
      lappend over [format "%s %+.1f ps" $name $difference]
    }
  }
  result $corner/$item [expr {$compared > 0 && [llength $one_sided] == 0 && [llength $over] == 0}] \
    [format "%d ports, view minus netlist at most %+.1f ps at %s (limit %d); %d over the limit%s, %d timed on one side only%s, %d untimed on both%s" \
      $compared $worst $worst_port $limit [llength $over] [examples $over] [llength $one_sided] [examples $one_sided] \
      [llength $untimed] [examples $untimed]]
}
finish
