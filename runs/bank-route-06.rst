bank-route-06: the bank's global and detailed route with M2 kept freer (rebuild-02's bank)
=========================================================================================

``make -C flow build/tex_bank/results/asap7/tex_bank/base/5_1_grt.odb BANK_ROUTE_CORES=10``, then the detailed route (``5_route.odb``, 10 threads), on rebuild-02's bank tree (bank-cts-08's lines), with the global-route adjustments of ``flow/tex_bank/pre_grt.tcl`` (M2 0.45, M3 0.25, M4-M5 0.20), commit 20dbd41.

Global route (31 min 54 s, 26 min 36 s of it in the setup and hold repair)::

    M2   173627   89767  51.70%  0 / 0 / 0
    M3   328233  194831  59.36%  0 / 0 / 0
    M4   255214  111340  43.63%  0 / 0 / 0
    M5   243566   90027  36.96%  0 / 0 / 0
       0* |  ... | -183.230 |   -40403.7 |   -55925.0 |    985 | g_set\[1\].g_way\[3\].u_line.u_tag_gate.u_icg_part1/ENA
    final |  ... |    0.700 |   -15241.3 |        0.0 |      0 | g_set\[4\].g_way\[0\].u_line.u_tag_gate.u_icg_part3/ENA
    final |       0 |     102 |            0 |    +0.3% |  10.017 |   0.000 | g_set[8].g_way[0].u_line.tag[20]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 102 hold buffers.
    [INFO FLW-0009] Clock tex_clk slack -67.394

Overflow 0, with the congestion as bank-grt-06's second route. The repair took setup from -183.2 ps (985 endpoints) to +0.70 ps with none failing and put in 102 hold buffers; once the repaired nets were routed again, the flow's report read -67.4 ps (bank-route-05: -45.9 ps).

The tree on this database (a scratch analysis in the flow's environment, global-route parasitics, slow corner, not a sign-off figure): 4,491 registers clocked 446.8 to 523.2 ps after the bank pin, mean 481.7 ps (-34.9/+41.5 ps around it; 377 to 439 ps, mean 409.1, with placement parasitics in bank-cts-08); the slowest register clock pin has 85.7 ps of slew at SS, and 28 pins are over 60 ps at SS (the limit is on the typical corner, which this analysis did not load).

Detailed route (10 threads), violations and wall time of each iteration::

    iteration 0   22,129   13 min 30 s
    iteration 1    7,205   22 min 18 s
    iteration 2    6,769   20 min 42 s
    iteration 3    2,294   19 min 30 s
    iteration 4    1,244   14 min 05 s
    iteration 5      848   11 min 05 s
    iteration 6      596   10 min 49 s
    iteration 7      516   11 min 13 s
    iteration 8      450   14 min 20 s
    iteration 9      322
    iteration 10     119
    iteration 11      71
    iteration 12      30
    iteration 13      24 at 50% of the iteration, 20:31 UTC 2026-12-22

(Iterations 9 to 13: the router's lines as read during the run; their wall times were not kept.)

Against bank-route-05 (25,229, 8,641, 8,160, 3,062, 1,833, 1,406, 1,154 after iterations 0 to 6, at 33 to 49 minutes an iteration on the earlier machine) each iteration ends with 10 to 57% fewer violations. After iteration 8 they were mostly M3 spacing (97), M4 end-of-line keep-out (60), M3 keep-out (43), M2 spacing (36) and shorts on M2 to M4 (81); the later iterations run on about three of the ten threads. The route was ended during iteration 13, at about 3 h 30 min, by a restart of the machine, with 24 violations at the iteration's midpoint; the database was lost with the machine's cache. The final stage, the ECO stage and the bank's whole sign-off run that wait behind it were not run. The route converges, but about half of its time goes to the last few hundred violations on three of the ten threads.
