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
# A moved pin keeps its clock gating: it is hung only on a tree net behind
# the same gate as before (clock_gating, domain_candidates), a pin behind no
# gate only on the ungated tree. The gating of every clock pin is read before
# the edits and compared after each (clock_gating_check), and the stage stops
# on any change: a register hung from behind its gate onto the ungated tree
# loses its enable.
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

# The gating of a clock net: each cell but a buffer between it and the
# root, nearest first (a clock gate by name, any other cell as its output
# pin). Buffers pass the clock unchanged, so two nets of the same gating
# carry the same clock.
proc clock_gating {net} {
  set gating {}
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      lappend gating [$inst getName]
      set net [[$inst findITerm CLK] getNet]
    } else {
      lappend gating [iterm_name $driver]
      break
    }
  }
  return $gating
}

# every register and memory clock pin at and below a net, by name, with
# its gating
proc clock_gating_snapshot {root} {
  set snapshot [dict create]
  foreach iterm [clock_sinks_below $root] {
    dict set snapshot [iterm_name $iterm] [clock_gating [$iterm getNet]]
  }
  return $snapshot
}

# The stage stops when a clock pin of the snapshot has left the tree or
# changed its gating, or a pin has joined the tree.
proc clock_gating_check {root snapshot label} {
  set now [clock_gating_snapshot $root]
  set wrong {}
  dict for {pin gating} $snapshot {
    if {![dict exists $now $pin]} {
      lappend wrong "$pin off the tree"
    } elseif {[dict get $now $pin] ne $gating} {
      lappend wrong "$pin behind {[dict get $now $pin]}, was {$gating}"
    }
  }
  dict for {pin gating} $now {
    if {![dict exists $snapshot $pin]} {
      lappend wrong "$pin new on the tree"
    }
  }
  if {[llength $wrong] > 0} {
    utl::error FLW 916 "clock edits ($label): [llength $wrong] of [dict size $snapshot] clock pins changed their\
      gating: [join [lrange $wrong 0 4] {; }][expr {[llength $wrong] > 5 ? {; ...} : {}}]"
  }
  utl::info FLW 917 "clock edits ($label): the gating of all [dict size $snapshot] clock pins below\
    [$root getName] is as before the edits"
}

# Supply pins of held cells that are on no net of their kind: the stage
# stops on any, since global_connect passes over held cells (ODB-0383).
proc clock_supplies_check {label} {
  set open {}
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isDoNotTouch]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      incr count
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open [iterm_name $iterm]
      }
    }
  }
  if {[llength $open] > 0} {
    utl::error FLW 919 "clock edits ($label): [llength $open] supply pins of held cells on no net of their kind:\
      [join [lrange $open 0 4] {, }][expr {[llength $open] > 5 ? { ...} : {}}]"
  }
  utl::info FLW 920 "clock edits ($label): all $count supply pins of held cells joined"
}

# The tree nets that a pin of the given gating may be hung on: for an
# ungated pin the candidates of the ungated tree (tap_candidates); for a pin
# behind a clock gate, the gate's output net and the candidates below it
# through buffers; for a pin behind any other cell, none.
proc domain_candidates {root gating} {
  if {[llength $gating] == 0} {
    return [tap_candidates $root]
  }
  set gate [[ord::get_db_block] findInst [lindex $gating 0]]
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    return {}
  }
  set driver [$gate findITerm GCLK]
  set out [$driver getNet]
  lassign [iterm_centre $driver] x y
  return [concat [list [list $out [pin_arrival $driver] $x $y]] [tap_candidates $out]]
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
  # candidates by gating, so that no pin leaves its gate's domain
  set by_gating [dict create]
  set choices {}
  set gated 0
  set left_domain 0
  set left_estimate 0
  foreach mover $movers {
    lassign $mover iterm shift
    set gating [clock_gating [$iterm getNet]]
    if {![dict exists $by_gating $gating]} {
      dict set by_gating $gating [domain_candidates $root $gating]
    }
    set own [dict get $by_gating $gating]
    set inst [$iterm getInst]
    set out [$inst findITerm [expr {[[$iterm getMTerm] getName] eq "CLK" && [string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
    if {$out ne "NULL" && [$out getNet] ne "NULL"} {
      # a cell is never hung below itself
      set below [clock_nets_below [$out getNet]]
      set own [lmap candidate $own {
        expr {[dict exists $below [lindex $candidate 0]] ? [continue] : $candidate}
      }]
    }
    if {[llength $own] == 0} {
      incr left_domain
      continue
    }
    # a move that its own estimate puts less than 10 ps earlier is left (a
    # pin behind a gate may have no earlier net in its domain)
    set choice [choose_tap $iterm [expr {[pin_arrival $iterm] - $shift}] $own]
    if {[branch_estimate $choice {*}[iterm_centre $iterm]] > [pin_arrival $iterm] - 10.0} {
      incr left_estimate
      continue
    }
    if {[llength $gating] > 0} {
      incr gated
    }
    lappend choices [list $iterm $choice]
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
    hung higher (%d of them behind a clock gate, within its domain), %d taps and repeaters in all, %d emptied ones\
    removed, %d shifts bounded by setup slack; left: %d late registers with a shift under 10 ps, %d movers with no\
    net of their domain, %d whose best net the estimate put less than 10 ps earlier" [dict size $late] $margin $mean \
    [llength $choices] $gated [llength $::tap_cells] $removed $bounded $left $left_domain $left_estimate]
  return [llength $choices]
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
