# ECO rounds on the routed top (make -C flow top-eco), as the bank's. The
# clock tree's buffers stay held from the tree's repair, so no step here
# changes the tree.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc eco_fail {message} {
  utl::error FLW 942 "top eco: $message"
}
foreach name {ECO_IN_ODB ECO_IN_SPEF ECO_HOLD_MARGIN TOP_SDC ECO_SLVT_SHARE ECO_REMOVED_CELLS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    eco_fail "$name is not set"
  }
}
foreach name {ECO_IN_ODB ECO_IN_SPEF ECO_IN_DRC} {
  if {[info exists ::env($name)] && $::env($name) ne "" && ![file exists $::env($name)]} {
    eco_fail "no file $::env($name)"
  }
}
if {[llength $::env(CORNERS)] != 3} {
  eco_fail "three corners expected, got $::env(CORNERS)"
}
set hold_margin $::env(ECO_HOLD_MARGIN)
set start_time [clock seconds]

read_db $::env(ECO_IN_ODB)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_IN_SPEF)
}
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(TOP_FLOW)/clock_taps.tcl
set_dont_use [get_lib_cells {ICG*_ASAP7_75t_SL ICG*_ASAP7_75t_R}]
set block [ord::get_db_block]

set held_buffers 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    incr held_buffers
  }
}
if {$held_buffers == 0} {
  eco_fail "no held cells in [file tail $::env(ECO_IN_ODB)]; the clock tree's buffers must be held from the tree's repair on"
}
puts "top eco: $held_buffers held clock tree cells"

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
  puts [format "top eco state, %s: setup/hold %s ps, setup tns %.1f ps, %d setup endpoints failing, %.1f min" \
    $label [join $fields ", "] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::endpoint_violation_count max] [expr {([clock seconds] - $::start_time) / 60.0}]]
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

proc inst_masters {} {
  set result [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set result [$inst getName] [[$inst getMaster] getName]
  }
  return $result
}

source $::env(TOP_FLOW)/../common/drc_reroute.tcl

proc hold_slack_min {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Hold buffers on the paths that fail setup at the slow corner, one at a
# time, worst first. A buffer is removed where its worst hold slack, less its
# own delay, keeps the margin, and otherwise takes the fastest smaller HB
# cell that keeps it. A removal whose loads then read below the margin at any
# corner is undone with a new buffer of the same cell.
# On top-route-04, two or three HB4xp67 in series at the input ports' first
# stages gave about 110 ps at FF and 280 to 380 ps at SS.
# Slacks are read from the pins, never by a search with -through, which
# leaves its pins constrained for the resizer (RSZ-0097). The loads are moved
# to the buffer's input net by odb, not by remove_buffers, whose merge of the
# two nets' global routes stops the incremental router (GRT-0703); the input
# net is then routed again like any other changed net.
proc trim_hold_buffers {margin} {
  set block [ord::get_db_block]
  set candidates [dict create]
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set failing [llength $paths]
  foreach path $paths {
    set slack [get_property $path slack]
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} {
        continue
      }
      set name [get_full_name $cell]
      if {[string match hold* $name] && (![dict exists $candidates $name] || [dict get $candidates $name] > $slack)} {
        dict set candidates $name $slack
      }
    }
  }
  unset paths
  puts "top eco: $failing endpoints fail setup at the slow corner, through [dict size $candidates] hold buffers"

  set removed 0
  set resized 0
  set kept 0
  set restored 0
  foreach {name path_slack} [lsort -real -stride 2 -index 1 $candidates] {
    set inst [$block findInst $name]
    if {$name eq "" || $inst eq "NULL"} {
      continue
    }
    set master [[$inst getMaster] getName]
    set input [get_pins $name/A]
    set output [get_pins $name/Y]
    if {[get_property $output slack_max] >= 0} {
      continue
    }
    set delay 1e9
    foreach edge {rise fall} {
      set delay [expr {min($delay, [get_property $output arrival_min_$edge] - [get_property $input arrival_min_$edge])}]
    }

    if {[get_property $output slack_min] - $delay >= $margin} {
      set input_net [[$inst findITerm A] getNet]
      set output_net [[$inst findITerm Y] getNet]
      if {[$inst isDoNotTouch] || [$input_net isDoNotTouch] || [$output_net isDoNotTouch] ||
          [llength [$output_net getBTerms]] > 0 || [$input_net getSigType] ne "SIGNAL"} {
        incr kept
        continue
      }
      set load_iterms [lmap iterm [$output_net getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : $iterm}}]
      set loads [lmap iterm $load_iterms {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
      lassign [$inst getLocation] x y
      set dbu [$block getDbUnitsPerMicron]
      foreach iterm $load_iterms {
        $iterm disconnect
        $iterm connect $input_net
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
      if {[hold_slack_min [get_pins $loads]] >= $margin} {
        incr removed
        continue
      }
      insert_buffer -buffer_cell $master -net [$input_net getName] -load_pins [get_pins $loads] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name ${name}_eco -net_name ${name}_eco_net
      incr restored
      continue
    }

    if {![regexp {^HB([0-9])(xp67_ASAP7_75t_.*)$} $master -> size suffix]} {
      incr kept
      continue
    }
    set done 0
    for {set smaller 1} {$smaller < $size} {incr smaller} {
      if {![replace_cell $name HB$smaller$suffix]} {
        eco_fail "$name cannot take HB$smaller$suffix"
      }
      if {[get_property $output slack_min] >= $margin} {
        set done 1
        break
      }
    }
    if {$done} {
      incr resized
    } else {
      replace_cell $name $master
      incr kept
    }
  }
  utl::info FLW 944 "top eco: hold buffers on setup misses at the slow corner: $removed removed, $resized resized, $kept kept, $restored removals undone"
}

report_state "as read"

# Threshold swaps first (flow/common/vt_swap.tcl): they keep every wire, so
# with ECO_ROUNDS=0 the stage writes the routed top as it stands after them.
source $::env(TOP_FLOW)/../common/vt_swap.tcl
vt_setup $::env(ECO_SLVT_SHARE) $::env(ECO_REMOVED_CELLS)
vt_swap_slew slow 3
for {set round 1} {$round <= 2} {incr round} {
  vt_swap_setup slow 8
  if {[vt_restore_hold $::env(CORNERS) $hold_margin] == 0} {
    break
  }
}
lassign [vt_census] total slvt
puts [format "top eco: %d cells swapped, %d of %d logic cells SLVT (%.1f%%)" \
  [dict size $::vt_original] $slvt $total [expr {100.0 * $slvt / $total}]]
report_state "after threshold swaps"
set eco_rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 1}]
if {$eco_rounds == 0} {
  report_check_types -max_slew -max_capacitance -violators
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

remove_fillers

# The global route needs the banks on their routing copy, as in the flow's
# own global route (pre_grt.tcl): with the bank cell's M5 obstruction, the
# global router takes half the M6 tracks over the banks that the base route
# already uses. 6_final.odb keeps the top's own M5 obstructions from the base
# route, since the undo only swaps the cells, so the copies that the script
# makes again are removed.
set obstructions_before [$block getObstructions]
source $::env(TOP_FLOW)/bank_route_abstract.tcl
set block [ord::get_db_block]
set boxes_before {}
foreach obstruction $obstructions_before {
  set box [$obstruction getBBox]
  lappend boxes_before [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set duplicates 0
foreach obstruction [$block getObstructions] {
  if {[lsearch -exact $obstructions_before $obstruction] >= 0} {
    continue
  }
  set box [$obstruction getBBox]
  if {[lsearch -exact $boxes_before [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] >= 0} {
    odb::dbObstruction_destroy $obstruction
    incr duplicates
  }
}
puts "top eco: $duplicates obstructions over the banks were there already"

source $::env(FASTROUTE_TCL)
global_route -start_incremental
set before [net_signatures]
set old_insts [inst_masters]

# repair, route and extract, round by round
set drt_args [list -verbose 1 \
  -droute_end_iter [expr {[info exists ::env(ECO_DRT_END_ITERATION)] ? $::env(ECO_DRT_END_ITERATION) : 10}]]
set drc_rounds [expr {[info exists ::env(ECO_DRC_ROUNDS)] ? $::env(ECO_DRC_ROUNDS) : 0}]
set eco_rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 1}]
set tns_percent [expr {[info exists ::env(ECO_TNS_PERCENT)] ? $::env(ECO_TNS_PERCENT) : 100}]
define_process_corner -ext_model_index 0 X
for {set eco_round 1} {$eco_round <= $eco_rounds} {incr eco_round} {
  if {$eco_round > 1} {
    global_route -start_incremental
    set before [net_signatures]
    set old_insts [inst_masters]
  }

  # Clock edits of the first round (clock_edits.tcl): late port registers
  # hung nearer the root, and register clock pins of high slew on leaves of
  # their own. ECO_RETAP_MARGIN (ps after the mean) and ECO_CLOCK_SLEW (ps at
  # the slow corner) turn them on. That round routes and extracts the edits
  # alone, and the repairs follow in the next round on its extraction: the
  # edits' new nets carry no parasitics until then, and the first trial of
  # this stage, repairing on them, read hold misses of up to 110 ps that the
  # taps' wires take back. Estimates from placement for the edited nets
  # beside the extraction of the rest (estimate_parasitics, then read_spef)
  # put the registers' mean 43 ps early, and the trim then stopped on
  # EST-0104.
  set repairs 1
  if {$eco_round == 1 && [info exists ::env(ECO_RETAP_MARGIN)] && $::env(ECO_RETAP_MARGIN) ne ""} {
    set repairs 0
    source $::env(TOP_FLOW)/port_pads.tcl
    source $::env(TOP_FLOW)/clock_edits.tcl
    set clock_root [$block findNet tex_clk]
    report_port_registers $clock_root "as read"
    set gating_before [clock_gating_snapshot $clock_root]
    retap_late_groups $clock_root $::env(ECO_RETAP_MARGIN) $::env(ECO_RETAP_OFFSET) 5.0
    clock_gating_check $clock_root $gating_before "late port registers"
    if {[info exists ::env(ECO_CLOCK_SLEW)] && $::env(ECO_CLOCK_SLEW) ne ""} {
      clock_slew_leaves $clock_root $::env(ECO_CLOCK_SLEW)
      clock_gating_check $clock_root $gating_before "clock slew leaves"
    }
    clock_supplies_check "after the clock edits"
    report_port_registers $clock_root "after the clock edits, new nets without parasitics"
    report_state "round $eco_round, after the clock edits"
  }

  if {$repairs} {
    # over-padded hold paths first, so that the setup repair sees what is left
    trim_hold_buffers $hold_margin
    report_state "round $eco_round, after hold buffer trim"

    # slew and capacitance
    repair_design
    report_state "round $eco_round, after slew and capacitance repair"

    # setup, then hold
    repair_timing -setup -skip_pin_swap -repair_tns $tns_percent
    report_state "round $eco_round, after setup repair"

    # As after the tree and at the global route, scan_en's trunk is held so
    # that the hold repair pads its leaves, not its root.
    utl::info FLW 997 "[scan_leaves_split] scan_en nets hand their cell loads to a buffer of their own"
    set scan_trunk [scan_trunk_hold]
    unset_dont_use [get_lib_cells */HB*]
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use [get_lib_cells */HB*]
    scan_trunk_release $scan_trunk
    report_state "round $eco_round, after hold repair"
  }

  # legalise only new and resized cells
  set changed 0
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_insts $name] || [dict get $old_insts $name] ne [[$inst getMaster] getName]} {
      incr changed
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "top eco: $changed new or resized cells"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_connect

  set after [net_signatures]
  set touched {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend touched [$block findNet $name]
    }
  }
  puts "top eco: [llength $touched] nets whose pins changed, [clear_wires $touched] of them lose their wires"

  # The base route's own violations (top-route-04 ended after 10 iterations
  # with 11) go into the first round's route.
  if {$eco_round == 1 && [info exists ::env(ECO_IN_DRC)] && $::env(ECO_IN_DRC) ne ""} {
    lassign [drc_report_nets $::env(ECO_IN_DRC) "top eco"] count nets
    puts "top eco: the base route's $count violations name [llength $nets] signal nets; [clear_wires $nets] lose their wires"
  }

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_$eco_round.rpt
  set route_start [clock seconds]
  file delete -force $::env(REPORTS_DIR)/eco_drc.rpt
  detailed_route {*}$drt_args -output_drc $::env(REPORTS_DIR)/eco_drc.rpt
  puts [format "top eco: detailed route of round %d, %.1f min" $eco_round [expr {([clock seconds] - $route_start) / 60.0}]]

  # Violations left: the nets that the report names lose their wires and are
  # routed again, up to ECO_DRC_ROUNDS times, until a round leaves no fewer
  # (bank-eco-03 added one a round).
  set count [drc_reroute_rounds $::env(REPORTS_DIR)/eco_drc.rpt $::env(REPORTS_DIR)/eco_drc.rpt \
    $drc_rounds $drt_args "top eco"]
  puts "top eco: $count router violations left in round $eco_round"

  # the round's own wires, extracted, are what the next round repairs
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco_round_$eco_round.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  report_state "round $eco_round, routed and extracted"
  if {[info exists clock_root]} {
    report_port_registers $clock_root "round $eco_round, routed and extracted"
  }
  set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
  if {$setup_slack >= 0 && $hold_slack >= 0} {
    break
  }
}

source $::env(TOP_FLOW)/bank_route_abstract_undo.tcl

# The kit has no antenna diode, so what the route leaves is reported, as in
# the flow's own route (SKIP_ANTENNA_REPAIR_POST_DRT).
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

report_state "written, with the last round's extraction"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
