# flow/common/supply_stack_trim.tcl on the bank's grid: a marker against the
# VSS stack's M3 pad nearest (17.52, 54.00) um removes that stack's three
# vias and its M3 and M4 patches; a marker between two signal nets, one on M2 and a
# report with a marker it cannot read remove nothing or stop.
# SUPPLY_STACK_TRIM_ARGS: the database with the grid, and a scratch folder.
lassign $::env(SUPPLY_STACK_TRIM_ARGS) database scratch
source [file dirname [info script]]/../../flow/common/supply_stack_trim.tcl
read_db $database
file mkdir $scratch
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc expect {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    puts "SUPPLY STACK TRIM FAIL: $message"
    exit 1
  }
}

proc via_count {net} {
  set count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        incr count
      }
    }
  }
  return $count
}

proc write_report {path type layer box nets} {
  lassign $box xmin ymin xmax ymax
  set channel [open $path w]
  puts $channel "violation type: $type"
  puts -nonewline $channel "\tsrcs: "
  foreach net $nets {
    puts -nonewline $channel "net:$net "
  }
  puts $channel ""
  puts $channel [format "\tbbox = (%.4f, %.4f) - (%.4f, %.4f) on Layer %s" $xmin $ymin $xmax $ymax $layer]
  close $channel
}

# the VSS via onto M3 nearest the place of signoff-bank-10's marker
set vss [$block findNet VSS]
set best ""
set best_distance 1e30
foreach swire [$vss getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] || [lsearch -exact [sbox_via_layers $box] M3] < 0} {
      continue
    }
    lassign [$box getViaXY] x y
    set distance [expr {hypot($x / double($dbu) - 17.52, $y / double($dbu) - 54.0)}]
    if {$distance < $best_distance} {
      set best $box
      set best_distance $distance
    }
  }
}
expect {$best ne ""} "no VSS via on M3 in $database"
lassign [$best getViaXY] x y
set marker [list [expr {$x / double($dbu) + 0.05}] [expr {$y / double($dbu) - 0.01}] \
  [expr {$x / double($dbu) + 0.07}] [expr {$y / double($dbu) + 0.01}]]
set signal ""
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
    lappend signal [$net getName]
    if {[llength $signal] == 2} {
      break
    }
  }
}
set before [via_count $vss]

# two signal nets, and a marker on M2: nothing goes
write_report $scratch/signal.rpt "Metal Spacing" M3 $marker $signal
expect {[llength [trim_supply_stacks $scratch/signal.rpt {M3 M4} M2 M5 test]] == 0} "a marker between signal nets removed a stack"
write_report $scratch/rail.rpt "Metal Spacing" M2 $marker [list VSS [lindex $signal 0]]
expect {[llength [trim_supply_stacks $scratch/rail.rpt {M3 M4} M2 M5 test]] == 0} "a marker on M2 removed a stack"
expect {[via_count $vss] == $before} "vias went without a removal"

# the pad: its stack of three goes
write_report $scratch/pad.rpt "Metal Spacing" M3 $marker [list VSS [lindex $signal 0]]
set removed [trim_supply_stacks $scratch/pad.rpt {M3 M4} M2 M5 test]
expect {[llength $removed] == 1} "[llength $removed] stacks removed for one marker"
expect {[via_count $vss] == $before - 3} "[expr {$before - [via_count $vss]}] vias removed, 3 expected"
foreach swire [$vss getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] in {M3 M4}
        && [$box xMin] <= $x && [$box xMax] >= $x && [$box yMin] <= $y && [$box yMax] >= $y} {
      expect 0 "a VSS [[$box getTechLayer] getName] shape is left at the removed stack"
    }
  }
}

# a report that cannot be read stops the stage
set channel [open $scratch/bad.rpt w]
puts $channel "violation type: Metal Spacing\n\tsrcs: net:VSS\n\tno box here"
close $channel
expect {[catch {trim_supply_stacks $scratch/bad.rpt {M3 M4} M2 M5 test}]} "an unreadable marker was passed over"
puts "supply stack trim: pass, [lindex $removed 0]"
