top-grt-16: the top's global route again, with its misses split by class
=========================================================================

``make -C flow top-grt NUM_CORES=4 TOP_GRT_CORES=8`` on top-cts-14's database (``-o`` on it, so that the bank's ECO and views were not redone), files of commit 5bd05e8: the global route without threshold swaps (as since commit 40db3d7), scan output buffers (commit 885ff02), and the stage's new reports, the skew split of what is left (``5_1_grt_skew_split.rpt``) and the worst paths. 24 min at 8 threads.

::

    [INFO GRT-0018] Total wirelength: 1320630 um
    [INFO FLW-0981] global route before repair: setup -103.9 ps, hold -39.6 ps
        final |      99 |     546 |       33 |      1 |    20 |    -0.0% |  -87.555 |  ...  |    186 | u_return.u_output.g_entry\[1\].u_gate.u_icg_part2/ENA
    [INFO RSZ-0032] Inserted 153 hold buffers.
    [INFO FLW-0983] global route after repair: setup -76.2 ps, hold -39.6 ps
    skew split: this stage, 218 failing endpoints; 32 register to register, of which 28 meet with equal clock arrivals; clock gate enables 1, data pins 31, port paths 116, other 70

Overflow stayed 0 (M2 to M7 at 29.65%). The figures differ from top-grt-14 (-155.3 ps before and -134.0 ps after the repair) on the same tree; the changes between them are the scan output buffers and the global route without swaps, and which of them moved the result was not separated. Hold stayed at -39.6 ps on ``u_return.u_replay.rd_taps[55]`` SI, a scan hop that the hold repair did not mend in 500 iterations.

The misses by class after the repair:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst
   * - bank outputs (``u_bank2/tap_valid`` first) into the output buffer's clock-gate enables
     - 70 (no register clock pin at the start)
     - -76.2 ps
   * - input ports: ``texel_ready`` into ``u_regs.u_sequencer.in_flight``, ``l2_fill_data`` into ``u_miss.u_fill.arrive_data``, ``lsu_in`` into ``lsu_stage1``
     - 116
     - -34.0 ps
   * - register to register
     - 32, 28 of which meet with equal clock arrivals
     - -11.2 ps

A scratch global route of the repaired database from scratch (a probe at 5 threads, placement of the flow's result, no repair) read -138.8 ps, with the same two leading classes: the output buffer's gate enables (-129.7 ps, 50 gate copies of the two entries) and ``u_front.stage4_valid`` into the dispatch credit counter (-138.8 ps, -119.7 ps with equal clocks). Its worst gate-enable path runs from the bank's clock pin at 378.8 ps through the view's 519.9 ps arc to ``tap_valid``, 88 ps of wire at 269 ps of slew over the east banks, the replay answer (two OR5, AO21, OR3, AOI21), the late select, and 55 ps of wire to a gate copy whose clock arrives at 516 ps, 158 ps ahead of the registers' mean, with 60.1 ps of library setup time. So the repair's own figure at this stage is optimistic where it reads its new nets, which led to the rounds of top-grt-17.

No detailed route followed: -76.2 ps is 8.4% of the period.
