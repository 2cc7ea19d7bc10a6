source $::env(BANK_FLOW)/clock_sides.tcl

# The tree builder puts the data macros and the clock gates on one macro tree,
# which it then balances with long delay chains. The macros leave the tree
# here and are hung on a register leaf in their own column afterwards.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set pin [$inst findITerm clk]
    lappend ::macro_clock_pins [$inst getName]
    $pin disconnect
  }
}

# gates first, so that their copies join the regions of the root net
foreach net [lrange [clock_nets] 1 end] {
  if {[crosses_macros $net]} {
    clone_clock_gate $net
  }
}
foreach net [lrange [clock_nets] 1 end] {
  cluster_clock_gate $net $::env(CLOCK_GATE_SINKS)
}

# Each gate drives its registers without a tree of its own. Its registers
# leave the gated net while the tree is built, so that the tree builder
# balances the gates as sinks of the main tree, and return afterwards. A gate
# with its own subtree is clocked as early as that subtree is deep, which its
# enable paths cannot afford.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set ::gated_sinks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  $inst swapMaster $gate_master
  set net [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend sinks [list [[$term getInst] getName] [[$term getMTerm] getName]]
      $term disconnect
    }
  }
  lappend ::gated_sinks [list [$net getName] $sinks]
}
set root_net [lindex [clock_nets] 0]
if {[crosses_macros $root_net]} {
  split_clock_regions $root_net
}
