# The flow's repair at the global route reads its new and moved nets with
# placement estimates: bank-route-07 read +0.2 ps after it and -123.4 ps once
# those nets were routed again. Setup is repaired again on the rerouted nets,
# with a margin for what the detailed route loses on top (41 ps there), until
# it holds or the rounds run out.
proc bank_grt_state {label} {
  utl::info FLW 965 [format "bank global route, %s: setup %.1f ps, hold %.1f ps, %d setup endpoints failing" \
    $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::endpoint_violation_count max]]
}

proc bank_grt_reroute {report} {
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$report
  estimate_parasitics -global_routing
}

estimate_parasitics -global_routing
bank_grt_state "after the flow's repair"
set margin $::env(BANK_GRT_SETUP_MARGIN)
for {set round 1} {$round <= $::env(BANK_GRT_ROUNDS)} {incr round} {
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= $margin} {
    break
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $margin -repair_tns 30 -skip_buffer_removal -max_iterations 800
  bank_grt_reroute congestion_post_round_$round.rpt
  bank_grt_state "round $round, rerouted"
}

global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_buffer_removal -max_iterations 500
bank_grt_reroute congestion_post_round_hold.rpt
bank_grt_state "after the hold repair, rerouted"

# what is left, split into clock skew and data path
set ::skew_split_channel [open $::env(REPORTS_DIR)/5_1_grt_skew_split.rpt w]
source $::env(BANK_FLOW)/../common/report_skew_split.tcl
close $::skew_split_channel
unset ::skew_split_channel
sta::redirect_file_begin $::env(REPORTS_DIR)/5_1_grt_paths.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1
sta::redirect_file_end
