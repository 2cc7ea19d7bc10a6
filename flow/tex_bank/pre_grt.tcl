source $::env(BANK_FLOW)/../common/scan_ports.tcl

# the layers that the clock tree was built for (the platform's default,
# M4 to the bank's top layer, is the same pair)
set_routing_layers -clock M4-M5

# The detailed route of bank-route-05 took 30 to 48 minutes an iteration at
# 10 threads, and its violations were on the cell layers: after iteration 0,
# 5,367 M2 end-of-line keep-outs, 3,623 M3 spacings and 2,649 M2 shorts,
# while the global route had used 45% of M2 and 57% of M3 against 37% of M4
# and 34% of M5 at the platform's flat 0.25. M2 carries the pin access of
# every cell, so the global route keeps more of its tracks free and sends
# through routes up to M4. Set here, not in the floorplan's global-route
# settings, so that placement does not see it. M3 stays at the platform's
# 0.25: at 0.35 (bank-grt-06) the route kept 145 overflowing cells, 104 of
# them vertical, in the column between the data macros, after 25 of its
# extra iterations, and was stopped.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M5 0.20

# The repair after the global route stops (RSZ-3006) where it would buffer a
# net that feeds a dont_touch cell, so the split buffers are freed for it.
# Buffer removal stays off (SKIP_BUFFER_REMOVAL), which keeps them in place.
unset_dont_touch [get_cells -quiet {place_side_* place_repair_side_* cts_side_*}]
