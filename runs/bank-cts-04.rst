bank-cts-04: the committed bank tree repaired, then lost to ODB-0370
====================================================================

The bank was rebuilt from synthesis on a new machine (``make -C flow bank-place``, then ``bank-cts``, four threads) with the clock gates of bank-cts-03 and the post-tree hook that repairs design, setup (the worst 30% of endpoints) and hold, with the split buffers free to be resized.

Placement reproduced bank-place-03 exactly: WNS -2.70 ps, TNS -2.70 ps at the slow corner with ideal clocks, 55% utilization.

The tree's own report and the repair, slow corner for setup, fast for hold, placement parasitics::

    [INFO FLW-0955] clock gate u_tap_gate.u_icg copied into 32 gates of at most 26 sinks
    [INFO FLW-0951] clock net tex_clk split into 130/477/993 sinks west, east and south
    [INFO FLW-0957] 3032 registers back on 141 clock gates
    [INFO RSZ-0094] Found 795 endpoints with setup violations.
           0* | ... | -277.400 |   -54828.0 |   -20732.5 |    795 | u_queue.g_entry\[0\].u_gate.u_icg/ENA
       final | ... |    0.120 |        0.0 |        0.0 |      0 | u_queue.g_entry\[0\].u_gate.u_icg/ENA
    Took 1527 seconds: repair_timing ... -setup -skip_buffer_removal -repair_tns 30
    [INFO RSZ-0046] Found 2128 endpoints with hold violations.
            0 | ... | -113.927 | -21854.492 | g_set[15].g_way[3].u_line.tag[21]$_DFF_P_/SI
         2650 | ... |  -35.610 |   -761.211 | g_set[12].g_way[3].u_line.tag[18]$_DFF_P_/SI
        final | ... |   10.012 |      0.000 | fill_data_q[178]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 1263 hold buffers.
    Took 2786 seconds: repair_timing ... -hold -skip_buffer_removal
    [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance place_side_far_11

Setup was met with 319 cells resized and 16 buffers, and hold with 1,263 buffers (3.5% of the area), nearly all on scan inputs of the tag flops, whose gates clock them after the free flops that feed their chains. The hook then set the split buffers dont_touch again before splitting the nets that the repair had led across the macros, and the split needed to move one of those buffers' inputs. The stage failed after 75 minutes and wrote no database.

For the first 2,000 passes the hold repair's worst endpoint stayed at -83.8 ps on one scan input, and the scan inputs were taken for the cause, since a ``scan_in`` port joined straight to its first flop cannot be buffered by hold repair. Run bank-cts-05 showed that this was not the cause (see there).

Fixes in ``flow/tex_bank/post_cts.tcl``: the scan inputs are buffered before the repair (``flow/common/scan_ports.tcl``, which ran only before global routing; this did not shorten the repair); the split buffers stay free until the crossings are split again; the built tree is written as ``4_1_cts_tree.odb`` before repair, so that the top's tree can start from views of it, and the repaired database as ``4_1_cts_repaired.odb``.
