source $::env(BANK_FLOW)/sides.tcl

# Every clock net is kept to one column or to the south band, so that no tree
# net runs east to west over the data macros. A net with sinks on both sides
# gets a buffer for each column at its foot and one for the band, and the tree
# builder then grows a subtree below each of them.

set ::clock_buffer_master BUFx12f_ASAP7_75t_L

proc term_y {term} {
  set box [$term getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the port net and the output of every clock gate
proc clock_nets {} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm tex_clk] getNet]]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm GCLK] getNet]
      if {$net ne "NULL"} {
        lappend nets $net
      }
    }
  }
  return $nets
}

proc sink_groups {net sides} {
  set groups [dict create W {} E {} S {}]
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      dict lappend groups [term_side $term $sides] $term
    }
  }
  return $groups
}

proc crosses_macros {net} {
  set groups [sink_groups $net [macro_sides]]
  return [expr {[llength [dict get $groups W]] > 0 && [llength [dict get $groups E]] > 0}]
}

# centre of a group of sinks, or the foot of their column
proc region_point {terms side sides} {
  set x_total 0
  set y_total 0
  foreach term $terms {
    incr x_total [term_x $term]
    incr y_total [term_y $term]
  }
  set x [expr {$x_total / [llength $terms]}]
  set y [expr {$y_total / [llength $terms]}]
  if {$side ne "S"} {
    set x [column_x $x $side $sides]
    set y [expr {[lindex $sides 2] - 1500}]
  }
  return [list $x $y]
}

# A gate with sinks in both columns is copied once for each region instead,
# so that its enable, not its clock, is the net that reaches the far side.
proc clone_clock_gate {net} {
  set block [ord::get_db_block]
  set sides [macro_sides]
  set gate [[$net getFirstOutput] getInst]
  set own_side [term_side [$gate findITerm GCLK] $sides]
  set groups [sink_groups $net $sides]
  foreach side {W E S} label {west east south} {
    set terms [dict get $groups $side]
    if {$side eq $own_side || [llength $terms] == 0} {
      continue
    }
    lassign [region_point $terms $side $sides] x y
    set clone [add_buffer [$gate getMaster] "[$gate getName]_$label" $x $y]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set gated_net [odb::dbNet_create $block "[$net getName]_$label"]
    $gated_net setSigType CLOCK
    foreach term $terms {
      $term disconnect
      $term connect $gated_net
    }
    [$clone findITerm GCLK] connect $gated_net
  }
  utl::info FLW 954 "clock gate [$gate getName] copied for [join [lmap side {W E S} {llength [dict get $groups $side]}] /] sinks west, east and south"
}

# sinks cut in two along the longer side of their box until each part is small
proc bisect_sinks {terms limit} {
  if {[llength $terms] <= $limit} {
    return [list $terms]
  }
  set xs [lmap term $terms {term_x $term}]
  set ys [lmap term $terms {term_y $term}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach term $terms x $xs y $ys {
    lappend keyed [list [expr {$width > $height ? $x : $y}] $term]
  }
  set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [bisect_sinks [lrange $sorted $half end] $limit]]
}

# A gate with many sinks sits at the top of its own subtree and so gets its
# clock well before the registers that drive its enable. Each group of at most
# limit sinks gets its own copy of the gate beside it instead.
proc cluster_clock_gate {net limit} {
  set block [ord::get_db_block]
  set gate [[$net getFirstOutput] getInst]
  set terms {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend terms $term
    }
  }
  set clusters [bisect_sinks $terms $limit]
  if {[llength $clusters] < 2} {
    return
  }
  set index 0
  foreach cluster $clusters {
    set x [expr {[::tcl::mathop::+ {*}[lmap term $cluster {term_x $term}]] / [llength $cluster]}]
    set y [expr {[::tcl::mathop::+ {*}[lmap term $cluster {term_y $term}]] / [llength $cluster]}]
    if {$index == 0} {
      $gate setLocation $x $y
      incr index
      continue
    }
    set clone [add_buffer [$gate getMaster] "[$gate getName]_part$index" $x $y]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set part_net [odb::dbNet_create $block "[$net getName]_part$index"]
    $part_net setSigType CLOCK
    foreach term $cluster {
      $term disconnect
      $term connect $part_net
    }
    [$clone findITerm GCLK] connect $part_net
    incr index
  }
  utl::info FLW 955 "clock gate [$gate getName] copied into [llength $clusters] gates of at most $limit sinks"
}

proc split_clock_regions {net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_buffer_master]
  set sides [macro_sides]
  set groups [sink_groups $net $sides]
  set name [string map {. _ [ _ ] _ \\ {}} [$net getName]]
  foreach side {W E S} {
    set terms [dict get $groups $side]
    if {[llength $terms] == 0} {
      continue
    }
    lassign [region_point $terms $side $sides] x y
    set label [string tolower $side]
    set buffer [add_buffer $master "clock_${label}_$name" $x $y]
    set region_net [odb::dbNet_create $block "clock_${label}_net_$name"]
    $region_net setSigType CLOCK
    foreach term $terms {
      $term disconnect
      $term connect $region_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $region_net
  }
  utl::info FLW 951 "clock net [$net getName] split into [join [lmap side {W E S} {llength [dict get $groups $side]}] /] sinks west, east and south"
}

# register leaf of the free tree nearest a pin on the same side
proc nearest_free_leaf {pin sides} {
  set side [term_side $pin $sides]
  set x [term_x $pin]
  set y [term_y $pin]
  set best ""
  set best_distance 0
  foreach net [free_tree_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [term_side $driver $sides] ne $side} {
      continue
    }
    set registers 0
    set buffers 0
    foreach term [$net getITerms] {
      set master [[[$term getInst] getMaster] getName]
      if {[string match *DF* $master]} {
        incr registers
      } elseif {[$term isInputSignal] && [string match BUF* $master]} {
        incr buffers
      }
    }
    if {$registers == 0 || $buffers > 0} {
      continue
    }
    set distance [expr {abs([term_x $driver] - $x) + abs([term_y $driver] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# nets reached from the port through buffers only
proc free_tree_nets {} {
  set block [ord::get_db_block]
  set pending [list [[$block findBTerm tex_clk] getNet]]
  set nets {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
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

proc hang_macro_clocks {} {
  set block [ord::get_db_block]
  set sides [macro_sides]
  foreach name $::macro_clock_pins {
    set pin [[$block findInst $name] findITerm clk]
    set net [nearest_free_leaf $pin $sides]
    if {$net eq ""} {
      utl::error FLW 952 "no register leaf beside $name"
    }
    $pin connect $net
    utl::info FLW 953 "$name clock on [$net getName]"
  }
}
