bank-cts-09: the bank's tree built of LVT buffers and clock gates
=================================================================

Commit f4f96d3 (on the files of commit 296ccc9 otherwise): the bank's tree cells are LVT (``CTS_ARGS`` buffer list and root buffer, ``CLOCK_GATE_CELL = ICGx4_ASAP7_75t_L``, the column and band buffers of ``clock_sides.tcl``, the subtree buffers of ``post_cts.tcl``, the ECO stage's clock buffer). Cause: every picosecond of the bank's insertion delay is carried by the top's tree with 5% derates on it, and the RVT tree of the second pass read 446.8 to 523.2 ps (mean 481.7) at the global route (bank-route-06). The build folder was empty (new session, cache lost), so the bank was rebuilt from the committed files: ``make -C flow bank-place NUM_CORES=8`` (5 min 31 s from synthesis, ``tns max -7.97`` as rebuild-02), ``make -C flow bank-views``, ``make -C flow bank-cts NUM_CORES=8`` (3 min 41 s), ``make -C flow bank-cts-views NUM_CORES=1``.

Tree and repair::

    [INFO FLW-0995] 412 gates with their subtree moved in front, 0 front buffers added for balance
        final |       0 |     279 |        6 |      0 |     3 |    +0.0% |    2.085 |   -12324.4 |        0.0 |      0 | bypass_pending\[1\]$_DFF_P_/D
        final |       1 |       2 |            0 |    +1.0% |  10.031 |   0.000 | b2_taps[4]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 2 hold buffers.

Against bank-cts-08 (RVT tree): setup after the repair +2.09 ps against +0.46 ps, the setup repair 88 s against 1,072 s. The resizer's line reads 2 hold buffers (bank-cts-08: 11), but the database holds 673 (hold-count-01); bank-cts-08's count is not known.

``scripts/clock_report.tcl`` on ``4_cts.odb`` (slow corner, the platform's placement estimate, which prices clock wires at the platform's 51 ohm/um, not the tree's M4-M5 estimate that bank-cts-08's table used, so the two are not comparable)::

    clock_report: tex_clk slow macro u_mem_high.u_macro/clk arrival 347.6 (early 322.2 late 373.0)
    clock_report: tex_clk slow macro u_mem_low.u_macro/clk arrival 380.6 (early 354.4 late 406.9)
    clock_report: tex_clk slow registers 4491 min 282.4 mean 320.5 max 372.1

At the global route (bank-route-07) the registers read 325.4 to 454.4 ps with a mean of 371.7 in the same report, and 372.8 to 454.4 ps by their late arrivals, against 446.8 to 523.2 ps (mean 481.7) for the RVT tree in bank-route-06. bank-route-06's figure came from a scratch analysis whose script was lost with the cache, so its method is not known to be the same; the difference, about 110 ps of mean insertion delay, is an estimate.
