# ECO stage on the routed bank (make -C flow bank-eco): the base variant's
# 6_final.odb and its extraction at the slow, typical and fast corners in,
# 6_1_fill.odb of the eco variant out, which the flow's final stage extracts
# again and merges as it stands. The stage repairs by threshold swaps first
# (flow/common/vt_swap.tcl), which keep the route's wires, and with ECO_SIZE
# set resizes what is left and routes the nets it touched.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(BANK_FLOW)/../common/vt_swap.tcl
source $::env(BANK_FLOW)/../common/drc_reroute.tcl
source $::env(BANK_FLOW)/../common/supply_stack_trim.tcl

proc eco_fail {message} {
  utl::error FLW 970 "bank eco: $message"
}
foreach name {ECO_IN_ODB ECO_IN_SPEF ECO_IN_DRC ECO_DRC_ROUNDS ECO_HOLD_MARGIN ECO_SLVT_SHARE ECO_REMOVED_CELLS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    eco_fail "$name is not set"
  }
}
foreach name {ECO_IN_ODB ECO_IN_SPEF ECO_IN_DRC ECO_REMOVED_CELLS} {
  if {![file exists $::env($name)]} {
    eco_fail "no file $::env($name)"
  }
}
if {[llength $::env(CORNERS)] != 3} {
  eco_fail "three corners expected, got $::env(CORNERS)"
}
set start_time [clock seconds]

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

proc worst_slack {corner side} {
  set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    eco_fail "no $side path timed at $corner"
  }
  return [get_property [lindex $paths 0] slack]
}

proc report_state {label} {
  set fields {}
  foreach corner $::env(CORNERS) {
    lappend fields [format "%s %.1f/%.1f" $corner [worst_slack $corner max] [worst_slack $corner min]]
  }
  puts [format "bank eco state, %s: setup/hold %s ps, setup tns %.1f ps, %d setup endpoints failing, %.1f min" \
    $label [join $fields ", "] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::endpoint_violation_count max] [expr {([clock seconds] - $::start_time) / 60.0}]]
}

# a signature of each net's pins and their places, to find the nets that the
# resizing touches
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
vt_setup $::env(ECO_SLVT_SHARE) $::env(ECO_REMOVED_CELLS)

# slew first, since a faster driver also shortens the paths behind it
vt_swap_slew slow 3
report_state "after slew swaps"

# Two rounds: setup swaps, then swapped cells on paths under the hold margin
# go back and are kept out of the next round.
for {set round 1} {$round <= 2} {incr round} {
  vt_swap_setup slow 8
  report_state "round $round, after setup swaps"
  if {[vt_restore_hold $::env(CORNERS) $::env(ECO_HOLD_MARGIN)] == 0} {
    break
  }
  report_state "round $round, after hold restores"
}

# The global router as the route had it (flow/tex_bank/pre_grt.tcl), for
# the nets that are routed again.
source $::env(PLATFORM_DIR)/fastroute.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M4-M5
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M5 0.20
set drt_args [list -verbose 1 -droute_end_iter $::env(ECO_DRT_END_ITERATION)]
set block [ord::get_db_block]

# Resizing, the scan output buffers and slew repair move cells and pins, so
# they need a route. The detailed router keeps every net that still has its
# wires and routes the others first (its first three iterations), then
# repairs its violations where they are, the route's 38 among them.
if {[info exists ::env(ECO_SIZE)] && $::env(ECO_SIZE)} {
  set dbu [$block getDbUnitsPerMicron]
  remove_fillers
  global_route -start_incremental
  set before [net_signatures]
  set old_insts [dict create]
  foreach inst [$block getInsts] {
    dict set old_insts [$inst getName] [[$inst getMaster] getName]
  }

  # scan_out port buffers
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

  repair_design
  repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
    -skip_size_down -repair_tns 100
  report_state "after resizing"

  # only new and resized cells are legalised
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_insts $name] || [dict get $old_insts $name] ne [[$inst getMaster] getName]} {
      incr changed
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement

  set rerouted 0
  dict for {name pins} [net_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
  }
  puts "bank eco: $changed new or resized cells, $rerouted nets to route again"
  global_route -end_incremental
  file delete -force $::env(REPORTS_DIR)/6_0_eco_drc.rpt
  detailed_route {*}$drt_args -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  set first_report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
} else {
  set first_report $::env(ECO_IN_DRC)
}

# The route's violations (signoff-bank-09: two metal spacings to the supply
# straps in the tag array's column after 13 iterations) lose their nets'
# wires and are routed again, in rounds, with the fillers out as in the
# route.
if {$::env(ECO_DRC_ROUNDS) > 0} {
  remove_fillers
  set left [drc_reroute_rounds $first_report $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
    $::env(ECO_DRC_ROUNDS) $drt_args "bank eco"]
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  set last_report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
} else {
  set left [lindex [drc_report_nets $first_report "bank eco"] 0]
  set last_report $first_report
}
puts "bank eco: $left router violations left"

# supply pads that the route left markers against
set trimmed [trim_supply_stacks $last_report {M3 M4} M2 M5 "bank eco"]
puts "bank eco: [llength $trimmed] supply via stacks removed at router markers"

lassign [vt_census] total slvt
puts [format "bank eco: %d cells swapped, %d of %d logic cells SLVT (%.1f%%)" \
  [dict size $::vt_original] $slvt $total [expr {100.0 * $slvt / $total}]]
report_check_types -max_slew -max_capacitance -violators
sta::redirect_file_begin $::env(REPORTS_DIR)/6_0_eco_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1
sta::redirect_file_end
report_state written
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
