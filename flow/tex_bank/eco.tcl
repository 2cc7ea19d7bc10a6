# ECO rounds on the routed bank (make -C flow bank-eco): reads the base
# variant's 6_final.odb with its extracted 6_final.spef at the slow, typical
# and fast corners, and routes the changes into 6_1_fill.odb of the eco
# variant, which the flow's final stage and GDS merge then take as they stand.
#
# 1. Clock slew: with ECO_CLOCK_SLEW set, a clock net whose slowest register
#    pin has more than that many ps at the slow corner gets one clock buffer
#    at the centre of its slow pins.
# 2. Scan outputs: each scan_out port gets a buffer beside its pin.
# 3. Up to ECO_ROUNDS rounds: slew and capacitance repair, then setup, then
#    hold with a margin, at all three corners; only new and resized cells are
#    legalised, every net whose pins changed or moved is routed again, and
#    the round ends with an extraction that the next round repairs against.
#    bank-eco-03 repaired against the base's extraction alone and its own
#    wires took setup from +0.1 to -38.3 ps.
# 4. With ECO_DRC_ROUNDS set, the nets named in the router's remaining
#    violations are routed again, round by round (bank-eco-02).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc eco_fail {message} {
  utl::error FLW 970 "bank eco: $message"
}
foreach name {ECO_IN_ODB ECO_IN_SPEF ECO_HOLD_MARGIN} {
  if {![info exists ::env($name)]} {
    eco_fail "$name is not set"
  }
}
foreach name {ECO_IN_ODB ECO_IN_SPEF} {
  if {![file exists $::env($name)]} {
    eco_fail "no file $::env($name)"
  }
}
if {[llength $::env(CORNERS)] != 3} {
  eco_fail "three corners expected, got $::env(CORNERS)"
}

read_db $::env(ECO_IN_ODB)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_IN_SPEF)
}
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(BANK_FLOW)/flow.sdc
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc report_state {label} {
  puts "bank eco $label:"
  foreach corner $::env(CORNERS) {
    report_checks -path_delay max -scenes $corner -format slack_only -digits 2
    report_checks -path_delay min -scenes $corner -format slack_only -digits 2
  }
  report_tns -max -digits 2
}

# a signature of each net's pins and their places, to find the nets that the
# round touches
proc net_signatures {} {
  set result [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [$inst getOrigin] x y
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/$x/$y/[$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins "port/[$bterm getName]"
    }
    dict set result [$net getName] [lsort $pins]
  }
  return $result
}

report_state before
remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
set before [net_signatures]
set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] [[$inst getMaster] getName]
}

# 1. Clock slew. With three corners loaded a pin's slew is its worst, at the
# slow corner, which lies above the typical corner's that the limit is on, so
# the test picks at least the nets over the limit.
set limit [expr {[info exists ::env(ECO_CLOCK_SLEW)] && $::env(ECO_CLOCK_SLEW) ne "" ? $::env(ECO_CLOCK_SLEW) : 1e9}]
set clock_buffer BUFx12f_ASAP7_75t_L
set clock_nets [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew <= $limit} {
    continue
  }
  set net [get_nets -of_objects $pin]
  dict lappend clock_nets [get_full_name $net] [get_full_name $pin]
}
set added_clock 0
dict for {net_name slow_pins} $clock_nets {
  set net [get_nets $net_name]
  set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
  if {$driver eq ""} {
    eco_fail "clock net $net_name has no driving cell"
  }
  set driver_cell [get_property [get_cells -of_objects $driver] ref_name]
  set loads [get_pins -of_objects $net -filter "direction==input"]
  # a gate hands its whole net to the buffer; a tree buffer only its slow pins
  if {[string match ICG* $driver_cell]} {
    set moved $loads
  } else {
    set moved [get_pins $slow_pins]
  }
  set sx 0
  set sy 0
  foreach load $moved {
    set iterm [sta::sta_to_db_pin $load]
    lassign [[$iterm getInst] getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $moved]
  set x [expr {$sx / $count / double($dbu)}]
  set y [expr {$sy / $count / double($dbu)}]
  set name eco_clock_buffer_$added_clock
  insert_buffer -buffer_cell $clock_buffer -net $net_name -load_pins $moved \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net
  set new_net [[sta::sta_to_db_pin [lindex $moved 0]] getNet]
  set new_driver ""
  foreach iterm [$new_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set new_driver [[$iterm getInst] getName]
    }
  }
  if {![string match ${name}* $new_driver]} {
    eco_fail "the loads of $net_name are not behind the new buffer $name (driver $new_driver)"
  }
  $new_net setSigType CLOCK
  incr added_clock
  puts [format "bank eco: %s after %s (%s) takes %d loads at (%.2f, %.2f)" $name [get_full_name $driver] $driver_cell $count $x $y]
}
puts "bank eco: $added_clock clock buffers"

# 2. scan_out port buffers
set added_port 0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {$buffered} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {[$box xMin] / double($dbu)}]
  set y [expr {[$box yMin] / double($dbu)}]
  set name eco_scan_out_buffer_$added_port
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [$net getName] \
    -load_pins [get_ports [$bterm getName]] -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net
  incr added_port
}
puts "bank eco: $added_port scan output buffers"

# the port budgets count from the registers' mean clock arrival, which the new
# clock buffers moved
read_sdc $::env(BANK_FLOW)/flow.sdc
set_propagated_clock [all_clocks]
report_state "after clock and port buffers"

# 3. repair, route and extract, round by round
set drt_args [list -verbose 1 -droute_end_iter 30]
set drc_rounds [expr {[info exists ::env(ECO_DRC_ROUNDS)] ? $::env(ECO_DRC_ROUNDS) : 0}]
if {$drc_rounds > 0} {
  lappend drt_args -output_drc $::env(REPORTS_DIR)/eco_drc.rpt
}
set eco_rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 1}]
define_process_corner -ext_model_index 0 X
for {set eco_round 1} {$eco_round <= $eco_rounds} {incr eco_round} {
  if {$eco_round > 1} {
    global_route -start_incremental
    set before [net_signatures]
    set old_insts [dict create]
    foreach inst [$block getInsts] {
      dict set old_insts [$inst getName] [[$inst getMaster] getName]
    }
  }
  repair_design
  repair_timing -setup -skip_pin_swap -repair_tns 100
  report_state "after setup repair"
  unset_dont_use [get_lib_cells */HB*]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations
  set_dont_use [get_lib_cells */HB*]
  report_state "after hold repair"
  # The hold buffers took setup at the slow corner from +1.7 to -29.1 ps in the
  # first round, so setup is repaired once more.
  repair_timing -setup -skip_pin_swap -repair_tns 100
  report_state "after the second setup repair"

  # 4. legalise only new and resized cells
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_insts $name] || [dict get $old_insts $name] ne [[$inst getMaster] getName]} {
      lappend changed $name
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  puts "bank eco: [llength $changed] new or resized cells"
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement

  set after [net_signatures]
  set rerouted 0
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
  }
  puts "bank eco: $rerouted nets to route again"

  global_route -end_incremental
  detailed_route {*}$drt_args

  # Violations that the router leaves (bank-eco-01 ended with two, one of them
  # a short on M2 that the LVS trace found): the nets that the report names lose
  # their wires and are routed again, up to ECO_DRC_ROUNDS times.
  # A round that leaves no fewer violations ends them: in bank-eco-03 each
  # round added one.
  set last_count -1
  for {set round 1} {$round <= $drc_rounds} {incr round} {
    set channel [open $::env(REPORTS_DIR)/eco_drc.rpt r]
    set report [read $channel]
    close $channel
    set names [lsort -unique [regexp -all -inline {net:\S+} $report]]
    set count [regexp -all {violation type} $report]
    if {[llength $names] == 0} {
      puts "bank eco: no router violation left before round $round"
      break
    }
    if {$last_count >= 0 && $count >= $last_count} {
      puts "bank eco: $count router violations, no fewer than the $last_count before round [expr {$round - 1}]; no more rounds"
      break
    }
    set last_count $count
    global_route -start_incremental
    set cleared 0
    foreach name $names {
      # the report writes a net as the database names it, escapes and all
      set net [$block findNet [string range $name 4 end]]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} [string range $name 4 end]]]
      }
      if {$net eq "NULL" || [$net isSpecial]} {
        puts "bank eco: $name is no net that can be routed again"
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
      }
    }
    puts "bank eco: router violations name [llength $names] nets; $cleared lose their wires (round $round)"
    # bank-eco-02 stopped here, unwritten, on a net name it could not find;
    # what is left is now written and left to sign-off's routing check
    if {$cleared == 0} {
      utl::warn FLW 971 "bank eco: the router's violations name no net that could be routed again; [llength $names] left"
      global_route -end_incremental
      break
    }
    global_route -end_incremental
    detailed_route {*}$drt_args
  }

  # the round's own wires, extracted, are what the next round repairs
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco_round_$eco_round.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  report_state "round $eco_round, routed and extracted"
  set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "bank eco: round %d extracted, setup %.1f ps, hold %.1f ps" $eco_round $setup_slack $hold_slack]
  if {$setup_slack >= 0 && $hold_slack >= 0} {
    break
  }
}

if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$drt_args
  if {[check_antennas]} {
    eco_fail "antenna violations left after one repair"
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

report_state "written, with the last round's extraction"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
