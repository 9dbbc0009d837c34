# Ports by side
proc port_sides {} {
  global pin_sides
  set names [lmap port [get_ports *] {get_full_name $port}]
  set sides [dict create]
  foreach {side patterns} $pin_sides {
    dict set sides $side {}
    foreach pattern $patterns {
      set matched [lsort -dictionary [lsearch -all -inline -glob $names $pattern]]
      set names [lsearch -all -inline -not -glob $names $pattern]
      dict lappend sides $side {*}$matched
    }
  }
  if {[llength $names] > 0} {
    stage_error "ports without a side: [lrange $names 0 9]"
  }
  return $sides
}

# Even spread along an edge
proc spread_ports {names edge first last layers} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set step [expr {($last - $first) / [llength $names]}]
  set index 0
  foreach name $names {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set width [expr {double([$layer getWidth]) / $dbu}]
    set length [expr {4.0 * [$layer getPitch] / $dbu}]
    set position [expr {$first + ($index + 0.5) * $step}]
    if {$edge in {west east}} {
      set origin [lindex [$grid getGridPatternY 0] 0]
      set pitch [lindex [$grid getGridPatternY 0] 2]
      set position [expr {(round(($position * $dbu - $origin) / $pitch) * $pitch + $origin) / double($dbu)}]
      set x [expr {$edge eq "west" ? [$die xMin] / double($dbu) : [$die xMax] / double($dbu)}]
      place_pin -pin_name $name -layer $layer_name -location [list $x $position] -pin_size [list $length $width] -force_to_die_boundary
    } else {
      set origin [lindex [$grid getGridPatternX 0] 0]
      set pitch [lindex [$grid getGridPatternX 0] 2]
      set position [expr {(round(($position * $dbu - $origin) / $pitch) * $pitch + $origin) / double($dbu)}]
      set y [expr {$edge eq "south" ? [$die yMin] / double($dbu) : [$die yMax] / double($dbu)}]
      place_pin -pin_name $name -layer $layer_name -location [list $position $y] -pin_size [list $width $length] -force_to_die_boundary
    }
    incr index
  }
}

# Pin placement by side
proc place_ports {} {
  global horizontal_pin_layers vertical_pin_layers
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set left [expr {[$core xMin] / double($dbu)}]
  set right [expr {[$core xMax] / double($dbu)}]
  set bottom [expr {[$core yMin] / double($dbu)}]
  set top [expr {[$core yMax] / double($dbu)}]
  set quarter [expr {($top - $bottom) / 4}]

  dict for {side names} [port_sides] {
    switch $side {
      west {
        for {set pipe 0} {$pipe < 4} {incr pipe} {
          set pipe_names [lsearch -all -inline -glob $names "s_axis${pipe}_*"]
          set quarter_top [expr {$top - $pipe * $quarter}]
          spread_ports [lreverse $pipe_names] west [expr {$quarter_top - $quarter}] $quarter_top $horizontal_pin_layers
        }
      }
      east {
        spread_ports $names east $bottom $top $horizontal_pin_layers
      }
      south {
        spread_ports $names south $left $right $vertical_pin_layers
      }
      north {
        spread_ports $names north $left $right $vertical_pin_layers
      }
    }
  }
}
