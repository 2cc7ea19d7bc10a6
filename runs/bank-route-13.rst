bank-route-13, bank-eco-11 and signoff-bank-11: the bank's route, its one marker removed
=========================================================================================

The bank's detailed route from its global route (the same ``5_1_grt.odb`` as
bank-route-11's, rebuilt from an empty build folder) was cut off by the end of
a session twice: in iteration 8, and in iteration 13 (bank-route-12, at
12 threads beside the top's trials). It ran a third time:
``make -C flow bank-final BANK_ROUTE_CORES=12``, from 07:29 to 14:12 UTC on
2026-12-25, beside trial global routes of the top at two and three threads.

The violation counts after each of the 21 iterations equal bank-route-11's:
18,572, 5,414, 4,629, 921, 273, 130, 88, 44, 41, 39, 20, 13, 13, 2, 2, 2, 1,
1, 1, 1 and 1. The detailed route took 6 h 32 min: pin access 3 min 44 s, iterations 0 to 6
14 to 31 minutes each, iteration 7 1 h 22 min (the machine's load stayed
near three cores then), 8 to 12 10 to 22 minutes, the stubborn-tile
iterations 13, 16 and 19 29, 15 and 9 minutes, and the others about a minute.
bank-grt-09's route of the same global route had taken 2 h 39 min at 12
threads with the machine to itself.
The one marker left is bank-route-11's: M3 spacing between ``VSS`` and
``net4388`` at (17.63, 54.00) um, against the M3 pad of the via stack from the
M2 rail to the M5 strap at x 17.58 um.

ECO stage (bank-eco-11, ``make -C flow bank-eco``, 6 min 23 s)
---------------------------------------------------------------

Its first run stopped at the marker: ``[ERROR FLW-0900] bank eco: marker
without a box``. The router writes ``bbox = (17.6250, 53.9830) - (17.6400,
54.0170) on Layer M3``, and the parser of ``flow/common/supply_stack_trim.tcl``,
and the test case written for it, had spaces inside the brackets. Both now
take the router's form (commit bc17610); ``make supply-stack-trim`` passes
and fails on its bad report as before. The stage then ran::

    bank eco state, round 1, after setup swaps: setup/hold slow 2.3/23.6, typical 168.0/14.5, fast 232.4/7.6 ps, setup tns 0.0 ps, 0 setup endpoints failing, 1.6 min
    bank eco: 1 router violations left
    bank eco: VSS stack M2-M5 at (17.580, 54.000) removed, 3 vias and 1 patches, for a Metal Spacing marker on M3
    bank eco: 64 cells swapped, 605 of 28124 logic cells SLVT (2.2%)

Sign-off
--------

``signoff run signoff/tex_bank.toml -j 8 --record --out build/signoff/signoff-bank-11``
(about 18 minutes, beside the top's synthesis, floorplan and placement):

::

    FAIL  routing      6 of 7 items passed, 408 s
            fail pending/*: nothing fails under the pending row tex_bank:routing: remove the row
    SIGNOFF FAIL tex_bank (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

The routing check's own items all passed: 0 violations, 0 shorts, 0 of
28,526 signal nets open. The failure is the pending row for the marker,
which no longer fails, so the row was removed. Every other check passed.

.. list-table::
   :header-rows: 1

   * - Check (signoff-bank-11)
     - Figure
   * - setup func SS / TT / FF
     - +2.3 / +168.0 / +232.3 ps (worst SS: ``bypass_allocate[0]`` into a tag gate enable)
   * - hold func SS / TT / FF
     - +23.6 / +14.5 / +7.6 ps
   * - port-register skew SS / TT / FF
     - 36.3 / 29.4 / 26.1 ps against 45.5 (0 of 1,517 over), mean 304.7 ps at SS
   * - register clock slew, TT
     - 48.9 ps against 60 (0 of 4,491 over)
   * - routing
     - 0 violations, 0 shorts, 0 of 28,526 nets open
   * - metal trace, DRC deck
     - 0 shorts, 0 of 28,528 nets open; 258 rules on 36 of 140 windows, clean
   * - static drop
     - 0.25% VDD (1.75 mV), 0.51% VSS (3.57 mV), at 22.89 mW
   * - bench, coverage, mutants, gate simulation, equivalence, crossings
     - pass (mutants: one survivor, the lookup queue's, as before)

The layout is bank-route-11's but for the via stack: the picture
``scripts/layout_picture.py`` draws of the ECO stage's final database is
byte for byte ``runs/signoff-bank-10.png``.

signoff-bank-12, the same run with the row removed (about 24 minutes, beside
the top's placement and a trial global route)::

    PASS  routing      6 of 6 items passed, 1154 s
    SIGNOFF PASS tex_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
