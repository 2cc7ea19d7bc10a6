source $::env(BANK_FLOW)/clock_sides.tcl
source $::env(BANK_FLOW)/clock_wires.tcl
source $::env(BANK_FLOW)/../common/gate_subtrees.tcl
hang_macro_clocks
lift_gate_subtrees $::env(CLOCK_GATE_SINKS) BUFx4f_ASAP7_75t_L
detailed_placement

# The built tree before repair. The top's tree is built against views of
# this database (make -C flow bank-cts-views), so that it need not wait for
# the bank's repair, which leaves the tree alone. The repair runs in a
# session of its own (flow/tex_bank/cts_repair.tcl): in this one it crashed
# on an instance that the subtree moves had deleted.
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
