bank-route-11 and signoff-bank-10: the bank's route run on to iteration 20
==========================================================================

bank-grt-09's route went from 13 violations to 2 at iteration 13, where ``BANK_DRT_END_ITERATION`` ended it, and routing the two nets again in the ECO stage routes the whole bank (bank-eco-10). So the route ran again from bank-grt-09's global route (the same ``5_1_grt.odb``), now to iteration 20 (commit fa35b95): ``make -C flow bank-final BANK_ROUTE_CORES=8``, beside the top's global routes and route at 4 to 11 threads.

The detailed router repeats itself at another thread count: its violation counts at 8 threads equal bank-grt-09's at 12 in every iteration up to 13 (18,572, 5,414, 4,629, 921, 273, 130, 88, 44, 41, 39, 20, 13, 13, 2). After that:

::

    [INFO DRT-0195] Start 14th guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 2.
    ...
    [INFO DRT-0195] Start 20th guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 1.
    Viol/Layer          M3
    Metal Spacing        1
    [INFO DRT-0267] cpu time = 19:38:47, elapsed time = 04:13:55, memory = 9952.77 (MB), peak = 12744.09 (MB)

Iterations 13, 16 and 19 are the router's stubborn-tile iterations (26 minutes for iteration 13 here, 14 at 12 threads alone); the others after 13 take under a minute. The M4 spacing between ``VDD`` and the tag clock net was repaired; the M3 spacing between ``VSS`` and ``net4388`` at (17.63, 54.00) um stayed through all seven extra iterations.

What stands there, read from the final database: the M5 supply stripe at x 17.52 to 17.64 um crosses the M2 rail at y 54.0 um, and the via stack from rail to stripe leaves a VSS pad on M3 (17.535 to 17.625 by 53.983 to 54.017 um). ``net4388`` is ``tag[22]``'s write data, one driver into the D pins of the tag flops of twelve lines (``g_set[4]`` to ``g_set[9]``, ways 1 and 2) in the west column, and its M3 wire passes that pad. The cause is the via stack's M3 pad in a column that the tag array fills, not a want of iterations.

The ECO stage then swapped 64 cells (605 of 28,124 logic cells SLVT, 2.2%): setup -32.1 ps before, +2.3 ps after at SS; +168.0 ps TT, +232.4 ps FF; hold +23.6 / +14.5 / +7.6 ps. Bank chain: bank-eco, bank-final-views, the bank clock log, then ``signoff run signoff/tex_bank.toml -j 6 --record --out build/signoff/tex_bank_10`` (signoff-bank-10, 14 min 24 s; runs/signoff.csv renewed from it):

::

    OPEN  routing      5 of 6 items passed, 608 s
            fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: VSS and net4388 at 17.633 54.000 um [open: ...]
    SIGNOFF OPEN tex_bank (not signed off): 27 passed; open: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check (signoff-bank-10)
     - Figure
   * - setup func SS / TT / FF
     - +2.3 / +168.0 / +232.3 ps (worst: ``bypass_allocate[0]`` into a tag gate enable)
   * - hold func SS / TT / FF (shift alike)
     - +23.6 / +14.5 / +7.6 ps
   * - port-register skew SS / TT / FF
     - 36.3 / 29.4 / 26.1 ps against 45.5 (0 of 1,517 over), mean 304.7 ps at SS
   * - register clock slew, TT
     - 48.9 ps against 60 (0 of 4,491 over)
   * - slew, capacitance
     - 0 pins over (worst 270 ps at SS, against 320)
   * - routing
     - 0 shorts, 0 of 28,526 nets open; one M3 spacing (above)
   * - metal trace, DRC deck
     - 0 shorts, 0 opens; 258 rules run, clean
   * - static drop
     - 0.25% VDD, 0.51% VSS, at 22.94 mW on the workload
   * - bench, coverage, mutants, gate simulation, equivalence
     - pass

Three well-founded attempts have now left this one violation: bank-grt-09's route to iteration 13, bank-eco-10's route of the two nets (which routes the whole bank), and this route to iteration 20. It stays in ``signoff/pending`` with its cause. Not tried: a keep-out on M3 round the supply via stacks in the tag column, or a via stack that leaves no M3 pad there; either needs a new floorplan and a whole route of the bank.

.. image:: signoff-bank-10.png

The picture is the bank's final database after its ECO stage (``scripts/layout_shapes.tcl``, ``scripts/layout_picture.py``, 4 pixels a micron): the two data macros in the middle and the standard cells around and below them, coloured by unit as the script lists them (hold cells, ``u_bk2_gate``, ``u_fill_gate``, ``u_queue``, ``u_tap_gate``).
