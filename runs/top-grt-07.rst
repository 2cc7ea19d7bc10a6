top-grt-07: the top with its bank-input flops placed by the bank pins (top-place-08, top-cts-10, global route)
===============================================================================================================

Commit 9607366: ``flow/cribyn_tex/bank_inputs.tcl`` runs after global placement and puts each flop that drives a bank lookup pin (``lkp_*``) at the centre of the pins it drives, off the banks, with its inverters; the buffers that the placer had put on those chains are removed. Then, as in rebuild-02: ``make -C flow top-place`` (6 threads), ``make -C flow top-cts NUM_CORES=4 TOP_TREE_VIEWS=build/tex_bank_cts_views BANK_INSERTION_PS=409``, ``make -C flow top-grt ... TOP_GRT_CORES=4`` and ``make -C flow top-skew-split``. Trial on the bank's tree views, as top-grt-06.

Placement (top-place-08, about 15 min)::

    [INFO FLW-0996] 296 flops that drive bank lookup pins moved to their pins (67 um on average), 82 buffers of their chains removed
        final |      40 |     695 |       64 |      0 |    72 |    +0.0% |    0.022 |        0.0 |        0.0 |      0 | texel_data[51]

Tree and repair (top-cts-10, about 16 min)::

    [INFO FLW-0987] pass 4: flops at 745.0 ps, bank pins 331.4, 320.0, 323.7, 336.8 against 336.0
    tex_clk free flops        4220  min  693.7  mean  745.0  max  879.3
    gated flops               4736  min  674.6  mean  761.9  max  836.3
    clock gates                354  min  587.2  mean  712.7  max  786.9
        final |      45 |    1153 |      127 |      5 |    94 |    +0.0% | -104.498 |    -7701.9 |    -2080.6 |     93 | u_front.u_dispatch.disp_set\[25\]$_DFF_P_/D
        final |       6 |    1804 |            0 |    +0.8% | -54.446 | -2305.360 | lsu_out[382]$_DFF_P_/SE
    [INFO RSZ-0032] Inserted 1804 hold buffers.

Global route with its repair (top-grt-07, 40 min, 11 min 11 s of it in the first route)::

    [INFO FLW-0981] global route before repair: setup -280.5 ps, hold -93.7 ps
        final |      23 |    1072 |       63 |      7 |    40 |    +0.0% |  -85.335 |    -7352.5 |    -4107.9 |    341 | u_front.u_dispatch.disp_set\[28\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 98 hold buffers.
    [INFO FLW-0983] global route after repair: setup -86.8 ps, hold -80.0 ps
    tns max -8613.1
    tex_clk free flops        4220  min  708.6  mean  778.4  max  891.1
    gated flops               4736  min  686.3  mean  782.1  max  864.2
    clock gates                354  min  597.2  mean  729.6  max  805.8

Overflow 0 (M2 32.9%, M3 45.1%, M4 25.8%, M5 41.7%, M6 23.0%, M7 24.0%).

.. list-table:: against top-grt-06 (the same flow without the move)
   :header-rows: 1

   * - Figure
     - top-grt-06
     - top-grt-07
   * - setup after the tree's repair
     - -147.8 ps, 42 endpoints, -1.18 ns
     - -104.5 ps, 93 endpoints, -2.08 ns
   * - hold buffers after the tree
     - 43
     - 1,804
   * - setup at the global route, before its repair
     - -412.7 ps
     - -280.5 ps
   * - setup at the global route, after its repair
     - -250.5 ps, -27.7 ns
     - -86.8 ps, -8.6 ns
   * - failing endpoints (skew split)
     - 984
     - 516
   * - hold (scan enables, the flow's own constraint)
     - -109.1 ps
     - -80.0 ps

The wire into ``u_bank2/lkp_valid`` is gone from the misses. What the move cost: the moved flops' own inputs now carry the wire (23 of the misses are ``disp_set`` D pins, worst -88.7 ps), and the flops in the vertical channel are clocked early (``disp_set[28]``: the capture clock 113.6 ps ahead of the launch clock; with equal arrivals it would meet by 24.9 ps). Their outputs into the bank pins are now short, and the hold repair after the tree put 1,804 hold buffers in, mostly on those nets (not broken down by net in this run).

The skew split (516 failing endpoints): 160 register to register, 106 of which would meet with equal clock arrivals; 7 clock-gate enables; 292 port paths: ``lsu_in`` into the pass-through's first stage 142, ``texel_ready`` 78 (into the output buffer's entries, ``rel_row`` and the replay pointer, worst -82.9 ps), ``l2_fill_data`` 47, ``l2_fill_valid`` 10, ``quad_valid`` 6, ``scan_en`` 5; 64 others. Register paths that fail with equal clocks: ``disp_valid`` into the miss logic's room counters (``room_miss`` -85.7 ps, ``slot_room``, ``queue_room``), a front-end to east-strip path across the die, and the front end's own stages (``stage2_row_offset`` -79.1 ps).

The pass-through's first stage, read on top-grt-06's database (``report_checks``, global-route parasitics, slow corner): ``lsu_in[304]`` reaches its flop through three HB4xp67 hold buffers, 365 ps at the slow corner, put in for the fast corner's hold; the input's reference (the registers' mean) arrives 105 ps earlier in the hold check than in the setup check, because the 5% derates apply to about 700 ps of tree that the reference flop and the first-stage flop do not share. The setup miss there is the cost of the tree's insertion delay on a port whose window is 455 ps each side, not of wire.

Not started: the detailed route (setup -86.8 ps against the bar of about 45 ps).

.. image:: top-grt-07.png

The picture is this run's global-route database, drawn as top-cts-09's (``scripts/layout_shapes.tcl``, ``scripts/layout_picture.py``, 2 pixels a micron).

top-place-09: after the pass-through output order moved into its own pin-order file (commit cc3e2f1, ``flow/cribyn_tex/pins_north_pass.txt``), the top was floorplanned and placed again (``make -C flow top-place``, 6 threads, about 15 min). The placement repair's lines are top-place-08's (``+0.022 ps`` on ``texel_data[51]``, 695 resized, 64 buffers, ``tns max -31.28``), so the refactor moved no pin.
