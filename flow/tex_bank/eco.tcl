# ECO stage on the routed bank (make -C flow bank-eco): the base variant's
# 6_final.odb and its extraction at the slow, typical and fast corners in,
# 6_1_fill.odb of the eco variant out, which the flow's final stage extracts
# again and merges as it stands. The stage repairs by threshold swaps alone
# (flow/common/vt_swap.tcl), so its wires are the route's.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(BANK_FLOW)/../common/vt_swap.tcl

proc eco_fail {message} {
  utl::error FLW 970 "bank eco: $message"
}
foreach name {ECO_IN_ODB ECO_IN_SPEF ECO_HOLD_MARGIN ECO_SLVT_SHARE ECO_REMOVED_CELLS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    eco_fail "$name is not set"
  }
}
foreach name {ECO_IN_ODB ECO_IN_SPEF ECO_REMOVED_CELLS} {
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
