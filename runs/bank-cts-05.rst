bank-cts-05: the bank's tree, repaired
======================================

bank-cts-04 again (``make -C flow bank-cts``, four threads, from the same placement), with the hook's fixes: scan inputs buffered before the repair, the split buffers left free until the crossings are split again, and two checkpoints.

The tree and the repair, slow corner for setup, fast for hold, placement parasitics::

    [INFO FLW-0957] 3032 registers back on 141 clock gates
    [INFO FLW-0961] 8 scan input ports buffered
        final | 0 | 319 | 16 | 0 | 9 | +0.1% | 0.120 | 0.0 | 0.0 | 0 | u_queue.g_entry\[0\].u_gate.u_icg/ENA
    Took 1609 seconds: repair_timing ... -setup -skip_buffer_removal -repair_tns 30
    [INFO RSZ-0046] Found 2128 endpoints with hold violations.
           10 | 0 | 15 | 0 | +0.0% | -80.848 | -20990.660 | g_set[11].g_way[3].u_line.tag[21]$_DFF_P_/SI
        final | 0 | 1247 | 0 | +3.5% | 10.012 | 0.000 | fill_data_q[178]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 1247 hold buffers.
    Took 3439 seconds: repair_timing ... -hold -skip_buffer_removal
    [INFO FLW-0941] 4 signal nets split around the data macros

The stage took 86 minutes and wrote ``4_1_cts_tree.odb``, ``4_1_cts_repaired.odb`` and ``4_cts.odb``. Setup was met (+0.12 ps, 319 cells resized, 16 buffers) and hold too (+10.0 ps, the hold margin, with 1,247 buffers, 3.5% of the area).

With the scan inputs buffered, the hold repair's worst endpoint again stood still for most of the run (-80.8 ps, a tag flop's scan input fed by another flop), and the repair took 3,439 s against 2,786 s. The scan ports were not the cause. Not verified, but consistent with both runs: the repair limits the delay it adds on a net by the setup slack of the net's driver, and a flop whose output also feeds a setup-critical functional path leaves little room for the buffer on its scan branch. The spread between the gated tag flops and the free flops that feed their chains (bank-cts-03: gated mean 452 ps, free 406 ps) is what needs the buffers. Open: order the chains so that a scan input is fed from a flop under the same gate, or give each chain hop its own buffer, and measure the repair again.

Measured on ``4_1_cts_tree.odb`` with ``scripts/clock_report.tcl`` (slow corner, placement parasitics): registers 321 to 513 ps, mean 405 ps; the two data macros at 413 and 420 ps. The top's tree hangs the bank pins 405 ps ahead of its own flops.
