# The flops that drive the banks' lookup inputs (lkp_*) are placed by the
# bank pins they drive. Left to the global placer, they follow their other
# loads: disp_banks[2] stood in the east strip at (221, 133) um, beside the
# return path that also reads it, and its wire to u_bank2/lkp_valid on the
# west edge at (25, 269) um crossed two banks with no repeater, so that the
# pin saw 829 ps of slew and the path missed by 147.9 ps after the tree's
# repair (top-cts-09) and by 250.2 ps after the global route's repair
# (top-grt-06). A path into a bank pin carries the bank's own logic in its
# setup arc, while a flop's other loads in the top are register to register
# with the whole period, so the flop goes to its bank pins and the long wire
# moves to the register-to-register side.
#
# After global placement, each such flop (found through the inverters and
# buffers between it and the pins) is put at the centre of the bank pins it
# drives, pushed off any bank it would stand on, with the inverters of the
# chain beside it; the buffers that the placer's repair put on the chain go,
# and the placement's own repair buffers the nets again from the new places.
set block [ord::get_db_block]

proc bank_input_box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the flop behind a bank input net, through single-input buffers and
# inverters, with the buffers and inverters on the way
proc bank_input_driver {net} {
  set buffers {}
  set inverters {}
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match INV* $master]} {
      lappend inverters $cell
    } elseif {[string match BUF* $master] && ![string match input* [$cell getName]]} {
      lappend buffers $cell
    } elseif {[string match *DF* $master]} {
      return [list $cell $buffers $inverters]
    } else {
      return {}
    }
    set net [[$cell findITerm A] getNet]
  }
  return {}
}

set banks [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "tex_bank" ? $inst : [continue]}
}]
set bank_boxes [lmap bank $banks {$bank getBBox}]

# flop -> centres of the bank pins it drives; buffers and inverters of the chains
set pins_of [dict create]
set chain_of [dict create]
set stale {}
foreach bank $banks {
  foreach iterm [$bank getITerms] {
    if {![string match lkp_* [[$iterm getMTerm] getName]] || ![$iterm isInputSignal]} {
      continue
    }
    set found [bank_input_driver [$iterm getNet]]
    if {$found eq {}} {
      continue
    }
    lassign $found flop buffers inverters
    dict lappend pins_of $flop [bank_input_box_centre [$iterm getBBox]]
    dict lappend chain_of $flop {*}$inverters
    lappend stale {*}$buffers
  }
}
set stale [lsort -unique $stale]
if {[llength $stale] > 0} {
  remove_buffers {*}[lmap cell $stale {$cell getName}]
}

# a point on a bank goes to the nearest of the bank's edges, 1 um outside
proc bank_input_off_banks {x y boxes} {
  foreach box $boxes {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set margin 1000
      set moves [list \
        [list [expr {$x - [$box xMin] + $margin}] [expr {[$box xMin] - $margin}] $y] \
        [list [expr {[$box xMax] - $x + $margin}] [expr {[$box xMax] + $margin}] $y] \
        [list [expr {$y - [$box yMin] + $margin}] $x [expr {[$box yMin] - $margin}]] \
        [list [expr {[$box yMax] - $y + $margin}] $x [expr {[$box yMax] + $margin}]]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] cost x y
    }
  }
  return [list $x $y]
}

set moved 0
set distance 0
dict for {flop centres} $pins_of {
  set sx 0
  set sy 0
  foreach centre $centres {
    set sx [expr {$sx + [lindex $centre 0]}]
    set sy [expr {$sy + [lindex $centre 1]}]
  }
  set count [llength $centres]
  lassign [bank_input_off_banks [expr {$sx / $count}] [expr {$sy / $count}] $bank_boxes] x y
  lassign [$flop getLocation] old_x old_y
  set distance [expr {$distance + abs($x - $old_x) + abs($y - $old_y)}]
  $flop setLocation [expr {int($x)}] [expr {int($y)}]
  foreach inverter [lsort -unique [dict get $chain_of $flop]] {
    $inverter setLocation [expr {int($x)}] [expr {int($y)}]
  }
  incr moved
}
utl::info FLW 996 "$moved flops that drive bank lookup pins moved to their pins\
  ([format %.0f [expr {$distance / 1000.0 / max(1, $moved)}]] um on average),\
  [llength $stale] buffers of their chains removed"
