# before the global route: the routing abstract of the banks, then the scan
# port buffers
source $::env(TOP_FLOW)/bank_route_abstract.tcl
source $::env(TOP_FLOW)/../common/scan_ports.tcl
