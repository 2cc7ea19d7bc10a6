top-grt-08: early clock subtrees raised to the median by delay buffers (trial, withdrawn)
========================================================================================

On top-place-08 (commit 9607366's placement, as top-grt-07), as the flow variant ``bal``: ``make -C flow top-cts top-grt TOP_VARIANT=bal CLOCK_BALANCE_SINKS=40 CLOCK_BALANCE_QUANTILE=0.5`` with the bank's tree views at 409 ps, 4 threads. The question: do early subtrees, brought up to the median of the subtrees' mean arrivals, take the misses that come from clocks apart (106 of the 160 register paths of top-grt-07)? top-cts-07's scratch analysis had tried the 90th percentile (1,819 buffers).

::

    [INFO FLW-0988] balance pass 0: 704 subtrees, means 457.1 to 648.8 ps, target 517.3
    [INFO FLW-0989] 117 delay buffers ahead of subtrees of at most 40 sinks
    tex_clk free flops        4220  min  693.7  mean  749.7  max  879.3      (tree)
    gated flops               4736  min  711.0  mean  764.5  max  836.3
        final |      37 |    1216 |      105 |      5 |    71 |    +0.0% | -103.141 |    -7249.9 |    -1658.3 |     86 | u_front.u_dispatch.disp_set\[25\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 2120 hold buffers.
    [INFO FLW-0981] global route before repair: setup -239.7 ps, hold -98.0 ps
    [INFO FLW-0983] global route after repair: setup -135.5 ps, hold -91.8 ps
    tns max -20427.6
    tex_clk free flops        4220  min  698.8  mean  778.9  max  889.7      (global route)
    gated flops               4736  min  710.5  mean  777.8  max  884.8

.. list-table:: against top-grt-07
   :header-rows: 1

   * - Figure
     - top-grt-07
     - top-grt-08
   * - registers at the global route
     - 686.3 to 891.1 ps
     - 698.8 to 889.7 ps
   * - setup after the tree's repair
     - -104.5 ps, 93 endpoints
     - -103.1 ps, 86 endpoints
   * - hold buffers after the tree
     - 1,804
     - 2,120
   * - setup at the global route after repair
     - -86.8 ps, TNS -8.6 ns
     - -135.5 ps, TNS -20.4 ns

The gated flops' early end rose by 24 ps and the late end did not move, so the spread fell by 14 ps, for 117 buffers and 316 more hold buffers; setup at the global route is worse. Withdrawn: ``CLOCK_BALANCE_SINKS`` stays 0. The spread's late end (the west strip's gated groups, the pass-through's south row) is what a next tree must take down.
