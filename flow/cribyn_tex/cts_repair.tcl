source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
source $::env(TOP_FLOW)/clock_taps.tcl
set_wire_rc -clock -layers {M5 M6}
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# The repair's threshold-voltage swap took the tree's buffers and gates to
# SLVT where paths through them missed, and the gated flops then came 150 ps
# before the free ones (top-cts-08: 92 of the tree's cells swapped, the
# gated flops' mean from 725.7 to 574.0 ps). The tree's buffers are held for
# the repairs, after their supplies are joined, and stay held in the
# database for the later stages. The clock gates cannot be held, since the
# repair must buffer their enables (RSZ-3006), so their other thresholds
# are barred instead (the gates are LVT, CLOCK_GATE_CELL).
set_dont_use [get_lib_cells {ICG*_ASAP7_75t_SL ICG*_ASAP7_75t_R}]
global_connect
set held 0
foreach clock_net [list [[ord::get_db_block] findNet tex_clk] [[ord::get_db_block] findNet cfg_clk]] {
  set pending [list $clock_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach child [clock_children $net] {
      set inst [[lindex $child 0] getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        incr held
      }
      lappend pending [lindex $child 1]
    }
  }
}
utl::info FLW 991 "$held clock tree buffers held"
estimate_parasitics -placement

# The cloned gates' enable and scan_en branches run far from their old
# drivers, and repair_timing alone stalled on them for its first passes, so
# they are buffered first.
repair_design_helper
detailed_placement
estimate_parasitics -placement

repair_timing_helper -setup

# The hold repair put one BUFx2 at the root of scan_en's buffer tree, whose
# 307 ps slew then cost every scan enable 300 ps of setup (top-cts-08: -182
# ps at the south edge). The nets of that tree that drive buffers are held
# for the hold repair, which then pads scan_en at its leaves.
utl::info FLW 993 "[scan_leaves_split] scan_en nets hand their cell loads to a buffer of their own"
set scan_trunk [scan_trunk_hold]
utl::info FLW 992 "[llength $scan_trunk] scan_en trunk nets held for the hold repair"

# The kit's hold buffers are barred by the platform's pattern for small
# cells, which is kept elsewhere, and are freed here for the hold repair.
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper -hold
set_dont_use [get_lib_cells */HB*]
scan_trunk_release $scan_trunk

# A few hold buffers at the bank pins found no site within the default
# window, so the legalizer may move cells further.
detailed_placement -max_displacement {60 60}

# new buffers need their supply pins joined
global_connect

estimate_parasitics -placement
source $::env(TOP_FLOW)/clock_report.tcl

write_db $::env(RESULTS_DIR)/4_cts.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
