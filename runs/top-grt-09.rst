top-grt-09: the top on LVT trees (top-place-10, top-cts-11, global route)
========================================================================

Commit f4f96d3: the top's tree cells are LVT like the bank's (``CTS_ARGS``, ``CLOCK_GATE_CELL = ICGx4_ASAP7_75t_L``, the taps, pads and root buffers of ``clock_taps.tcl`` and ``post_cts.tcl``); the repairs after the tree and at the global route bar the clock gates' SLVT and RVT versions in place of SLVT and LVT, so that the gates stay at one threshold. Cause: the port misses of top-grt-07 came from about 750 ps of tree carrying the 5% derates (an input's reference 105 ps apart between the setup and the hold check), and the bank's part of that tree is now about 110 ps shorter (bank-cts-09, bank-route-07).

Runs, all from an empty build folder: ``make -C flow top-place`` (6 threads, 14 min 41 s with synthesis and floorplan), ``make -C flow top-cts NUM_CORES=4 TOP_TREE_VIEWS=build/tex_bank_cts_views BANK_INSERTION_PS=377`` (10 min), ``make -C flow top-grt ... TOP_GRT_CORES=4`` (32 min 43 s, 13 min of it in the first route), ``make -C flow top-skew-split``. The bank pins are hung 377 ps ahead of the top's flops: bank-cts-09's views give the tree's insertion at placement parasitics, and bank-route-06 had read 18% more at the global route than at the tree (409 to 482 ps); 377 is 320.5 x 1.18 (the global-route reading of bank-route-07, 371.7 ps, came after this run started).

Placement (top-place-10) repeats top-place-08 and top-place-09 line for line::

    [INFO FLW-0996] 296 flops that drive bank lookup pins moved to their pins (67 um on average), 82 buffers of their chains removed
        final |      40 |     695 |       64 |      0 |    72 |    +0.0% |    0.022 |        0.0 |        0.0 |      0 | texel_data[51]

Tree and repair (top-cts-11)::

    [INFO FLW-0987] pass 3: flops at 614.1 ps, bank pins 214.3, 234.7, 242.9, 233.1 against 237.1
    tex_clk free flops        4220  min  571.9  mean  614.1  max  722.1
    gated flops               4736  min  583.7  mean  629.3  max  670.2
    clock gates                354  min  516.0  mean  587.3  max  635.2
        final |      17 |     638 |       45 |      3 |    54 |    +0.0% |  -18.059 |     -335.9 |      -28.6 |      7 | u_front.u_dispatch.disp_set\[31\]$_DFF_P_/D
        final |       9 |      21 |            0 |    +0.9% | -81.211 | -4217.941 | lsu_out[190]$_DFF_P_/SE
    [INFO RSZ-0032] Inserted 21 hold buffers.

Global route with its repair (top-grt-09)::

    Total          7102301       2131812           30.02%             0 /  0 /  0
    [INFO FLW-0981] global route before repair: setup -388.5 ps, hold -62.1 ps
        final |       8 |     985 |       14 |      4 |     6 |    +0.0% |  -12.817 |     -777.5 |     -857.2 |    166 | lsu_stage1\[280\]$_DFF_P_/D
    [INFO FLW-0982] 241 scan_en trunk nets held for the hold repair
        final |      25 |       0 |            0 |    +0.1% | -60.450 | -2523.984 | lsu_out[190]$_DFF_P_/SE
    [INFO FLW-0983] global route after repair: setup -52.6 ps, hold -60.4 ps
    tns max -2652.2
    tex_clk free flops        4220  min  598.4  mean  637.5  max  717.7
    gated flops               4736  min  593.7  mean  641.2  max  690.8
    clock gates                354  min  522.9  mean  597.5  max  638.8

Overflow 0 (M2 33.2%, M3 45.2%, M4 25.7%, M5 41.8%, M6 22.9%, M7 23.9%).

.. list-table:: against top-grt-07 (the same flow with RVT trees, BANK_INSERTION_PS=409)
   :header-rows: 1

   * - Figure
     - top-grt-07
     - top-grt-09
   * - flops after the tree (mean)
     - 674.6 to 879.3 ps (745.0 free)
     - 571.9 to 722.1 ps (614.1 free)
   * - setup after the tree's repair
     - -104.5 ps, 93 endpoints, -2.08 ns
     - -18.1 ps, 7 endpoints, -0.03 ns
   * - hold buffers after the tree (the resizer's line; counted, hold-count-01)
     - 1,804 (not counted)
     - 21 (5,304)
   * - setup at the global route, after its repair
     - -86.8 ps, TNS -8.6 ns
     - -52.6 ps, TNS -2.65 ns
   * - hold buffers at the global route (the resizer's line; counted, hold-count-01)
     - 98 (not counted)
     - 0 (487 new, 5,791 in all)
   * - flops at the global route
     - 686.3 to 891.1 ps
     - 593.7 to 717.7 ps
   * - failing endpoints (skew split)
     - 516
     - 264
   * - hold (scan enables, the flow's own constraint)
     - -80.0 ps
     - -60.4 ps

The skew split (264 failing endpoints): 54 register to register, 35 of which would meet with equal clock arrivals (the front end's ``stage2_active[0]`` into ``stage3_sum``/``stage3_carry``, -42.4 ps, 12 to 29 ps of it skew); 179 port paths (``lsu_in`` into the pass-through's first stage, worst -33.7 ps; ``l2_fill_data`` -24.5 ps; ``scan_en`` into the dispatch gate copies' SE pins -31.0 ps; ``quad_data`` -12.8 ps); 31 others.

The worst path, read on this database (``report_checks``, global-route parasitics, slow corner): ``texel_ready`` at the east edge (272.0, 250.9) um into ``u_return.rel_row[*]`` at the south edge of the vertical channel (127.3, 4.9) um, -52.6 ps on eight endpoints. The input meets ``u_return.u_complete.u_ao21`` (the late select of design review row L1) at (220.8, 144.2) after 49 ps; from there the completion runs through five buffers to the channel, 80.0 and 111.6 ps of it on two long wires, since the return path's replay rows and ``rel_row`` were placed at the south end of the channel. The pass-through's first stage (``lsu_in[280]``, -33.7 ps) still carries three HB4xp67 hold buffers (381 ps at SS), now with 33.7 ps to go rather than the 142 endpoints of top-grt-07.

.. image:: top-grt-09.png

The picture is this run's global-route database, drawn as top-grt-07's (``scripts/layout_shapes.tcl``, ``scripts/layout_picture.py``, 2 pixels a micron).

The detailed route (top-route-04) was started on this database: setup -52.6 ps is 5.8% of the period, which is at the bar of about 5%, and the records of this kit show setup 20 to 45 ps better after the detailed route than at the global route.
