source $::env(BANK_FLOW)/clock_sides.tcl
hang_macro_clocks
restore_gated_sinks

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before the timing repair that the cts stage skips.
set ::clock_tree_built 1
source $::env(BANK_FLOW)/flow.sdc
source $::env(BANK_FLOW)/sides.tcl
estimate_parasitics -placement

# The split buffers may be resized here. Buffer removal stays off, since it
# would take the detours around the macros out again.
set split_buffers [get_cells -quiet {place_side_* place_repair_side_*}]
unset_dont_touch $split_buffers
repair_design_helper
repair_timing_helper -setup -skip_buffer_removal -repair_tns 30
repair_timing_helper -hold -skip_buffer_removal
set_dont_touch $split_buffers

# the repair can buffer across the macros again
split_crossing_nets signal BUFx4f_ASAP7_75t_R cts_side
detailed_placement
check_placement -verbose

# new buffers need their supply pins joined
global_connect
