# Supply via stacks that the router's markers name against a signal net.
# The grid joins each M2 rail to every M5 strap that crosses it through a
# stack of three vias, whose M3 and M4 landings are pads that the detailed
# router must route round. Where it left a spacing marker between such a pad
# and a signal wire (signoff-bank-09, signoff-bank-10: VSS against net4388 on
# M3 in the tag column), the stack goes. Its rail stays joined to the straps
# on either side, 5.4 um away on the bank's grid.

# Markers of a router report as {type layer xmin ymin xmax ymax nets}, nets
# being the names after net: in its sources.
proc router_markers {report_file prefix} {
  if {![file exists $report_file]} {
    utl::error FLW 900 "$prefix: no router report $report_file"
  }
  set channel [open $report_file r]
  set report [read $channel]
  close $channel
  set markers {}
  set chunks [lrange [regexp -all -inline -indices {violation type:} $report] 0 end]
  set starts {}
  foreach pair $chunks {
    lappend starts [lindex $pair 0]
  }
  lappend starts [string length $report]
  for {set index 0} {$index < [llength $starts] - 1} {incr index} {
    set text [string range $report [lindex $starts $index] [expr {[lindex $starts [expr {$index + 1}]] - 1}]]
    if {![regexp {violation type:\s*([^\n]*)} $text -> type]} {
      utl::error FLW 900 "$prefix: unparsed marker in $report_file: $text"
    }
    set number {(-?[0-9.]+)}
    # the router writes "bbox = (x1, y1) - (x2, y2) on Layer M3"
    if {![regexp "bbox = \\(\\s*$number,\\s*$number\\s*\\) - \\(\\s*$number,\\s*$number\\s*\\) on Layer (\\S+)" $text \
        -> xmin ymin xmax ymax layer]} {
      utl::error FLW 900 "$prefix: marker without a box in $report_file: $text"
    }
    set nets {}
    if {[regexp {srcs:([^\n]*)} $text -> sources]} {
      foreach name [regexp -all -inline {net:\S+} $sources] {
        lappend nets [string map {\\ ""} [string range $name 4 end]]
      }
    }
    lappend markers [list [string trim $type] $layer $xmin $ymin $xmax $ymax $nets]
  }
  if {[string trim $report] ne "" && [llength $markers] == 0} {
    utl::error FLW 900 "$prefix: no marker found in the router report $report_file"
  }
  return $markers
}

# layers of a via sbox, bottom and top
proc sbox_via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# Removes the stacks from stack_bottom to stack_top of the supply nets that
# markers on the pad layers name together with a signal net. Returns the
# places removed, as {net x y} in microns.
proc trim_supply_stacks {report_file pad_layers stack_bottom stack_top prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech [ord::get_db_tech]
  set bottom_level [[$tech findLayer $stack_bottom] getRoutingLevel]
  set top_level [[$tech findLayer $stack_top] getRoutingLevel]
  set removed {}
  foreach marker [router_markers $report_file $prefix] {
    lassign $marker type layer xmin ymin xmax ymax names
    if {[lsearch -exact $pad_layers $layer] < 0} {
      continue
    }
    set supply {}
    set signal 0
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        continue
      }
      if {[$net isSpecial]} {
        lappend supply $net
      } else {
        incr signal
      }
    }
    if {[llength $supply] != 1 || $signal == 0} {
      continue
    }
    set net [lindex $supply 0]

    # the stack whose via lands on the marker's layer and touches its box
    set box_xmin [expr {round($xmin * $dbu)}]
    set box_ymin [expr {round($ymin * $dbu)}]
    set box_xmax [expr {round($xmax * $dbu)}]
    set box_ymax [expr {round($ymax * $dbu)}]
    set centre {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [lsearch -exact [sbox_via_layers $box] $layer] < 0} {
          continue
        }
        if {[$box xMin] <= $box_xmax && [$box xMax] >= $box_xmin && [$box yMin] <= $box_ymax && [$box yMax] >= $box_ymin} {
          set centre [$box getViaXY]
        }
      }
    }
    if {$centre eq ""} {
      puts "$prefix: no [$net getName] via on $layer at the marker ($xmin, $ymin) - ($xmax, $ymax); left as it is"
      continue
    }

    # every via of the stack at that centre, between its end layers, and the
    # grid's minimum-area patches on the layers between them
    lassign $centre x y
    set doomed {}
    set patches 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          if {[$box getViaXY] ne $centre} {
            continue
          }
          lassign [sbox_via_layers $box] lower upper
          if {[[$tech findLayer $lower] getRoutingLevel] >= $bottom_level \
              && [[$tech findLayer $upper] getRoutingLevel] <= $top_level} {
            lappend doomed $box
          }
        } elseif {[$box xMin] <= $x && [$box xMax] >= $x && [$box yMin] <= $y && [$box yMax] >= $y} {
          set level [[$box getTechLayer] getRoutingLevel]
          if {$level > $bottom_level && $level < $top_level} {
            lappend doomed $box
            incr patches
          }
        }
      }
    }
    foreach box $doomed {
      odb::dbSBox_destroy $box
    }
    set place [list [$net getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    puts [format "%s: %s stack %s-%s at (%.3f, %.3f) removed, %d vias and %d patches, for a %s marker on %s" \
      $prefix [$net getName] $stack_bottom $stack_top [lindex $place 1] [lindex $place 2] \
      [expr {[llength $doomed] - $patches}] $patches $type $layer]
    lappend removed $place
  }
  return $removed
}
