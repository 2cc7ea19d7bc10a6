# Sign-off holds every tex_clk register at a data port within 45.5 ps of the
# mean arrival of all registers, and the port budgets count from a register
# at that mean. The tree left 368 of 2,793 such registers more than 25 ps
# before the mean (top-cts-15, placement parasitics), so delay buffers go in
# ahead of them here, on the stage's own parasitics: ahead of the highest
# clock buffer or gate whose registers are all early port registers, else at
# the register's own pin. Late ones are hung higher first, where the clock
# edits run (clock_edits.tcl).

# register clock pins at the data ports: the ends of timing paths from the
# data inputs and the starts of paths to the data outputs
proc port_register_pins {root} {
  set inputs [get_ports {quad_valid quad_data[*] texel_ready l2_req_credit l2_fill_* lsu_in[*] scan_in[*]}]
  set outputs [get_ports {quad_ready texel_valid texel_data[*] l2_req_valid l2_req_data[*] lsu_out[*] scan_out[*]}]
  set found [dict create]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    if {![$pin is_top_level_port]} {
      dict set found [sta::sta_to_db_inst [$pin instance]] 1
    }
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 200000 -endpoint_path_count 64] {
    set pin [get_property $path startpoint]
    if {![$pin is_top_level_port]} {
      dict set found [sta::sta_to_db_inst [$pin instance]] 1
    }
  }
  set sinks [dict create]
  foreach iterm [clock_sinks_below $root] {
    dict set sinks $iterm 1
  }
  set pins {}
  foreach inst [dict keys $found] {
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL" && [dict exists $sinks $iterm]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Pads below a net for the early pins (dict of iterm to gap), as
# {all_early min_gap actions sinks}; each action is {iterm gap}, a pin to pad
# ahead of, which is a register pin or the input of a buffer or gate. A
# branch without sinks gets no pad.
proc port_pad_actions {net early} {
  set all 1
  set min_gap 1e9
  set actions {}
  set whole {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {!(([string match *DF* [$master getName]] && $pin eq "CLK") || [$master isBlock])} {
      continue
    }
    incr sinks
    if {[dict exists $early $iterm]} {
      set gap [dict get $early $iterm]
      set min_gap [expr {min($min_gap, $gap)}]
      lappend whole [list $iterm $gap]
    } else {
      set all 0
    }
  }
  foreach child [clock_children $net] {
    lassign $child iterm out
    lassign [port_pad_actions $out $early] child_all child_gap child_actions child_sinks
    if {$child_sinks == 0} {
      continue
    }
    incr sinks $child_sinks
    if {$child_all} {
      set min_gap [expr {min($min_gap, $child_gap)}]
      lappend whole [list $iterm $child_gap]
    } else {
      set all 0
      lappend actions {*}$child_actions
    }
  }
  if {$all && $sinks > 0} {
    return [list 1 $min_gap {} $sinks]
  }
  return [list 0 $min_gap [concat $actions $whole] $sinks]
}

# new taps and pads are numbered after those of the tree
proc skip_used_tap_numbers {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clk(?:tap|pad)_([0-9]+)} [$inst getName] -> number]} {
      set ::tap_count [expr {max($::tap_count, $number)}]
    }
  }
}

proc pad_port_registers {root low_margin begin refresh} {
  skip_used_tap_numbers
  set registers [lmap iterm [clock_sinks_below $root] {
    expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : $iterm}
  }]
  set ports [port_register_pins $root]
  set steps [dict create]
  set added 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set mean [mean_arrival $registers]
    set floor [expr {$mean - $low_margin}]
    set early [dict create]
    set late 0
    set arrivals [lmap iterm $ports {pin_arrival $iterm}]
    foreach iterm $ports arrival $arrivals {
      if {$arrival < $floor} {
        dict set early $iterm [expr {$floor - $arrival}]
      } elseif {$arrival > $mean + 45.0} {
        incr late
      }
    }
    utl::info FLW 904 [format "port pads, pass %d: %d port registers %.1f to %.1f ps, mean of all registers %.1f ps,\
      %d below %.1f, %d more than 45 ps late" $pass [llength $ports] [tcl::mathfunc::min {*}$arrivals] \
      [tcl::mathfunc::max {*}$arrivals] $mean [dict size $early] $floor $late]
    # arrivals before the pass's first edit
    set actions [lindex [port_pad_actions $root $early] 2]
    set befores [lmap action $actions {pin_arrival [lindex $action 0]}]
    set padded {}
    eval $begin
    foreach action $actions before $befores {
      lassign $action iterm gap
      set key [iterm_name $iterm]
      set step [expr {[dict exists $steps $key] ? [dict get $steps $key] : 15.0}]
      set count [expr {int(ceil($gap / $step))}]
      if {$count > 12} {
        utl::warn FLW 907 "[iterm_name $iterm]: [format %.1f $gap] ps short, more than 12 pads, left"
        continue
      }
      set inst [$iterm getInst]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      set first [expr {$::tap_count + 1}]
      pad_pin $iterm $count
      $inst setDoNotTouch $held
      for {set number $first} {$number <= $::tap_count} {incr number} {
        set pad [[ord::get_db_block] findInst "clkpad_$number"]
        if {$pad ne "NULL"} {
          $pad setDoNotTouch 1
        }
      }
      incr added $count
      lappend padded [list $iterm $before $count]
    }
    eval $refresh
    if {[llength $padded] == 0} {
      break
    }
    foreach entry $padded {
      lassign $entry iterm before count
      dict set steps [iterm_name $iterm] [expr {max(5.0, ([pin_arrival $iterm] - $before) / $count)}]
    }
  }
  return $added
}

# clock nets at and below a net, as a dict
proc clock_nets_below {net} {
  set found [dict create $net 1]
  foreach child [clock_children $net] {
    set found [dict merge $found [clock_nets_below [lindex $child 1]]]
  }
  return $found
}

# Taps whose branch has lost all its sinks, with their repeaters, are removed.
proc remove_empty_taps {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    set kept {}
    foreach inst $::tap_cells {
      set net [[$inst findITerm Y] getNet]
      set loads 0
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
      }
      if {$loads > 0} {
        lappend kept $inst
        continue
      }
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        set ::tap_nets [lsearch -all -inline -not -exact $::tap_nets $net]
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
    set ::tap_cells $kept
  }
  return $removed
}

# The port registers' spread about the mean of all registers at this stage,
# on its own parasitics (sign-off holds each within 45.5 ps of the mean, at
# every corner, with the latency midway between early and late; this reads
# the late rise at the stage's corner only).
proc report_port_registers {root label} {
  set registers [lmap iterm [clock_sinks_below $root] {
    expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : $iterm}
  }]
  set mean [mean_arrival $registers]
  set ports [port_register_pins $root]
  set arrivals [lmap iterm $ports {pin_arrival $iterm}]
  set late 0
  set early 0
  foreach arrival $arrivals {
    if {$arrival > $mean + 45.5} {
      incr late
    } elseif {$arrival < $mean - 45.5} {
      incr early
    }
  }
  utl::info FLW 908 [format "port registers, %s: %d from %.1f to %.1f ps against a mean of %.1f ps over %d registers,\
    %d more than 45.5 ps late, %d more than 45.5 ps early" $label [llength $ports] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean [llength $registers] $late $early]
}
