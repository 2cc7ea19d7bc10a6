# openroad hands a script no arguments, so they come from UTILIZATION_ARGS

proc fail {message} {
  puts "UTILIZATION FAIL: $message"
  exit 1
}

array set option {-odb "" -max ""}
if {![info exists ::env(UTILIZATION_ARGS)]} {
  fail "UTILIZATION_ARGS is not set"
}
foreach {name value} $::env(UTILIZATION_ARGS) {
  if {![info exists option($name)]} {
    fail "unknown option $name"
  }
  set option($name) $value
}
if {$option(-odb) eq "" || ![string is double -strict $option(-max)]} {
  fail "usage: -odb DATABASE -max PERCENT"
}
if {![file exists $option(-odb)]} {
  fail "no database $option(-odb)"
}
if {[catch {read_db $option(-odb)} message]} {
  fail "cannot read $option(-odb): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$option(-odb) holds no block"
}
set units [expr {double([$block getDefUnits])}]

proc box_text {box} {
  global units
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
    [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
}

proc area {box} {
  global units
  return [expr {[$box dx] / $units * [$box dy] / $units}]
}

# instances by kind
set counts [dict create]
set cell_area 0.0
set macro_area 0.0
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {[$master getWidth] / $units * [$master getHeight] / $units}]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$inst getName]
  }
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isFiller] || [$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
    set kind fill
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    set kind tap
  } elseif {[$master getType] in {CORE_TIEHIGH CORE_TIELOW} || [string match TIE* $name]} {
    set kind tie
  } elseif {[string match ICG* $name]} {
    set kind clock_gate
  } elseif {[regexp {^(DFF|SDF|ASYNC_DFF)} $name]} {
    set kind flop
  } elseif {[regexp {^(DHL|DLL)} $name]} {
    set kind latch
  } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  dict incr counts $kind
  if {$kind eq "macro"} {
    set macro_area [expr {$macro_area + $size}]
  } elseif {$kind ne "fill"} {
    set cell_area [expr {$cell_area + $size}]
  }
}
if {[dict size $counts] == 0} {
  fail "$option(-odb) holds no instance"
}
if {[llength $unplaced] > 0} {
  fail "[llength $unplaced] instances unplaced, the first [lrange $unplaced 0 4]"
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [area $core]
set free_area [expr {$core_area - $macro_area}]
if {$core_area <= 0 || $free_area <= 0} {
  fail "core area [format %.1f $core_area] um2 leaves no room beside the macros"
}
set utilization [expr {100.0 * $cell_area / $free_area}]

puts "utilization: [file tail $option(-odb)] [$block getName]"
puts "utilization: die [box_text $die] ([format %.1f [area $die]] um2)"
puts "utilization: core [box_text $core] ([format %.1f $core_area] um2)"
puts [format "utilization: cells %.1f um2, macros %.1f um2, %.2f%% of the core beside the macros" \
  $cell_area $macro_area $utilization]
foreach kind {macro flop latch clock_gate buffer logic tie tap fill} {
  if {[dict exists $counts $kind]} {
    puts [format "utilization: %-10s %7d" $kind [dict get $counts $kind]]
  }
}
if {$utilization > $option(-max)} {
  fail [format "utilization %.2f%% above %s%%" $utilization $option(-max)]
}
puts "UTILIZATION PASS"
