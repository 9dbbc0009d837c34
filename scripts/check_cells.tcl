set failures 0

proc result {name passed detail} {
  global failures
  if {$passed} {
    puts "check_cells: PASS $name: $detail"
  } else {
    puts "check_cells: FAIL $name: $detail"
    incr failures
  }
}

proc finish {} {
  global failures
  if {$failures > 0} {
    puts "check_cells: $failures failed"
    exit 1
  }
  puts "check_cells: all passed"
  exit 0
}

proc read_lines {path} {
  set channel [open $path r]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

# INPUTS
foreach variable {CELLS_DB CELLS_LIST PLATFORM_DIR} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    result inputs 0 "$variable is not set or names no file"
    finish
  }
}
if {![info exists ::env(CELLS_VT)] || [llength $::env(CELLS_VT)] == 0} {
  result inputs 0 "CELLS_VT is not set"
  finish
}

# TARGETS OF THE SPECIFICATION
set slvt_limit_pct 25.0
set sram_masters {fakeram7_64x256 fakeram_256x128 fakeram7_256x32}

# APPROVED LIST
set vt_tags [dict create RVT R LVT L SLVT SL]
set installed [dict create]
foreach vt $::env(CELLS_VT) {
  if {![dict exists $vt_tags $vt]} {
    result inputs 0 "unknown flavour $vt"
    finish
  }
  set lef [glob -nocomplain $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_*.lef]
  if {[llength $lef] != 1} {
    result inputs 0 "expected one cell LEF for $vt, found [llength $lef]"
    finish
  }
  set channel [open [lindex $lef 0] r]
  set names [regexp -all -inline -line {^MACRO\s+(\S+)} [read $channel]]
  close $channel
  foreach {match name} $names {
    dict set installed $name 1
  }
}
set dont_use_file $::env(CELLS_LIST)/dont_use.txt
if {![file exists $dont_use_file]} {
  result inputs 0 "no $dont_use_file"
  finish
}
set removed [dict create]
foreach name [read_lines $dont_use_file] {
  dict set removed $name 1
}
if {[dict size $installed] == 0 || [dict size $removed] == 0} {
  result inputs 0 "[dict size $installed] installed cells and [dict size $removed] removed"
  finish
}
set approved [dict filter $installed script {name value} {expr {![dict exists $removed $name]}}]
puts "check_cells: approved list of [dict size $approved] cells ([dict size $installed] installed in $::env(CELLS_VT), [dict size $removed] removed)"

# COUNT BY MASTER
read_db $::env(CELLS_DB)
set block [ord::get_db_block]
set counts [dict create]
set examples [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  dict incr counts $name
  if {![dict exists $examples $name]} {
    dict set examples $name [$inst getName]
  }
}
if {[dict size $counts] == 0} {
  result inputs 0 "no instance in $::env(CELLS_DB)"
  finish
}

# Logic and physical cells
set logic 0
set logic_slvt 0
set physical 0
set physical_slvt 0
set macros [dict create]
set off_list {}
foreach name [lsort [dict keys $counts]] {
  set count [dict get $counts $name]
  set master [[ord::get_db] findMaster $name]
  if {[$master isBlock]} {
    dict incr macros $name $count
    if {$name ni $sram_masters} {
      lappend off_list "$name ($count, macro, such as [dict get $examples $name])"
    }
    continue
  }
  set slvt [string match *_SL $name]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}} {
    incr physical $count
    incr physical_slvt [expr {$slvt * $count}]
  } else {
    incr logic $count
    incr logic_slvt [expr {$slvt * $count}]
  }
  if {![dict exists $approved $name]} {
    lappend off_list "$name ($count, such as [dict get $examples $name])"
  }
}

# FIGURES
set standard [expr {$logic + $physical}]
set standard_slvt [expr {$logic_slvt + $physical_slvt}]
set logic_pct [expr {$logic > 0 ? 100.0 * $logic_slvt / $logic : 0.0}]
set standard_pct [expr {$standard > 0 ? 100.0 * $standard_slvt / $standard : 0.0}]
puts "check_cells: database $::env(CELLS_DB)"
puts "check_cells: [dict size $counts] masters, $standard standard-cell instances ($logic logic, $physical fill, tap and decap)"
dict for {name count} $macros {
  puts "check_cells: macro $name: $count"
}
puts [format "check_cells: SLVT %d of %d logic instances (%.2f%%), %d of %d with fill, tap and decap (%.2f%%)" \
  $logic_slvt $logic $logic_pct $standard_slvt $standard $standard_pct]

# JUDGEMENT
# The share is judged over logic instances, because fill, tap and decap cells only pad the count
result instances [expr {$logic > 0}] "$logic logic instances"
result cell_list [expr {[llength $off_list] == 0}] \
  [expr {[llength $off_list] == 0 ? "every instance on the approved list" : "[llength $off_list] masters off the list: [join $off_list {, }]"}]
result slvt_share [expr {$logic > 0 && $logic_pct <= $slvt_limit_pct}] \
  [format "%.2f%% SLVT of logic instances, limit %.0f%%" $logic_pct $slvt_limit_pct]
finish
