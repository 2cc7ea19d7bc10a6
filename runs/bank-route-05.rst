bank-route-05: the rebuilt bank's global and detailed route (ended unfinished by the stop)
=====================================================================================

``make -C flow bank-route BANK_ROUTE_CORES=10`` on bank-cts-08 (the bank synthesized in the RTL's polarity, placed with the pin-edge keep-out, tree and repair). Started at the beginning of the session; a chain waits behind it for the final stage, the ECO stage, the final views and the bank's whole sign-off run.

Global route (31 min in all, 22 of them in the repair)::

    M2   242896  110223  45.38%  0 / 0 / 0
    M3   328233  187156  57.02%  0 / 0 / 0
    M4   252743   92326  36.53%  0 / 0 / 0
    M5   241118   82524  34.23%  0 / 0 / 0
       0* |  ... | -150.032 |   -27917.5 |   -32732.0 |    879 | g_set\[13\].g_way\[3\].u_line.u_tag_gate.u_icg_part1/ENA
    final |  ... |    0.302 |   -15161.9 |        0.0 |      0 | g_set\[9\].g_way\[3\].u_line.u_tag_gate.u_icg_part3/ENA
    [INFO RSZ-0032] Inserted 117 hold buffers.
    [INFO FLW-0009] Clock tex_clk slack -45.894

Overflow is 0. The repair, with the tree's parasitics from the global route, began at -150.0 ps on 879 endpoints (tag-line clock-gate enables) and ended at +0.30 ps with none failing, with 117 hold buffers (hold +10.06 ps, the margin); after the repaired nets were routed again, the flow's report read -45.9 ps.

Detailed route (10 threads), violations after each iteration::

    iteration 0   25,229   (33 min)
    iteration 1    8,641   (48 min)
    iteration 2    8,160   (49 min)
    iteration 3    3,062
    iteration 4    1,833
    iteration 5    1,406
    iteration 6    1,154
    iteration 7      972 at 90%, ended by the stop

Iteration 0's violations were mostly on M2 and M3: end-of-line keep-out 5,367 on M2, metal spacing 3,623 on M3, shorts 2,649 on M2. The first pass's bank routed at about 23 minutes an iteration at four threads (bank-route-02); why this one is about five times slower is not established. Candidates, not verified: about 405 clock-gate copies and 831 gate front buffers among the cells (a third candidate, the clock nets held to M4 and M5, is withdrawn below).

Correction (read after this run): the clock layers M4 and M5 are not new in this pass. The platform's default clock layers run from M4 (its MIN_CLK_ROUTING_LAYER) to the bank's top layer, M5, so the first pass's bank routed its clock on the same pair; that candidate is withdrawn. The next route (rebuild-01's bank) keeps more of M2 and M3 free at the global route (``flow/tex_bank/pre_grt.tcl``).
