bank-route-07: global and detailed route of the bank with the LVT tree
=====================================================================

On bank-cts-09's tree: ``make -C flow build/tex_bank/results/asap7/tex_bank/base/5_1_grt.odb BANK_ROUTE_CORES=10`` (35 min 24 s), then ``make -C flow .../5_route.odb BANK_ROUTE_CORES=10``. Flow files as commit f4f96d3.

Global route and its repair::

    Total          1000639        484150           48.38%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 334710 um
        final |       0 |     302 |       38 |      2 |    11 |    +0.1% |    0.184 |   -13210.9 |        0.0 |      0 | bypass_pending\[2\]$_DFF_P_/D
        final |       0 |     134 |            0 |    +0.1% |  10.013 |   0.000 | u_queue.occupied[2]$_SDFFE_PN0P_/SI
    [INFO RSZ-0032] Inserted 134 hold buffers.
    [INFO FLW-0009] Clock tex_clk slack -123.407

Overflow 0. The repair ended at +0.18 ps with 134 hold buffers (bank-route-06: +0.70 ps, 102); once the repaired nets were routed again, the flow's report read -123.4 ps (bank-route-06: -67.4 ps). The setup repair took 1,853 s of the stage.

The tree at the global route, in a scratch analysis: the database routed globally again with the stage's layer settings and its parasitics written to SPEF (``estimate_parasitics -global_routing -spef_file``), then ``scripts/clock_report.tcl`` with that SPEF, slow corner::

    clock_report: tex_clk slow macro u_mem_high.u_macro/clk arrival 385.7 (early 359.7 late 411.7)
    clock_report: tex_clk slow macro u_mem_low.u_macro/clk arrival 438.5 (early 409.7 late 467.2)
    clock_report: tex_clk slow registers 4491 min 325.4 mean 371.7 max 454.4
    clock_report: tex_clk slow skew 141.9 over every sink, early to late

By late arrival (OpenSTA ``arrival_max_rise`` of each register clock pin, same analysis): 4,481 of the 4,491 registers between 370 and 430 ps; the ten latest (453 to 454 ps) are the registers under one clock-gate copy, ``u_bk2_gate.u_icg_south_part3`` at (30, 46) um, about 27 ps after the next latest.

Detailed route (10 threads), violations and wall time of each iteration, from the stage's log::

    iteration 0   21,910   12 min 27 s      (bank-route-06: 22,129)
    iteration 1    7,188   20 min 33 s      (7,205)
    iteration 2    6,683   18 min 55 s      (6,769)
    iteration 3    2,078   19 min 37 s      (2,294)
    iteration 4    1,131   15 min 49 s      (1,244)
    iteration 5      786   16 min 39 s      (848)
    iteration 6      604   13 min 12 s      (596)
    iteration 7      522   15 min 01 s      (516)
    iteration 8      438   15 min 43 s      (450)
    iteration 9      262   15 min 31 s      (322)
    iteration 10     186   14 min 41 s      (119)
    iteration 11     110   14 min 13 s      (71)
    iteration 12      64   11 min 47 s      (30)
    iteration 13      38   16 min 38 s      (24 at the midpoint)
    iteration 14      34
    iteration 15      34

The route was still running in iteration 16 at this landing and ends with the session: no routed bank database, final stage, ECO stage or sign-off run of it exists.

The LVT tree changes nothing in the route's pace: each iteration's count is within 10% of bank-route-06's up to iteration 9, and the route takes about 3 h 40 min to iteration 13 at 10 threads, where the sign-off command's notes for this kit (``signoff help closing``) give about 40 minutes to GDS for 21,000 to 35,000 cells on 8 cores, half of it in detailed routing. What sets this bank apart is its routing stack: signals run on M2 to M5 only (``MAX_ROUTING_LAYER = M5``), so that the top can route over the banks on M6 and M7, and the last iterations spend 12 to 17 minutes each on a few dozen violations on about three of the ten threads. A bank with M6 for its own signals, and the top's crossing of the banks on M7 (and M8 beside the power straps, if needed), is the candidate for the next route; it changes the bank's abstract and the top's routing and was not tried.
