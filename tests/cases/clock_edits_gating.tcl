# Test of the clock edits' guards (flow/cribyn_tex/clock_edits.tcl) on the
# placed bank, whose registers hang on tex_clk and behind 71 clock gates.
# CLOCK_EDITS_CASE picks the input:
#   kept      a new leaf buffer on a gated net takes one of that net's
#             registers, one on tex_clk takes an ungated register, and the
#             candidates that domain_candidates gives a gated pin all carry
#             its gating: both guards pass
#   moved     a register behind a clock gate is hung on tex_clk: the gating
#             guard must stop the run
#   unjoined  a held cell made without new_clock_cell, its supply pins on no
#             net: the supply guard must stop the run
# CLOCK_EDITS_ARGS: the placed database.
set flow [file dirname [file dirname [file dirname [file normalize [info script]]]]]/flow/cribyn_tex
source $flow/clock_taps.tcl
source $flow/port_pads.tcl
source $flow/clock_edits.tcl
read_db $::env(CLOCK_EDITS_ARGS)
set block [ord::get_db_block]
set root [$block findNet tex_clk]
set before [clock_gating_snapshot $root]
utl::info FLW 921 "[dict size $before] clock pins below tex_clk"

# a register directly on a clock gate's output, with the gate and its net
proc gated_register {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
          [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
        return [list $iterm $inst $net]
      }
    }
  }
  utl::error FLW 922 "no register on a clock gate's output"
}

lassign [gated_register] register gate gated_net
switch $::env(CLOCK_EDITS_CASE) {
  kept {
    set leaf [new_clock_cell BUFx8_ASAP7_75t_L test_leaf_gated {*}[iterm_centre $register]]
    [$leaf findITerm A] connect $gated_net
    set branch [new_clock_net test_leaf_gated_net]
    [$leaf findITerm Y] connect $branch
    $register disconnect
    $register connect $branch
    $leaf setDoNotTouch 1
    set free {}
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
          [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
        set free $iterm
        break
      }
    }
    if {$free eq ""} {
      utl::error FLW 923 "no register on tex_clk itself"
    }
    set leaf [new_clock_cell BUFx8_ASAP7_75t_L test_leaf_free {*}[iterm_centre $free]]
    [$leaf findITerm A] connect $root
    set branch [new_clock_net test_leaf_free_net]
    [$leaf findITerm Y] connect $branch
    $free disconnect
    $free connect $branch
    $leaf setDoNotTouch 1
    # the placed bank has no tree, so pin arrivals are not read here
    proc pin_arrival {iterm} { return 0.0 }
    set gating [clock_gating [$register getNet]]
    if {$gating ne [list [$gate getName]]} {
      utl::error FLW 924 "gating of [iterm_name $register] read as {$gating}"
    }
    foreach candidate [domain_candidates $root $gating] {
      if {[clock_gating [lindex $candidate 0]] ne $gating} {
        utl::error FLW 925 "candidate [[lindex $candidate 0] getName] for a pin behind [$gate getName] has gating\
          {[clock_gating [lindex $candidate 0]]}"
      }
    }
  }
  moved {
    $register disconnect
    $register connect $root
  }
  unjoined {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] test_unjoined]
    $cell setDoNotTouch 1
  }
  default {
    utl::error FLW 926 "unknown case $::env(CLOCK_EDITS_CASE)"
  }
}
clock_gating_check $root $before "test case $::env(CLOCK_EDITS_CASE)"
clock_supplies_check "test case $::env(CLOCK_EDITS_CASE)"
