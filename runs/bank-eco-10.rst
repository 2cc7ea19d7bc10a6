bank-eco-10: routing signoff-bank-09's two violations again in the ECO stage
===========================================================================

signoff-bank-09 failed only on routing: its detailed route (bank-grt-09) ended after iteration 13 with two metal spacing violations in the west column, both between a supply strap and a net (``VDD`` against the tag clock net ``g_set[12].g_way[2].u_line.tag_clk_part1`` on M4 at 6.9, 39.1 um; ``VSS`` against ``net4388`` on M3 at 17.6, 54.0 um). The ECO stage was given the route's report (``ECO_IN_DRC``) and a shared procedure (``flow/common/drc_reroute.tcl``, commit fa35b95) that clears the wires of the nets that a report names and routes again, in rounds. A clock net whose other party is a supply net is routed again too, on the layers its tree was built for (M4, M5).

``make -C flow bank-eco`` (six threads), lines from its log:

::

    bank eco state, round 1, after setup swaps: setup/hold slow 2.2/23.6, typical 168.0/14.5, fast 232.4/7.6 ps, setup tns 0.0 ps, 0 setup endpoints failing, 0.8 min
    bank eco: 2 router violations name 2 nets; 2 lose their wires (round 1): g_set\[12\].g_way\[2\].u_line.tag_clk_part1 net4388
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 30% with 2579 violations.

The detailed router did not keep the other 28,524 nets' wires: it assigned tracks to every net and routed the whole bank again, as the base route does (4,273 violations at 30% of its iteration 0). The run was stopped about ten minutes into that iteration; a route of the whole bank costs 2 h 39 min at twelve threads (bank-grt-09). So the rounds are off by default at both levels (``BANK_ECO_DRC_ROUNDS``, ``TOP_ECO_DRC_ROUNDS``), and the bank's route instead runs on past iteration 13, to iteration 20 (``BANK_DRT_END_ITERATION``), where bank-grt-09's iterations 8 to 12 took 4 to 10 minutes each: bank-route-11.
