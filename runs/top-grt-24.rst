top-grt-24, top-grt-25: the top's tree and global route on the routed bank's views, with and without edge trees
==============================================================================================================

Both start from the top that the closing ``make signoff`` of the last session had synthesized and placed on the routed bank's views (build folder ``cribyn_tex``, commit 85fd6cc's flow; placement unchanged here). The tree reads signoff-bank-09's final views, with the bank pins hung by that bank's mean register arrival at SS, 304.7 ps (``build/checks/bank_clock/tex_bank_slow.log``). Both ran ``make -C flow top-grt`` with ``TOP_TREE_INPUTS=`` given on the command line, so that the run did not start the bank's ECO stage, which was in progress beside it: top-grt-24 with the edge trees (``TOP_STRIP_TREES=1``, four threads), top-grt-25 without them (variant ``nostrip``, a copy of the placed top, six threads).

.. list-table::
   :header-rows: 1

   * - Figure (SS, tool's own)
     - top-grt-24, edge trees
     - top-grt-25, no edge trees
   * - tree: flops' mean, delay buffers
     - 713 ps, 48 (edges 544 flops each, 204.0 and 186.7 ps below their roots)
     - 657 ps, 36
   * - after the tree's repair: setup WNS / TNS
     - -177.1 ps / -12.36 ns
     - -101.1 ps / -8.17 ns
   * - hold buffers after the tree
     - 3,677
     - 3,873
   * - global route before repair: setup / hold
     - -233.3 / -40.6 ps
     - -210.6 / -18.5 ps
   * - after the global route's repairs: setup / hold
     - -137.4 / -17.2 ps
     - -105.0 / -7.3 ps
   * - setup TNS after the repairs
     - -14.12 ns
     - -3.26 ns
   * - failing endpoints in the skew split
     - 303
     - 230
   * - overflow
     - 0
     - 0

**top-grt-24.** The worst misses are the front end's skid and stage 3 clock gate enables from ``u_front.stage4_valid``: the launching flop is clocked at 867.7 ps (its leaf behind a ``repair_clock_nets`` buffer that takes 122.6 ps), the gate at 540.7 ps, so the skew costs 214 to 244 ps against a zero-skew slack of +100 to +130 ps. Behind them come ``u_front.u_dispatch.disp_set`` (47 endpoints) from ``bank_cycle[1]``, whose output carries a hold cell of 134.7 ps at SS (zero-skew -114.6 ps), and stage 3's adders (53).

**top-grt-25.** The worst misses are data paths: ten ``u_miss.u_table.entry[1]`` bits from ``used[19]`` at -105.0 ps (zero-skew -153.9 ps), where a ``NAND2x1`` drives 21.0 fF at 335.8 ps of slew, over the limit, and a ``NOR2x1`` behind it takes 173.7 ps. The setup repair had reached -49.2 ps on that database; the hold repair's legalisation then moved cells by up to 16.6 um, and the second slew repair's reroute left these paths where no setup repair saw them again. Then come ``lsu_stage1`` (109 endpoints, -35.2 ps worst) and ``u_miss.u_fill.arrive_data`` (70, -36.8 ps), port paths.

Decision: the edge trees are off again (commit c7b2d10), and the global route's repair ends with setup rounds on the final wires (``TOP_GRT_CLOSING_ROUNDS``, ``flow/cribyn_tex/grt_repair.tcl``): top-grt-26. Neither database was routed: both are far from the 5% of the period within which a detailed route starts.

top-grt-26: setup repaired again on the final wires
---------------------------------------------------

top-grt-25's tree (variant ``nostrip``, six threads), with the global route's repair ending in setup rounds after the last hold repair (commit c7b2d10, two rounds):

::

    [INFO FLW-0966] top global route, after the second slew repair: setup -105.0 ps, hold -10.5 ps
    [INFO FLW-0978] top global route, closing round 1, rerouted: setup -50.3 ps, hold -17.2 ps, 17 setup endpoints failing
    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (404, 60) usage=65535 limit=3400

The first round took setup from -105.0 to -50.3 ps on 17 endpoints. The second stopped in the repair's first move, when the incremental global route read an edge usage of 65535, an unsigned count gone below zero; the run ended without a database. The rounds are now one (``TOP_GRT_CLOSING_ROUNDS``), followed by the hold repair: top-grt-27.

top-grt-27: one closing round, then hold
----------------------------------------

The same, with one closing round (commit of ``TOP_GRT_CLOSING_ROUNDS ?= 1``); the run repeats top-grt-26 exactly up to that round at the same six threads:

::

    [INFO FLW-0966] top global route, after the second slew repair: setup -105.0 ps, hold -10.5 ps
    [INFO FLW-0978] top global route, closing round 1, rerouted: setup -50.3 ps, hold -17.2 ps, 17 setup endpoints failing
    [INFO RSZ-0046] Found 263 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 33 hold buffers.
    [INFO FLW-0983] global route after repair: setup -50.3 ps, hold -19.8 ps

The closing round resized 159 instances (151 of them threshold swaps) and inserted 4 buffers. Left: 59 failing setup endpoints, of which 25 ``u_miss.u_fill.arrive_data`` and 16 ``lsu_stage1`` port paths (worst -38.1 ps), and 15 of the output buffer's gate enables from ``u_bank2/tap_valid`` (worst -50.3 ps, the bank output into a gate whose clock pin is early). Hold -19.8 ps is on ``lsu_in`` into ``lsu_stage1``. Overflow 0. Setup is within about 5.5% of the period, so the detailed route started from this database (top-route-05), after its variant folder was moved to ``base``, which the flow and sign-off read.
