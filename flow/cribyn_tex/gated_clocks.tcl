# Gated branches are built here, not by the tree builder. Its branches under
# a gate were four buffer levels deep for 144 flops, and the gate was
# clocked that much ahead of the flops that drive its enable. Here a gate
# drives leaf buffers of up to 20 flops each, and a gate with more than 160
# flops, or with flops spread wider than 150 um, is cloned once for each
# part of them, so that every gated flop sits one buffer below its gate.
set leaf_size 20
set leaf_span 40000
set gate_size 160
set gate_span 150000
set block [ord::get_db_block]

set ::gates {}
foreach entry $::gate_clock_pins {
  lassign $entry gate_name
  set gate [$block findInst $gate_name]
  set gated_net [[$gate findITerm GCLK] getNet]
  set gated_name [$gated_net getName]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[iterm_centre $iterm]]
    }
  }
  set enable [[$gate findITerm ENA] getNet]
  set test_enable [[$gate findITerm SE] getNet]

  set index 0
  foreach part [split_by_place $sinks $gate_size $gate_span] {
    if {$index == 0} {
      set clone $gate
      set clone_net $gated_net
    } else {
      lassign [centre_of_items $part] x y
      set clone [new_clock_cell [[$gate getMaster] getName] "${gate_name}_clone$index" $x $y]
      [$clone findITerm ENA] connect $enable
      [$clone findITerm SE] connect $test_enable
      set clone_net [new_clock_net "${gated_name}_clone$index"]
      [$clone findITerm GCLK] connect $clone_net
    }
    $clone swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]

    set leaves {}
    set leaf_index 0
    foreach group [split_by_place $part $leaf_size $leaf_span] {
      lassign [centre_of_items $group] x y
      set leaf_name "clkleaf_${gated_name}_${index}_$leaf_index"
      set leaf [new_clock_cell BUFx12f_ASAP7_75t_R [string map {. _ [ _ ] _ \\ _} $leaf_name] $x $y]
      set leaf_net [new_clock_net "${leaf_name}_net"]
      [$leaf findITerm Y] connect $leaf_net
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $leaf_net
      }
      [$leaf findITerm A] connect $clone_net
      lappend leaves [list $leaf $x $y]
      incr leaf_index
    }

    # the gate stands among its leaf buffers
    lassign [centre_of_items $leaves] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    lappend ::gates [list $clone $clone_net]
    incr index
  }
  utl::info FLW 983 "$gate_name: [llength $sinks] flops under $index gate(s)"
}
