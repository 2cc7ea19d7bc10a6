source $::env(TOP_FLOW)/pass_through.tcl
source $::env(TOP_FLOW)/bank_inputs.tcl
source $::env(TOP_FLOW)/scan_stitch.tcl
