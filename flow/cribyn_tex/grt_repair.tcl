# Repair at the global route, with its parasitics (POST_GLOBAL_ROUTE_TCL).
# The flow's own incremental repair (off: SKIP_INCREMENTAL_REPAIR) repairs
# setup and hold in one call, whose hold step pads scan_en at the root of its
# buffer tree (top-cts-08: a BUFx2 there, 307 ps of slew). Here, as after the
# tree (cts_repair.tcl), setup is repaired first and hold second, with
# scan_en's trunk held for the hold step. Without any repair at this stage,
# top-grt-05 read -412.2 ps; a scratch repair of half the misses on that
# database took it to -43.5 ps.
source $::env(TOP_FLOW)/clock_taps.tcl
set_dont_use [get_lib_cells {ICG*_ASAP7_75t_SL ICG*_ASAP7_75t_R}]

# With the port pads and moves, an incremental route after the closing
# setup round stopped on congestion (GRT-0116, top-grt-33), where the stage's
# first route had none. There the incremental routes may leave congestion,
# which the congestion reports show and the detailed router must clear.
set ::grt_end_args {}
if {$::env(TOP_PORT_TAP_MARGIN) > 0 || $::env(TOP_PORT_PAD_MARGIN) > 0} {
  set ::grt_end_args {-allow_congestion}
}

proc grt_reroute {report} {
  global_route -start_incremental
  grt_reroute_end $report
}

proc grt_reroute_end {report} {
  detailed_placement
  global_route -end_incremental {*}$::grt_end_args -congestion_report_file $::env(REPORTS_DIR)/$report
  global_connect
  estimate_parasitics -global_routing
}

# After an edit by odb, as the port pads and moves below make, the estimator
# keeps the nets that it saw change marked invalid: an estimate from the
# global route leaves them so, and the next repair then stops with EST-0104
# (top-grt-30 to 32). An estimate from placement clears the marks, and the
# global route's estimate follows it.
proc grt_reroute_end_edits {report} {
  grt_reroute_end $report
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}

# this stage's incremental routes' reports, read at its end; none from an
# earlier run of the stage may stand among them
foreach report [glob -nocomplain $::env(REPORTS_DIR)/congestion_post_*.rpt] {
  file delete -force $report
}

estimate_parasitics -global_routing
# The SDC again, as after the tree (cts_repair.tcl): the stage loads the
# tree's written 4_cts.sdc, which carries the constraints of the tree's run.
# top-grt-40 ran on top-cts-17's, from before the banks' input pins were held
# to 320 ps, and its repair saw none of the 589 pins over that limit on its
# own parasitics (a scratch analysis of its database with the new SDC).
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
utl::info FLW 981 "global route before repair: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

# late port registers hung higher and early ones padded, on this stage's wires
source $::env(TOP_FLOW)/port_pads.tcl
# Late port registers' leaves and gates hung nearer the root, in passes, each
# routed and estimated before the next reads the arrivals; then register
# clock pins of high slew on leaves of their own (clock_edits.tcl).
source $::env(TOP_FLOW)/clock_edits.tcl
# every clock pin's gating before the edits, which each edit keeps
set ::clock_gating_before [clock_gating_snapshot [[ord::get_db_block] findNet tex_clk]]
if {$::env(TOP_PORT_TAP_MARGIN) > 0} {
  for {set pass 1} {$pass <= $::env(TOP_PORT_TAP_PASSES)} {incr pass} {
    global_route -start_incremental
    set moved [retap_late_groups [[ord::get_db_block] findNet tex_clk] $::env(TOP_PORT_TAP_MARGIN) \
      $::env(TOP_PORT_TAP_OFFSET) 5.0]
    clock_gating_check [[ord::get_db_block] findNet tex_clk] $::clock_gating_before "late port registers, pass $pass"
    grt_reroute_end_edits congestion_post_port_taps_$pass.rpt
    report_port_registers [[ord::get_db_block] findNet tex_clk] "after the clock edits' pass $pass"
    if {$moved == 0} {
      break
    }
  }
}
if {$::env(TOP_CLOCK_SLEW) > 0} {
  global_route -start_incremental
  clock_slew_leaves [[ord::get_db_block] findNet tex_clk] $::env(TOP_CLOCK_SLEW)
  clock_gating_check [[ord::get_db_block] findNet tex_clk] $::clock_gating_before "clock slew leaves"
  grt_reroute_end_edits congestion_post_clock_slew.rpt
}
if {$::env(TOP_PORT_PAD_MARGIN) > 0} {
  set pads [pad_port_registers [[ord::get_db_block] findNet tex_clk] $::env(TOP_PORT_PAD_MARGIN) \
    {global_route -start_incremental} {grt_reroute_end_edits congestion_post_port_pads.rpt}]
  utl::info FLW 905 "$pads delay buffers ahead of early port registers"
  clock_gating_check [[ord::get_db_block] findNet tex_clk] $::clock_gating_before "port pads"
}
clock_supplies_check "after the clock edits"
# the netlist right after the edits, before any repair, so that the edits
# can be judged on their own (sign-off's equivalence on a copy of it)
write_db $::env(RESULTS_DIR)/5_1_grt_clock_edits.odb

# The clock edits' incremental routes leave congestion that a fresh route of
# the same netlist does not (top-grt-34). With a fresh route only at the end
# of the stage, setup went from -14.8 ps after the closing round to -76.1 ps
# on the fresh route's wires, on the output buffer's beats behind the
# high-fanout u_return.u_output.building, with no repair after it
# (top-grt-40). So the fresh route follows the edits, and the repairs work on
# its wires with their own incremental routes, as on a stage without edits.
proc grt_fresh_route {report_name} {
  set report $::env(REPORTS_DIR)/$report_name
  file delete -force $report
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $report
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  if {[file exists $report] && [file size $report] > 0} {
    utl::warn FLW 909 "the fresh route left congestion: $report"
  }
}
if {[llength $::grt_end_args] > 0} {
  grt_fresh_route congestion_post_clock_edits_route.rpt
  utl::info FLW 914 "global route after the clock edits, routed afresh: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
}

# Slew and capacitance with a longest wire: the top's nets into the banks'
# input pins read 404 ps of slew at u_bank0/fill_data[159] on the global
# route's parasitics and 945 ps extracted after the detailed route (a net
# from the fill buffer to all four banks; top-grt-37 against signoff-top-04),
# and the repair saw only the estimate. Repeaters every TOP_MAX_WIRE_LENGTH
# um keep such nets short whatever the estimate reads.
proc top_repair_design {} {
  set args [list -verbose -max_wire_length $::env(TOP_MAX_WIRE_LENGTH)]
  if {[info exists ::env(SLEW_MARGIN)] && $::env(SLEW_MARGIN) ne ""} {
    lappend args -slew_margin $::env(SLEW_MARGIN)
  }
  if {[info exists ::env(CAP_MARGIN)] && $::env(CAP_MARGIN) ne ""} {
    lappend args -cap_margin $::env(CAP_MARGIN)
  }
  repair_design {*}$args
}

top_repair_design
grt_reroute congestion_post_repair_design.rpt

repair_timing_helper -setup
grt_reroute congestion_post_repair_setup.rpt

# The repair reads its new and moved nets with placement estimates: top-grt-16
# read -87.6 ps after it and -76.2 ps rerouted, while a fresh global route of
# the same netlist read -138.8 ps. Setup is repaired again on the rerouted
# nets, as in the bank (bank-grt-07), until it holds or the rounds run out.
for {set round 1} {$round <= $::env(TOP_GRT_ROUNDS)} {incr round} {
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= $::env(TOP_GRT_SETUP_MARGIN)} {
    break
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(TOP_GRT_SETUP_MARGIN) -repair_tns 30 -max_iterations 800
  grt_reroute_end congestion_post_round_$round.rpt
  utl::info FLW 966 [format "top global route, round %d, rerouted: setup %.1f ps, %d endpoints failing" \
    $round [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max]]
}

utl::info FLW 994 "[scan_leaves_split] scan_en nets hand their cell loads to a buffer of their own"

# Bounded: the hold repair of top-grt-11 gained nothing after its iteration
# 550 (worst -13.8 ps with the margin, bank outputs into u_miss.alloc_tile)
# and then printed nothing for 30 minutes.
proc grt_hold_repair {report} {
  set scan_trunk [scan_trunk_hold]
  utl::info FLW 982 "[llength $scan_trunk] scan_en trunk nets held for the hold repair"
  unset_dont_use [get_lib_cells */HB*]
  repair_timing_helper -hold -max_iterations 500
  set_dont_use [get_lib_cells */HB*]
  scan_trunk_release $scan_trunk
  grt_reroute $report
}
grt_hold_repair congestion_post_repair_hold.rpt

# After the hold repair of top-grt-20 a NAND2x1 drove 27.2 fF at 322.8 ps,
# over the slew limit, on the output buffer's gate enables (-73.2 ps), so
# slew and capacitance are repaired once more on the rerouted nets, and hold
# again after that, since the repair's buffers on long bank-output wires
# took hold from -15.5 to -27.9 ps (top-grt-21).
top_repair_design
grt_reroute congestion_post_repair_design_2.rpt
utl::info FLW 966 [format "top global route, after the second slew repair: setup %.1f ps, hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
grt_hold_repair congestion_post_repair_hold_2.rpt

# The hold repair's legalisation moved cells up to 16.6 um and the second
# slew repair's reroute lengthened wires that no setup repair saw again: in
# top-grt-25 the setup repair had left -49.2 ps, and after the second slew
# repair a NAND2x1 in the miss table drove 21 fF at 335.8 ps (-105.0 ps on
# ten entry bits). So setup is repaired once more on the final wires, in up
# to TOP_GRT_CLOSING_ROUNDS rerouted rounds, and hold after them if they
# broke it. Each round repairs first and routes its changes after, as the
# other repairs of this stage do: with the incremental router started ahead
# of the repair, its edge usage underflowed while the repair routed its
# changes (GRT-0228, usage 65535, in the first closing round of top-grt-36;
# GRT-0229 in the second round of top-grt-26).
for {set round 1} {$round <= $::env(TOP_GRT_CLOSING_ROUNDS)} {incr round} {
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= 0} {
    break
  }
  repair_timing -setup -setup_margin 0 -repair_tns 30 -max_iterations 800
  grt_reroute congestion_post_closing_$round.rpt
  utl::info FLW 978 [format "top global route, closing round %d, rerouted: setup %.1f ps, hold %.1f ps, %d setup endpoints failing" \
    $round [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::endpoint_violation_count max]]
}
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0} {
  grt_hold_repair congestion_post_repair_hold_3.rpt
}

# With the clock edits on, the repairs' incremental routes may still leave
# congestion (they run with -allow_congestion then). The last one's report
# decides: with congestion in it, the stage ends with a fresh route of every
# net, whose guides the detailed route follows, and its timing is the
# stage's.
if {[llength $::grt_end_args] > 0} {
  set last_report ""
  foreach report [glob -nocomplain $::env(REPORTS_DIR)/congestion_post_*.rpt] {
    if {$last_report eq "" || [file mtime $report] >= [file mtime $last_report]} {
      set last_report $report
    }
  }
  if {$last_report ne "" && [file size $last_report] > 0} {
    utl::info FLW 915 "the last incremental route left congestion ([file tail $last_report]); the stage ends with a fresh route"
    grt_fresh_route congestion_final_route.rpt
  }
}
clock_gating_check [[ord::get_db_block] findNet tex_clk] $::clock_gating_before "end of the global route"
clock_supplies_check "end of the global route"
utl::info FLW 983 "global route after repair: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
report_tns
report_port_registers [[ord::get_db_block] findNet tex_clk] "after the global route's repair"

# what is left, split into clock skew and data path
set ::skew_split_channel [open $::env(REPORTS_DIR)/5_1_grt_skew_split.rpt w]
source $::env(TOP_FLOW)/../common/report_skew_split.tcl
close $::skew_split_channel
unset ::skew_split_channel
sta::redirect_file_begin $::env(REPORTS_DIR)/5_1_grt_paths.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1
sta::redirect_file_end
