bank-route-08: the bank's detailed route ended after iteration 13, and its final stage
=====================================================================================

On bank-route-07's global route (the same database, kept in the build folder): ``make -C flow build/tex_bank/results/asap7/tex_bank/base/5_route.odb BANK_ROUTE_CORES=10`` with the detailed route ended after iteration 13 (``BANK_DRT_END_ITERATION``, commit b28dfc1), then ``make -C flow bank-final NUM_CORES=8``. A first start of the same route without the end was stopped in its iteration 1, once its iteration 0 had given bank-route-07's 21,910 violations again.

Cause of the end: bank-route-07 reached 38 violations after iteration 13 (3 h 40 min) and 34 after iterations 14 and 15, and its iteration 16 had run 41 minutes when the session ended, so the route alone did not finish within a session. The violations that the route leaves go to the ECO stage, which routes again the nets that the router's report names.

The route repeated bank-route-07 iteration for iteration at the same thread count::

    21910 7188 6683 2078 1131 786 604 522 438 262 186 110 64 38
    [INFO DRT-0199]   Number of violations = 38.
    Viol/Layer          M2     M3     M4
    Metal Spacing        4     26      1
    Short                4      2      1
    Elapsed time: 3:48:33[h:]min:sec. CPU time: user 72949.87 sys 414.53 (534%). Peak memory: 14566780KB.
    [INFO ANT-0002] Found 0 net violations.

The last iteration took 16 min 30 s of wall time for 17 min 29 s of CPU time, so one worker held it. The final stage took 3 minutes (GDS, SPEF, netlist), and its report, with the extracted parasitics, reads::

    tns max -79469.09
    wns max -164.70

against +0.18 ps after the global route's repair and -123.4 ps once the repaired nets were routed again (bank-route-07). The worst path runs from ``b2_tile[31]`` through an ``OAI21x1`` that drives 28.9 fF at 310 ps of slew into a clock-gate enable (``u_bk2_gate.u_icg_east_part3``), so the long nets that the detailed route made are left to the ECO stage's slew and setup repair.

.. image:: bank-route-08.png

The picture is this run's final database, drawn by ``scripts/layout_shapes.tcl`` and ``scripts/layout_picture.py`` at 4 pixels a micron: the two data macros in the upper middle, flops dark grey and other cells light grey, the hold buffers red-orange, the lookup queue blue, the clock-gate copies of three gates green, purple and yellow, the pins red.

Not run in this record: the ECO stage and sign-off, which have records of their own.
