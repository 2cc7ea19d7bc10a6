bank-route-09: the detailed route of bank-grt-07, clean, and the bank's ECO stage on it
=========================================================================================

On bank-grt-07's global route (variant ``spread``, since made the bank's base results): the detailed route at 10 threads with ``DETAILED_ROUTE_END_ITERATION=13``, then the flow's final stage and GDS at 8 threads, then ``make -C flow bank-eco`` (threshold swaps alone, 6 threads). Files of commit 5bd05e8 (placement density and repair rounds); the results were touched in stage order once they had become base, since the global route's hook changed after the run only in its message number and its reports.

The route converged in 12 iterations without reaching its end::

    18944 5223 4413 942 291 38 32 32 1 1 1 0
    [INFO DRT-0199]   Number of violations = 0.
    Elapsed time: 2:18:17[h:]min:sec. CPU time: user 63669.95 sys 487.73 (773%). Peak memory: 15690744KB.

and the extracted final database meets setup at every corner before the ECO stage::

    tns max 0.00
    wns max 0.00
    bank eco state, before: setup/hold slow 6.6/23.0, typical 153.1/16.3, fast 217.7/8.0 ps, setup tns 0.0 ps, 0 setup endpoints failing, 0.9 min
    vt swap: slew pass 1, 48 pins over their limit at slow, 4 drivers, 4 swapped
    vt swap: slew pass 2, 28 pins over their limit at slow, 2 drivers, 0 swapped
    bank eco: 4 cells swapped, 588 of 27974 logic cells SLVT (2.1%)

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-route-08, bank-eco-07
     - bank-route-09
   * - detailed route, violations left
     - 38 after iteration 13 (ended there)
     - 0 after iteration 11
   * - detailed route, wall time at 10 threads
     - 3 h 48 min
     - 2 h 18 min
   * - violations after iteration 0 / 3
     - 21,910 / 2,078
     - 18,944 / 942
   * - setup SS before the ECO stage
     - -164.7 ps
     - +6.6 ps
   * - hold SS / TT / FF
     - +23.5 / +13.9 / +7.4 ps (after the ECO stage)
     - +23.0 / +16.3 / +8.0 ps
   * - cells swapped by the ECO stage, SLVT share
     - 3,496, 12.2%
     - 4, 2.1%
   * - slew pins over 320 ps at SS
     - 32 after the ECO stage (worst 403.8 ps)
     - 48 before and 28 after the ECO stage (worst 321.6 ps before)
   * - hold buffers (repair lines at the tree and the global route)
     - \-
     - 77 + 6 + 24

The remaining slew pins are driven by cells that the swaps leave alone (clock cells, clock gates, or cells already SLVT). The whole sign-off run on this database is signoff-bank-07.

.. image:: bank-route-09.png

The picture is the eco variant's final database, drawn by ``scripts/layout_shapes.tcl`` and ``scripts/layout_picture.py`` at 4 pixels a micron, as bank-route-08's: the two data macros in the north middle, flops dark grey and other cells light grey, the lookup queue blue, the clock-gate copies in colour, the pins red.
