# after the global route: the repair with its parasitics, then the clock report
source $::env(TOP_FLOW)/grt_repair.tcl
source $::env(TOP_FLOW)/clock_report.tcl
