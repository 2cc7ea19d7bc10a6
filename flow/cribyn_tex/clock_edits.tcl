# Clock edits on a placed tree: at the global route (grt_repair.tcl, on its
# parasitics) and in the ECO stage of the routed top (eco.tcl, on the
# extraction). Needs clock_taps.tcl and port_pads.tcl.
#
# Late port registers. On top-route-06 after its threshold swaps, 645 of the
# 2,792 port registers were more than 45.5 ps after the registers' mean at
# SS (sign-off's SS parasitics, late rise); 567 of them were the pass-through
# bus (lsu_stage1, lsu_out) on the south and north edges, whose tree leaves
# hang on long branches: wire24233 to clkbuf_leaf_497_tex_clk_regs, 115 um,
# 44 ps of wire after a 23 ps buffer. Each leaf buffer or clock gate whose
# registers are at least half late port registers moves as a whole to a tree
# net nearer the root (choose_tap, build_taps), by the shift that brings its
# registers' mean arrival to the registers' mean plus an offset; a late
# register on a leaf that others share moves alone. The shift is bounded by
# the worst setup slack at the moved registers' data and enable pins, since
# an earlier capturing clock takes it from them, with the delay of the hold
# buffers straight ahead of each pin counted back (the pass-through inputs
# carry two or three HB4xp67 that an earlier clock no longer needs).
# port_pads.tcl's retap_late_port_registers moved register pins one by one;
# this moves whole leaves, which keeps the leaf's own balance.
#
# Clock slew. Registers hung on a tree net far from its driver read up to
# 223.8 ps of slew at TT against 60 (signoff-top-03, u_miss.credit_return on
# clknet_6_32_0_tex_clk_regs, 75.9 ps of wire at SS); 14 register clock pins
# read over 70 ps at SS, the same 14 that sign-off read over 60 ps at TT.
# Such pins get a leaf buffer of their own beside them.

# Clock nets and cells of the tree held by the tree's repair are released
# while the edits run, and held again after, with every new cell and net.
# They are kept by name, since a tap that an edit empties is destroyed in
# between, and a held flag set through its old handle wrote into odb's freed
# table (a crash in the next dbInst create, the first trial at the global
# route).
proc clock_edit_release {} {
  set held_insts {}
  set held_nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held_insts [$inst getName]
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held_nets [$net getName]
    }
  }
  return [list $held_insts $held_nets]
}

proc clock_edit_hold {held} {
  set block [ord::get_db_block]
  lassign $held insts nets
  foreach name [concat $insts [lmap inst $::tap_cells {$inst getName}]] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch 1
    }
  }
  foreach name [concat $nets [lmap net $::tap_nets {$net getName}]] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
    }
  }
}

# delay at the loaded corners of the hold buffers (hold*) in a chain straight
# ahead of an input pin, which the ECO's trim may take back once an earlier
# clock has given the pin hold slack
proc hold_chain_delay {iterm} {
  set total 0.0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match hold* [[$driver getInst] getName]]} {
      break
    }
    set inst [$driver getInst]
    set name [$inst getName]
    set a [get_pins $name/A]
    set y [get_pins $name/Y]
    set delay 0.0
    foreach edge {rise fall} {
      set delay [expr {max($delay, [get_property $y arrival_max_$edge] - [get_property $a arrival_max_$edge])}]
    }
    set total [expr {$total + $delay}]
    set net [[$inst findITerm A] getNet]
  }
  return $total
}

# worst setup slack at the data and enable pins of a cell (a register or a
# clock gate), at every loaded corner, with the delay of the hold buffers
# straight ahead of each pin added back
proc capture_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin in {CLK SE SI}} {
      continue
    }
    set slack [get_property [get_pins [iterm_name $iterm]] slack_max]
    if {$slack ne "" && $slack < 1e9} {
      set slack [expr {$slack + [hold_chain_delay $iterm]}]
      if {$slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# registers (not banks) at and below a net
proc registers_below {net} {
  return [lmap iterm [clock_sinks_below $net] {
    expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : $iterm}
  }]
}

# Returns the number of moved clock pins.
proc retap_late_groups {root margin offset setup_margin} {
  set registers [registers_below $root]
  set ports [port_register_pins $root]
  set mean [mean_arrival $registers]
  set late [dict create]
  foreach iterm $ports {
    set arrival [pin_arrival $iterm]
    if {$arrival > $mean + $margin} {
      dict set late $iterm $arrival
    }
  }
  # late registers by the cell that drives their clock pin
  set by_driver [dict create]
  foreach iterm [dict keys $late] {
    set driver [[$iterm getNet] getFirstOutput]
    dict lappend by_driver $driver $iterm
  }
  # movers: {clock input pin, shift}
  set movers {}
  set bounded 0
  set left 0
  dict for {driver pins} $by_driver {
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    set group {}
    set mover_pin NULL
    if {[string match BUF* $master] || [string match ICG* $master]} {
      set below [registers_below [$driver getNet]]
      if {2 * [llength $pins] >= [llength $below]} {
        set mover_pin [$cell findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
        set group $below
      }
    }
    if {$mover_pin ne "NULL"} {
      set capture [expr {[string match ICG* $master] ? [capture_slack $cell] : 1e9}]
      foreach iterm $group {
        set capture [expr {min($capture, [capture_slack [$iterm getInst]])}]
      }
      set shift [expr {[mean_arrival $group] - ($mean + $offset)}]
      if {$shift > $capture - $setup_margin} {
        set shift [expr {$capture - $setup_margin}]
        incr bounded
      }
      if {$shift >= 10.0} {
        lappend movers [list $mover_pin $shift]
      } else {
        incr left [llength $pins]
      }
      continue
    }
    foreach iterm $pins {
      set shift [expr {[dict get $late $iterm] - ($mean + $offset)}]
      set capture [capture_slack [$iterm getInst]]
      if {$shift > $capture - $setup_margin} {
        set shift [expr {$capture - $setup_margin}]
        incr bounded
      }
      if {$shift >= 10.0} {
        lappend movers [list $iterm $shift]
      } else {
        incr left
      }
    }
  }
  if {[llength $movers] == 0} {
    utl::info FLW 976 [format "clock edits: %d port registers more than %.1f ps after the mean of %.1f ps, none moved" \
      [dict size $late] $margin $mean]
    return 0
  }
  skip_used_tap_numbers
  set candidates [tap_candidates $root]
  set choices {}
  foreach mover $movers {
    lassign $mover iterm shift
    set own $candidates
    set inst [$iterm getInst]
    set out [$inst findITerm [expr {[[$iterm getMTerm] getName] eq "CLK" && [string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
    if {$out ne "NULL" && [$out getNet] ne "NULL"} {
      # a cell is never hung below itself
      set below [clock_nets_below [$out getNet]]
      set own [lmap candidate $candidates {
        expr {[dict exists $below [lindex $candidate 0]] ? [continue] : $candidate}
      }]
    }
    lappend choices [list $iterm [choose_tap $iterm [expr {[pin_arrival $iterm] - $shift}] $own]]
  }
  set held [clock_edit_release]
  # every tap so far, so that taps that this pass empties are removed
  set ::tap_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clktap_* [$inst getName]]} {
      lappend ::tap_cells $inst
    }
  }
  set ::tap_nets {}
  build_taps $choices
  set removed [remove_empty_taps]
  clock_edit_hold $held
  utl::info FLW 913 [format "clock edits: %d port registers more than %.1f ps after the mean of %.1f ps; %d clock pins\
    hung higher, %d taps and repeaters in all, %d emptied ones removed, %d shifts bounded by setup slack,\
    %d late registers left" [dict size $late] $margin $mean [llength $movers] [llength $::tap_cells] $removed $bounded $left]
  return [llength $movers]
}

# Register clock pins whose slew at the slow corner exceeds the limit get a
# leaf buffer of their own, one for each net, at their centre. Returns the
# number of new buffers.
proc clock_slew_leaves {root limit} {
  set by_net [dict create]
  foreach iterm [registers_below $root] {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set slew [get_property [get_pins [iterm_name $iterm]] slew_max]
    if {$slew ne "" && $slew > $limit} {
      dict lappend by_net $net $iterm
    }
  }
  set added 0
  set moved 0
  set held [clock_edit_release]
  set ::tap_cells {}
  set ::tap_nets {}
  skip_used_tap_numbers
  dict for {net pins} $by_net {
    set items [lmap iterm $pins {list $iterm {*}[iterm_centre $iterm]}]
    foreach group [split_by_place $items 12 60000] {
      lassign [centre_of_items $group] x y
      set name "clkleaf_[incr ::tap_count]"
      set leaf [new_clock_cell BUFx8_ASAP7_75t_L $name $x $y]
      [$leaf findITerm A] connect $net
      set branch [new_clock_net "${name}_net"]
      [$leaf findITerm Y] connect $branch
      lappend ::tap_cells $leaf
      lappend ::tap_nets $branch
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $branch
        incr moved
      }
      incr added
    }
  }
  clock_edit_hold $held
  utl::info FLW 979 [format "clock edits: %d register clock pins on %d nets over %.1f ps of slew, %d leaf buffers added" \
    $moved [dict size $by_net] $limit $added]
  return $added
}
