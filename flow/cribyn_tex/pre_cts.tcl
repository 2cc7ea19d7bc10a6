source $::env(TOP_FLOW)/clock_taps.tcl

# The platform estimates clock wires at 51 ohm/um. The tree is routed on
# M5 to M7, which have 12 to 19.
set_wire_rc -clock -layers {M5 M6}

# Memories and banks leave the tree here and are hung back after it: the
# tree builder would put them on one macro tree with the clock gates, and
# the banks must be clocked ahead of the flops by their own insertion.
set ::memory_clock_pins {}
set ::bank_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in {fakeregfile_128x64 fakeram7_64x256}} {
    set list_name ::memory_clock_pins
    set pins {clk rclk wclk}
  } elseif {$master eq "tex_bank"} {
    set list_name ::bank_clock_pins
    set pins {tex_clk}
  } else {
    continue
  }
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend $list_name [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 981 "clock pins taken off the tree: [llength $::memory_clock_pins] memory,\
  [llength $::bank_clock_pins] bank"

# with TOP_STRIP_TREES, the pass-through flops get trees of their own after
# the tree builder's (strip_clocks.tcl)
set ::strip_clock_pins [dict create south {} north {}]
if {$::env(TOP_STRIP_TREES)} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match lsu_stage1* $name]} {
      set side south
    } elseif {[string match lsu_out* $name]} {
      set side north
    } else {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict lappend ::strip_clock_pins $side $name
    $iterm disconnect
  }
}

# Each clock gate is copied for every group of at most CLOCK_GATE_SINKS flops
# within 40 um, beside them, and keeps its flops, so that the tree builder
# grows a shallow subtree below each copy and balances the copy by it.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set gates [lmap inst [$block getInsts] {
  expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
foreach gate $gates {
  $gate swapMaster $gate_master
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$gated_net getITerms] {
    expr {[$iterm isInputSignal] ? [list $iterm {*}[iterm_centre $iterm]] : [continue]}
  }]
  if {[llength $sinks] == 0} {
    continue
  }
  set parts [split_by_place $sinks $::env(CLOCK_GATE_SINKS) 40000]
  set index 0
  foreach part $parts {
    lassign [centre_of_items $part] x y
    if {$index == 0} {
      $gate setLocation $x $y
      incr index
      continue
    }
    set clone [new_clock_cell $::env(CLOCK_GATE_CELL) "[$gate getName]_part$index" $x $y]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set clone_net [new_clock_net "[$gated_net getName]_part$index"]
    [$clone findITerm GCLK] connect $clone_net
    foreach item $part {
      [lindex $item 0] disconnect
      [lindex $item 0] connect $clone_net
    }
    incr index
  }
  utl::info FLW 983 "[$gate getName]: [llength $sinks] flops under [llength $parts] gate(s)"
}
