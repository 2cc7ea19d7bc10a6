top-grt-21: slew repaired again after the hold repair
=====================================================

In top-grt-20 the worst output buffer gate enable (-73.2 ps) ran through ``_79167_`` (``NAND2x1_ASAP7_75t_SL``), which drove 27.2 fF at 322.8 ps of slew, over the 320 ps limit, 199.0 ps in one stage, after the global route's hold repair; nothing repairs slew after that repair. The global route of top-grt-20's tree was run again with ``repair_design`` and a reroute after the hold repair (``flow/cribyn_tex/grt_repair.tcl``), same trial views and threads.

::

    [INFO FLW-0981] global route before repair: setup -251.0 ps, hold -55.2 ps
    [INFO FLW-0983] global route after repair: setup -53.6 ps, hold -27.9 ps
    skew split: this stage, 70 failing endpoints; 65 register to register, of which 17 meet with equal clock arrivals; clock gate enables 14, data pins 51, port paths 1, other 4

.. list-table::
   :header-rows: 1

   * - Figure
     - top-grt-20
     - top-grt-21
   * - setup after the repair
     - -98.5 ps, 105 endpoints
     - -53.6 ps, 70 endpoints
   * - output buffer gate enables failing
     - 33, worst -73.2 ps
     - 0
   * - fill engine ``read_entry``
     - -98.5 ps
     - passes
   * - hold after the repair
     - -15.5 ps
     - -27.9 ps (``u_bank3`` into ``u_return.rel_row[30]``)

The output buffer's gates and the fill engine's read now pass. What is left is the front end: the skid buffer's and stage 2's clock gates from ``stage4_valid`` (to -53.6 ps, 228 ps of skew) and the ``stage3_sum`` and ``stage3_carry`` adders (to -47.9 ps, -81.7 ps at equal arrivals). The new buffers on long bank-output wires took hold from -15.5 to -27.9 ps; these views are the bank's tree views, so the bank-output hold figures are not the routed bank's. The next run repairs hold once more after this repair (top-grt-22).
