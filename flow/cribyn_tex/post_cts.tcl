source $::env(TOP_FLOW)/clock_taps.tcl
source $::env(TOP_FLOW)/memory_clocks.tcl
source $::env(TOP_FLOW)/../common/gate_subtrees.tcl
lift_gate_subtrees $::env(CLOCK_GATE_SINKS) BUFx4f_ASAP7_75t_L
detailed_placement

# The routed bank clocks its flops this long after its pin. An empty
# BANK_INSERTION_PS takes the bank view's own clock tree path.
proc bank_insertion {} {
  if {[info exists ::env(BANK_INSERTION_PS)] && $::env(BANK_INSERTION_PS) ne ""} {
    return $::env(BANK_INSERTION_PS)
  }
  set channel [open $::env(BANK_CLOCK_VIEW) r]
  set text [read $channel]
  close $channel
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE+]+)"} $text -> value]} {
    utl::error FLW 984 "no clock tree path in $::env(BANK_CLOCK_VIEW)"
  }
  return $value
}
set insertion [bank_insertion]

set block [ord::get_db_block]
set root [$block findNet tex_clk]
estimate_parasitics -placement
if {[info exists ::env(CLOCK_BALANCE_SINKS)] && $::env(CLOCK_BALANCE_SINKS) > 0} {
  set balance_pads [balance_subtrees $root $::env(CLOCK_BALANCE_SINKS) $::env(CLOCK_BALANCE_QUANTILE)]
  utl::info FLW 989 "$balance_pads delay buffers ahead of subtrees of at most $::env(CLOCK_BALANCE_SINKS) sinks"
  detailed_placement
  estimate_parasitics -placement
}
set registers [tree_sinks $root]
set flop_arrival [mean_arrival $registers]

# The banks must be clocked ahead of the top's flops by their own insertion,
# so their branches leave from the clock port, ahead of the tree, and delay
# buffers beside each bank pin make up the rest. Tapped from inside the tree,
# three of four banks came 37 to 100 ps late once buffers went in at the
# root (top-cts-05). Where the flops come too early for the banks, buffers go
# in at the tree's root.
set root_loads [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
lassign [iterm_centre [lindex $root_loads 0]] root_x root_y
set candidates [list [list $root 0.0 $root_x $root_y]]
set bank_pins [lmap entry $::bank_clock_pins {
  [$block findInst [lindex $entry 0]] findITerm [lindex $entry 1]
}]
build_taps [lmap iterm $bank_pins {
  list $iterm [choose_tap $iterm [expr {$flop_arrival - $insertion}] $candidates]
}]
set ::tap_cells {}
set ::tap_nets {}

# Port delays count from the built tree, so the constraints are read again,
# and every arrival below is measured with them.
set ::clock_tree_built 1
source $::env(TOP_SDC)
detailed_placement
estimate_parasitics -placement

# Each pass measures the flops' mean and each bank pin. A pin later than its
# target (the flops' mean less the bank's insertion) takes buffers at the
# tree's root, which delay every flop; a pin earlier than its target takes
# delay buffers beside it, rounded down, since a pin that ends late costs
# root buffers for every flop. The step of each kind of buffer is measured
# from the pass that added it, a pad's for each pin: at a fixed 20 ps a pad,
# the top's bank pins ended 51 to 128 ps late (top-cts-06), and a BUFx4f pad
# measured 28 to 55 ps by pin, so that with one step for all pins the
# overshoot took 4 more root buffers (top-cts-07).
set root_loads [lmap iterm [$root getITerms] {
  expr {[$iterm isInputSignal] && ![string match clktap_* [[$iterm getInst] getName]] ? $iterm : [continue]}
}]
set root_step 15.0
set pad_steps [dict create]
foreach iterm $bank_pins {
  dict set pad_steps [iterm_name $iterm] 35.0
}
set count 0
set pads 0
for {set pass 0} {$pass < 10} {incr pass} {
  set flop_arrival [mean_arrival $registers]
  set target [expr {$flop_arrival - $insertion}]
  set arrivals [lmap iterm $bank_pins {pin_arrival $iterm}]
  set late [expr {[tcl::mathfunc::max {*}$arrivals] - $target}]
  utl::info FLW 987 "pass $pass: flops at [format %.1f $flop_arrival] ps, bank pins\
    [join [lmap value $arrivals {format %.1f $value}] {, }] against [format %.1f $target]"
  if {$late > 10.0} {
    set added [expr {int(ceil($late / $root_step))}]
    for {set index 0} {$index < $added} {incr index} {
      set buffer [new_clock_cell BUFx12f_ASAP7_75t_L "clkroot_$count" $root_x $root_y]
      set net [new_clock_net "clkroot_${count}_net"]
      foreach iterm $root_loads {
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm A] connect $root
      [$buffer findITerm Y] connect $net
      set root_loads [list [$buffer findITerm A]]
      incr count
    }
    detailed_placement
    estimate_parasitics -placement
    set moved [expr {[mean_arrival $registers] - $flop_arrival}]
    if {$moved > 1.0} {
      set root_step [expr {$moved / $added}]
    }
    continue
  }
  set short {}
  foreach iterm $bank_pins arrival $arrivals {
    set step [dict get $pad_steps [iterm_name $iterm]]
    set gap [expr {$target - $arrival}]
    if {$gap > 0.75 * $step} {
      lappend short [list $iterm $arrival [expr {max(1, int(floor($gap / $step)))}]]
    }
  }
  if {[llength $short] == 0} {
    break
  }
  foreach entry $short {
    lassign $entry iterm arrival added
    pad_pin $iterm $added
    incr pads $added
  }
  detailed_placement
  estimate_parasitics -placement
  foreach entry $short {
    lassign $entry iterm arrival added
    set step [expr {([pin_arrival $iterm] - $arrival) / $added}]
    dict set pad_steps [iterm_name $iterm] [expr {max(5.0, $step)}]
  }
}
if {$count > 0} {
  utl::info FLW 985 "$count buffers at the tree root for the bank insertion"
}
if {$::env(TOP_STRIP_TREES)} {
  source $::env(TOP_FLOW)/strip_clocks.tcl
}
set flop_arrival [mean_arrival $registers]
set targets [lmap iterm $bank_pins {list $iterm [expr {$flop_arrival - $insertion}]}]

set late 0
foreach entry $targets {
  lassign $entry iterm target
  if {[pin_arrival $iterm] > $target + 20.0} {
    incr late
  }
}
utl::info FLW 986 "flops at [format %.0f $flop_arrival] ps, bank insertion $insertion ps,\
  $pads delay buffers, $late of [llength $targets] pins more than 20 ps late"
source $::env(TOP_FLOW)/clock_report.tcl

# The tree before repair, to restart from. The repair runs in a session of
# its own (flow/cribyn_tex/cts_repair.tcl): in this one the bank's repair
# crashed on an instance that the subtree moves had deleted.
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
