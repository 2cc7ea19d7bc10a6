bank-route-02: the bank's first global and detailed route
=========================================================

bank-cts-05's database was taken into routing (``make -C flow bank-route``, four threads; global routing with up to 30 congestion rounds, congestion allowed; repair after global routing of the worst 30% of setup misses, and of hold).

Global route (``5_1_grt.log``)::

    Took 691 seconds: pin_access
    [INFO GRT-0102] Start extra iteration 9/30
    [INFO GRT-0096] Final congestion report:
    Total          1062694        444955           41.87%             0 /  0 /  0
    [INFO RSZ-0094] Found 1786 endpoints with setup violations.
        final | 2 | 300 | 14 | 1 | 10 | +0.0% | 0.168 | -15300.9 | 0.0 | 0 | u_queue.g_entry\[0\].u_gate.u_icg/ENA
    [INFO RSZ-0046] Found 880 endpoints with hold violations.
        final | 0 | 958 | 0 | +1.0% | 10.011 | 0.000 | g_set[6].g_way[0].u_line.tag[3]$_DFF_P_/SI
    [INFO ANT-0002] Found 0 net violations.
    Design area 7059 um^2 60% utilization.
    [INFO FLW-0009] Clock tex_clk slack -17.831

The bank routed globally with no overflow after nine rounds (M3 at 54% of its resources, the highest), where bank-route-01 had overflowed by 2,876. With global-route parasitics, setup fell to -75 ps on 1,786 endpoints (worst ``u_mem_high.u_macro/addr``) and the repair brought it to +0.17 ps; hold took 958 more buffers. The stage's closing report, after the incremental reroute of the repaired nets, reads -17.8 ps at the slow corner. Cells: 29,580 after the repair, 60% of the core.

Detailed route, four threads::

    [INFO DRT-0199]   Number of violations = 14788.     (round 0, 23 minutes)
    [INFO DRT-0199]   Number of violations = 4333.      (round 1)
    [INFO DRT-0199]   Number of violations = 4446.      (round 2)
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0    105      0     67      0
    EOL                  0    334      0    119      0     64      0      8
    Metal Spacing       61     98      0    414      0     57      0      9
    Short                0    362     13    186      7    167      2     11
    eolKeepOut           0   1461      0    398      0    357      0     30

At 23 minutes a round the router would not end within the session, so it was stopped in round 3 and started again from the global route at twelve threads (the Makefile's ``bank-route`` now passes twelve). The violations were mostly M2 end-of-line keep-outs, then M3 spacing and shorts on M2 to M4.

The restarted route gave the same counts in its first rounds and then converged (``5_2_route.log``)::

    round    0      1      2     3     4     5     6     7     8     9    10    11    12    13
    viol.  14788  4333   4446   702   331   202   168    78    67    67    36     5     4     4
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    [INFO ANT-0002] Found 0 net violations.
    Took 5099 seconds: detailed_route ... -droute_end_iter 64
    Design area 7059 um^2 60% utilization.

The bank is routed with no violation left by the router's own count and no antenna violation, in 85 minutes at twelve threads (rounds of about 13 minutes at first).

.. image:: bank-route-02.png

The picture is the bank after global routing: the two data macros back to back in the north, the lookup pipeline and tag flops (dark) in the west column, the texel select and output registers in the east column, the band south of the macros between them.
