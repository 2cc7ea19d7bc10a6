# A cell's pin counts at the cell's centre; a block's pin at its own shapes,
# since the centre of a bank is 45 um or more from its clock pin, and pads
# put there were legalized outside the bank wherever room was (top-cts-07:
# 28 to 55 ps a BUFx4f pad).
proc iterm_centre {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [[$iterm getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_arrival {iterm} {
  return [get_property [get_pins [iterm_name $iterm]] arrival_max_rise]
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [pin_arrival $iterm]}]
  }
  return [expr {$sum / max(1, [llength $iterms])}]
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A new cell's supply pins are joined here, by the rules of pdn.tcl (pin VDD
# to net VDD, VSS to VSS): the edits hold their cells (dont_touch), and
# global_connect passes over held cells (ODB-0383), so that a later one
# would leave them unjoined.
proc new_clock_cell {master_name name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$block findNet $pin]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      utl::error FLW 918 "new clock cell $name: no $type net $pin for its pin $pin"
    }
    $iterm connect $net
  }
  return $inst
}

# nets of a tree through its buffers, each with its driver's output
proc tree_nets {root} {
  set pending [list $root]
  set nets {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      }
    }
  }
  return $nets
}

# register clock pins on a tree
proc tree_sinks {root} {
  set sinks {}
  foreach net [tree_nets $root] {
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
          ![string match BUF* $master] && ![string match ICG* $master]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Splits a list of {item x y} in halves across its longer side until no
# part holds more than size items or spans more than span (half perimeter).
proc split_by_place {items size {span 0}} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] == 1 ||
      ([llength $items] <= $size && ($span == 0 || $width + $height <= $span))} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set parts [expr {max(2, int(ceil([llength $items] / double($size))))}]
  set cut [expr {int(ceil($parts / 2.0)) * [llength $items] / $parts}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
    [split_by_place [lrange $sorted $cut end] $size $span]]
}

proc centre_of_items {items} {
  set x 0
  set y 0
  foreach item $items {
    incr x [lindex $item 1]
    incr y [lindex $item 2]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# arrival at a pin hung on a tree net through a tap buffer and repeaters
set ::repeater_span 70000
proc branch_estimate {candidate x y} {
  lassign $candidate net arrival net_x net_y
  set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
  set repeaters [expr {$distance / $::repeater_span}]
  return [expr {$arrival + 25.0 * (1 + $repeaters) + 0.15 * $distance / 1000.0}]
}

# The tree net that reaches a pin nearest its target, late taps costing
# more than early ones, which delay buffers can make up.
proc choose_tap {iterm target candidates} {
  lassign [iterm_centre $iterm] x y
  set best {}
  set best_cost -1
  foreach candidate $candidates {
    set estimate [branch_estimate $candidate $x $y]
    set cost [expr {$estimate > $target ? 3 * ($estimate - $target) : $target - $estimate}]
    if {$best_cost < 0 || $cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  return $best
}

# nets of the tree builder's own buffers, with their drivers' arrival and
# place; the bank taps and the gates' front buffers are left alone
proc tap_candidates {root} {
  set candidates {}
  foreach net [tree_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(clkbuf_|delaybuf_|wire|clkroot_)} [[$driver getInst] getName]]} {
      continue
    }
    lassign [iterm_centre $driver] x y
    lappend candidates [list $net [pin_arrival $driver] $x $y]
  }
  return $candidates
}

# Pins that chose the same tree net share tap buffers, up to eight pins
# within 40 um a tap, so that the tree net carries one more input for each
# group. A tap stands beside the net's driver, and repeaters carry its
# branch to the group.
set ::tap_count 0
set ::tap_cells {}
set ::tap_nets {}
proc build_taps {choices} {
  set by_net [dict create]
  foreach choice $choices {
    lassign $choice iterm candidate
    dict lappend by_net [lindex $candidate 0] [list $iterm {*}[iterm_centre $iterm] $candidate]
  }
  dict for {net_name pins} $by_net {
    foreach group [split_by_place $pins 8 40000] {
      lassign [lindex $group 0 3] net arrival net_x net_y
      lassign [centre_of_items $group] x y
      set name "clktap_[incr ::tap_count]"
      set tap [new_clock_cell BUFx12f_ASAP7_75t_L $name $net_x $net_y]
      [$tap findITerm A] connect $net
      set branch [new_clock_net "${name}_net"]
      lappend ::tap_cells $tap
      lappend ::tap_nets $branch
      [$tap findITerm Y] connect $branch
      set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
      set repeaters [expr {$distance / $::repeater_span}]
      for {set index 1} {$index <= $repeaters} {incr index} {
        set share [expr {double($index) / ($repeaters + 1)}]
        set repeater [new_clock_cell BUFx12f_ASAP7_75t_L "${name}_$index" \
          [expr {$net_x + $share * ($x - $net_x)}] [expr {$net_y + $share * ($y - $net_y)}]]
        [$repeater findITerm A] connect $branch
        set branch [new_clock_net "${name}_${index}_net"]
        lappend ::tap_cells $repeater
        lappend ::tap_nets $branch
        [$repeater findITerm Y] connect $branch
      }
      foreach item $group {
        set iterm [lindex $item 0]
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect $branch
      }
    }
  }
}

# Delay buffers beside a pin, in a chain ahead of it, make up what its tap
# leaves short; the caller measures their step.
proc pad_pin {iterm count} {
  lassign [iterm_centre $iterm] x y
  for {set index 0} {$index < $count} {incr index} {
    set net [$iterm getNet]
    set name "clkpad_[incr ::tap_count]"
    while {[[ord::get_db_block] findInst $name] ne "NULL"} {
      set name "clkpad_[incr ::tap_count]"
    }
    set pad [new_clock_cell BUFx4f_ASAP7_75t_L $name $x $y]
    set branch [new_clock_net "${name}_net"]
    $iterm disconnect
    [$pad findITerm A] connect $net
    [$pad findITerm Y] connect $branch
    $iterm connect $branch
  }
}

# Clock children of a net: each buffer (A to Y) and clock gate (CLK to GCLK)
# that it drives, as {input iterm, output net}.
proc clock_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match BUF* $master] && $pin eq "A"} {
      set out [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      set out [[$inst findITerm GCLK] getNet]
    } else {
      continue
    }
    if {$out ne "NULL"} {
      lappend children [list $iterm $out]
    }
  }
  return $children
}

# register and memory clock pins at and below a net
proc clock_sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {([string match *DF* [$master getName]] && $pin eq "CLK") ||
        ([$master isBlock] && $pin in {clk rclk wclk})} {
      lappend sinks $iterm
    }
  }
  foreach child [clock_children $net] {
    lappend sinks {*}[clock_sinks_below [lindex $child 1]]
  }
  return $sinks
}

# The subtrees of at most size sinks that hang from the larger ones, each as
# {input iterm of its root cell, its sinks}.
proc clock_subtrees {net size} {
  set subtrees {}
  foreach child [clock_children $net] {
    lassign $child iterm out
    set sinks [clock_sinks_below $out]
    if {[llength $sinks] == 0} {
      continue
    }
    if {[llength $sinks] <= $size} {
      lappend subtrees [list $iterm $sinks]
    } else {
      lappend subtrees {*}[clock_subtrees $out $size]
    }
  }
  return $subtrees
}

# The tree builder's own balance left the top's flops 757 to 904 ps apart at
# the same depth, by wire alone (top-cts-07). The subtrees of at most size
# sinks are brought up to the quantile of their mean arrivals at the start:
# an earlier one gets delay buffers ahead of its root cell, rounded down by
# its own measured step, in up to three passes. A later one is left: hung
# one buffer higher in the tree, such subtrees came 60 to 120 ps later
# still, since the higher net's buffer then drove their long wire too.
proc balance_subtrees {root size quantile} {
  set subtrees [clock_subtrees $root $size]
  set steps [dict create]
  set added 0
  set target ""
  for {set pass 0} {$pass < 3} {incr pass} {
    set means {}
    foreach subtree $subtrees {
      lappend means [mean_arrival [lindex $subtree 1]]
    }
    set sorted [lsort -real $means]
    if {$target eq ""} {
      set target [lindex $sorted [expr {int($quantile * ([llength $sorted] - 1))}]]
    }
    utl::info FLW 988 "balance pass $pass: [llength $subtrees] subtrees, means\
      [format %.1f [lindex $sorted 0]] to [format %.1f [lindex $sorted end]] ps, target [format %.1f $target]"
    set padded {}
    foreach subtree $subtrees mean $means {
      set iterm [lindex $subtree 0]
      set key [iterm_name $iterm]
      set step [expr {[dict exists $steps $key] ? [dict get $steps $key] : 18.0}]
      set count [expr {int(floor(($target - $mean) / $step))}]
      if {$count > 0} {
        pad_pin $iterm $count
        incr added $count
        lappend padded [list $subtree $mean $count]
      }
    }
    if {[llength $padded] == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
    foreach entry $padded {
      lassign $entry subtree mean count
      set change [expr {[mean_arrival [lindex $subtree 1]] - $mean}]
      dict set steps [iterm_name [lindex $subtree 0]] [expr {max(5.0, $change / $count)}]
    }
  }
  return $added
}

# A scan enable on a net of scan_en's tree that also drives buffers cannot be
# padded while scan_trunk_hold holds that net, and the hold repair ended on
# such pins (top-cts-11: -81.2 ps at lsu_out[190]/SE; top-cts-12's tree had
# 3,149 of them on 216 nets). Each such net hands its cell loads to a buffer
# of their own first, whose net the repair may pad. Bank pins stay where they
# are.
proc scan_leaves_split {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set split 0
  set pending [get_nets scan_en]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set children {}
    set leaves {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]] && [get_property $pin lib_pin_name] eq "A"} {
        lappend children [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==output"]]
      } elseif {![$master isBlock]} {
        lappend leaves $pin
      }
    }
    lappend pending {*}$children
    if {[llength $children] == 0 || [llength $leaves] == 0} {
      continue
    }
    set sx 0
    set sy 0
    foreach pin $leaves {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set count [llength $leaves]
    set x [expr {$sx / $count / double($dbu)}]
    set y [expr {$sy / $count / double($dbu)}]
    set name scan_leaves_$split
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_full_name $net] -load_pins $leaves \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
    incr split
  }
  return $split
}

# The nets of scan_en's buffer tree that drive buffers, held (dont_touch) so
# that a hold repair pads scan_en at its leaves and not at its trunk; the
# held nets are returned for scan_trunk_release.
proc scan_trunk_hold {} {
  set held {}
  set pending [list [[ord::get_db_block] findNet scan_en]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set buffers [lmap child [clock_children $net] {lindex $child 1}]
    if {[llength $buffers] > 0 && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
    lappend pending {*}$buffers
  }
  return $held
}

proc scan_trunk_release {nets} {
  foreach net $nets {
    $net setDoNotTouch 0
  }
}
