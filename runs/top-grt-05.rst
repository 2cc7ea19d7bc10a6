top-grt-05: the global route of top-cts-09
==========================================

``make -C flow top-grt TOP_TREE_VIEWS=build/tex_bank_cts_views BANK_INSERTION_PS=409`` on top-cts-09's repaired tree (trial on the bank's tree views). The stage measures and does not repair (``SKIP_INCREMENTAL_REPAIR = 1``). 32 min 37 s, 20 min of it in the global router's extra iterations::

    M2    856017   277385   32.40%   0 / 0 / 0
    M3   1039308   458703   44.14%   0 / 0 / 0
    M4    822310   210739   25.63%   0 / 0 / 0
    M5    765112   324651   42.43%   0 / 0 / 0
    M6   1845266   428094   23.20%   0 / 0 / 0
    M7   1774271   425631   23.99%   0 / 0 / 0
    tex_clk free flops        4219  min  742.4  mean  784.5  max  868.6
    gated flops               4737  min  685.9  mean  778.2  max  881.2
    clock gates                354  min  594.1  mean  727.9  max  836.9
    memories                     5  min  806.5  mean  821.4  max  837.3
    tns max -167422.8
    wns max -412.2
    worst slack min -97.7

Overflow is 0. With the clock nets routed, all registers span 686 to 881 ps (195 ps; 284 ps in top-grt-04), 39 ps later on average than the tree's estimate.

Setup is -412.2 ps, on scan enables: the repair at the tree held scan_en's trunk for its hold repair, and nothing repairs it at this stage. The skew split on this database (global-route parasitics, 2,000 paths reported, the limit): 1,320 register to register, only 51 of which meet with equal clocks, so at this stage the misses are logic and wire, not skew; 861 of them in the miss request queue (mean -63.0 ps, worst -104.5 ps, from the miss result into the queue's address entries), 234 in the miss slot table, 115 in the output buffer; 659 from or to ports: 267 ``texel_data`` outputs from the output buffer's read pointer (worst -123.4 ps), scan_en 178, lsu_in 85, and the inputs into clock-gate enables (quad_valid -205.7 ps into the quads-in-flight count and -171.9 ps into the skid buffer's gates, l2_fill_valid -169.6 ps into the fill path's arrival gates). Hold is -97.7 ps on a scan enable.

This stage left the repair to the detailed route's ECO; with 1,320 register paths failing on logic and wire, a detailed route of this database is not started (the issue's bar is setup within about 5% of the period).

A repair on this database, as a scratch analysis outside the flow (``repair_timing -setup -repair_tns 50`` with global-route parasitics, the tree's buffers held, 4 threads, about 100 minutes; its result was not written back): setup from -407.0 ps and -165.5 ns to -43.5 ps and -10.7 ns, 594 endpoints below zero afterwards, of which 356 are the pass-through bus's first stage (lsu_stage1, from lsu_in), 78 the fill path, 71 the front end; the miss request queue keeps 6. So the queue's misses at this stage are the stage's missing repair, not a reason for an RTL change; the pass-through inputs are open.
