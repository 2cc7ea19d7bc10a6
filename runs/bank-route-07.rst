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

Detailed route (10 threads): running at this writing.
