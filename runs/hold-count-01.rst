hold-count-01: hold buffers counted in the databases
====================================================

The records of the second pass took the hold-buffer counts from the resizer's own ``RSZ-0032`` line, which reports only part of what a hold repair of several passes inserts. ``scripts/hold_count.tcl`` counts the instances that the resizer names ``hold*`` and the instances of the kit's hold cells (``HB*``) in a database. It was run on the databases of bank-cts-09, bank-route-07's global route, top-cts-11, top-grt-09 and top-route-04, which were still in the build folder::

    HOLD_COUNT_ARGS="$B/4_1_cts.odb $B/4_cts.odb $B/5_1_grt.odb $T/4_1_cts.odb $T/4_cts.odb $T/5_1_grt.odb $T/6_final.odb" \
      openroad -no_init -no_splash -threads 1 -exit scripts/hold_count.tcl

    HOLD_COUNT .../tex_bank/base/4_1_cts.odb: 0 instances named hold*, 0 hold cells (HB*), 28762 instances
    HOLD_COUNT .../tex_bank/base/4_cts.odb: 673 instances named hold*, 672 hold cells (HB*), 29479 instances
    HOLD_COUNT .../tex_bank/base/5_1_grt.odb: 807 instances named hold*, 671 hold cells (HB*), 29699 instances
    HOLD_COUNT .../cribyn_tex/base/4_1_cts.odb: 0 instances named hold*, 0 hold cells (HB*), 63679 instances
    HOLD_COUNT .../cribyn_tex/base/4_cts.odb: 5304 instances named hold*, 5295 hold cells (HB*), 69078 instances
    HOLD_COUNT .../cribyn_tex/base/5_1_grt.odb: 5791 instances named hold*, 5609 hold cells (HB*), 69795 instances
    HOLD_COUNT .../cribyn_tex/base/6_final.odb: 5791 instances named hold*, 5609 hold cells (HB*), 175753 instances

.. list-table:: hold buffers, reported and counted
   :header-rows: 1

   * - Run
     - ``RSZ-0032`` line
     - Counted (``hold*``)
   * - bank-cts-09 (after the tree)
     - 2
     - 673
   * - bank-route-07 (global route)
     - 134
     - 807 (134 new)
   * - top-cts-11 (after the tree)
     - 21
     - 5,304
   * - top-grt-09 (global route)
     - 0
     - 5,791 (487 new)

The line is right where the repair ends in one pass (bank-route-07) and short where it runs in several. Counts of earlier runs that were taken from it (top-cts-03 to top-cts-09, top-grt-07, top-grt-08, bank-cts-04 to bank-cts-08, bank-route-03 to bank-route-06) are not known to be complete, and their databases are gone.

What the top's count shows: the repair after the tree pads the input ports' first stages (``lsu_in``, ``l2_fill_data``, ``quad_data``) with two or three ``HB4xp67`` each. The port budgets count from the reference register at the mean arrival with a minimum input delay of 0, and the 5% derates on about 600 ps of tree that the reference and a port register do not share give no reconvergence credit, so the fast corner asks for about 100 ps of hold delay at these registers (top-cts-11's database: ``lsu_stage1[3]`` late at 423.8 ps against the reference's early 321.0 ps). Three ``HB4xp67`` give 110 ps there and 276 to 379 ps at the slow corner, where the same paths then miss setup by 42.7 to 66.7 ps on top-route-04.
