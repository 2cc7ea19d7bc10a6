top-grt-18: the top on bank-route-09's views, from synthesis to its global route
=================================================================================

Once bank-route-09's ECO stage, final views and clock report were made (the bank chain of signoff-bank-07), the top was rebuilt on them from synthesis: ``make -C flow top-place`` (6 threads), ``top-cts NUM_CORES=5``, ``top-grt NUM_CORES=5 TOP_GRT_CORES=6``, files of commit 041f3ee (the RTL with the output buffer's gates on the write, no repair rounds). About 55 minutes.

::

        final |      46 |     358 |       17 |      1 |    16 |    -0.0% |    0.301 |        0.0 |        0.0 |      0 | u_front.u_dispatch.disp_set\[18\]$_DFF_P_/D
    [INFO FLW-0986] flops at 658 ps, bank insertion 305.3 ps, 36 delay buffers, 0 of 4 pins more than 20 ps late
        final |      13 |     559 |       36 |      2 |    40 |    +0.0% |  -29.817 |       -0.9 |     -348.4 |     23 | u_return.u_output.g_entry\[0\].u_gate.u_icg_part2/ENA
    [INFO GRT-0018] Total wirelength: 1331562 um
    [INFO FLW-0981] global route before repair: setup -110.5 ps, hold -23.0 ps
    [INFO RSZ-0032] Inserted 71 hold buffers.
    [INFO FLW-0983] global route after repair: setup -20.0 ps, hold -9.6 ps
    skew split: this stage, 18 failing endpoints; 3 register to register, of which 2 meet with equal clock arrivals; clock gate enables 0, data pins 3, port paths 13, other 2

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - top-place-13, top-cts-14, top-grt-16 (bank-route-08's views)
     - top-grt-18 (bank-route-09's views)
   * - placement, after its repair
     - -78.4 ps, 1 endpoint
     - +0.3 ps
   * - tree: flops' mean, after its repair
     - 674 ps; -96.7 ps, 169 endpoints; hold -45.4 ps
     - 658 ps; -29.8 ps, 23 endpoints; hold -4.0 ps
   * - global route: overflow, wire
     - 0, 1,320,630 um
     - 0, 1,331,562 um (M2 to M7 at 29.84%)
   * - before / after the repair
     - -103.9 / -76.2 ps (218 endpoints)
     - -110.5 / -20.0 ps (18 endpoints)
   * - hold after the repair
     - -39.6 ps
     - -9.6 ps (``lsu_stage1``), 71 hold buffers
   * - clock at the global route: free flops / gated flops / gates, mean
     - 690.9 / 691.8 / 648.1 ps
     - 678.8 / 673.8 / 628.8 ps

What is left is the input ports' first stages (``lsu_in`` into ``lsu_stage1``, to -20.0 ps; ``l2_fill_data`` into ``u_miss.u_fill.arrive_data``, to -6.3 ps) and one output buffer gate copy from ``u_bank2/res_data`` (-6.5 ps). Against top-grt-16 the inputs that changed are the bank's views and abstract and, from them, the top's synthesis, placement and tree; which of the views' arcs moved the bank-output paths was not read. Setup is 2.2% of the period, within the 5% at which a detailed route starts, so the detailed route of this database (top-route-05, 12 threads, ended after iteration 10) was started; its result is not part of this record.
