top-grt-14: the top on the routed bank's views and abstract, to its global route
=================================================================================

The top was floorplanned, placed and given its tree on the views of the routed bank after its ECO stage (``build/tex_bank_final_views``, bank-eco-05; its abstract is the one that sign-off's macros check holds the layout to), with the register files 20 um east of the bank array. Commands, files of commits 43ee16e to c96c22f: ``make -C flow top-place`` (top-place-13, 6 threads; the top's results were removed first so that synthesis and floorplan ran again on the new views), ``make -C flow top-cts NUM_CORES=4`` (top-cts-14, ``BANK_INSERTION_PS`` 301.6 from the routed bank's clock report), then three global routes of the same tree: top-grt-12 (``TOP_GRT_CORES=4``), top-grt-13 (12 threads, with threshold swaps after the hold repair) and top-grt-14 (8 threads, the swaps leaving the launch clock's path alone). Each was given ``-o`` on the bank's or the tree's database so that make did not redo the bank's ECO stage or the tree, whose scripts had changed since; top-grt-12 was first started without it, and make began the bank's ECO stage again (stopped).

::

    [INFO FLW-0996] 296 flops that drive bank lookup pins moved to their pins (85 um on average), 148 buffers of their chains removed
        final |      56 |     495 |       39 |      1 |    14 |    +0.0% |  -78.415 |      -91.0 |      -78.4 |      1 | u_front.u_dispatch.disp_banks\[2\]$_SDFF_PN0_/D
    [INFO FLW-0986] flops at 674 ps, bank insertion 301.6 ps, 40 delay buffers, 0 of 4 pins more than 20 ps late
    tex_clk free flops        4231  min  611.4  mean  674.5  max  753.9
    gated flops               4737  min  633.5  mean  678.2  max  727.4
    clock gates                342  min  571.7  mean  636.2  max  687.0
        final |      16 |     568 |       40 |      0 |    20 |    +0.0% |  -96.686 |     -268.4 |    -5699.5 |    169 | u_return.u_output.g_entry\[1\].u_gate.u_
        final |       4 |     416 |            0 |    +0.6% | -45.370 | -332.367 | u_return.u_replay.rd_taps[55]$_DFF_P_/SI
    Total          7072911       2095710           29.63%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1318897 um
    [INFO FLW-0981] global route before repair: setup -155.3 ps, hold -30.4 ps
        final |      88 |     324 |       36 |      0 |    16 |    -0.0% | -134.028 |    -3576.4 |   -10519.0 |    474 | u_return.u_output.g_entry\[1\].u_gate.u_icg_part2/ENA
        final |       1 |     358 |            0 |    +0.1% |  -9.089 | -365.244 | lsu_stage1[340]$_DFF_P_/D
    vt swap: pass 1, 546 setup misses at slow, worst -133.8 ps, 1487 cells swapped, 1468 SLVT
    vt swap: 736 cells back to their first threshold on hold paths under 10 ps
    [INFO FLW-0983] global route after repair: setup -133.7 ps, hold -46.0 ps

.. list-table:: against top-grt-11 (the bank's tree views, insertion taken as 377 ps)
   :header-rows: 1

   * - Figure
     - top-grt-11
     - top-grt-12 to 14
   * - placement, worst setup
     - -182.5 ps
     - -78.4 ps (1 endpoint, ``disp_banks[2]``)
   * - tree repair, setup / hold
     - -64.4 / -48.9 ps
     - -96.7 / -45.4 ps
   * - global route: overflow, wire
     - 0 after 14 rounds, 1,321,847 um
     - 0, 1,318,897 um (6 min 14 s at 8 threads)
   * - setup before / after the repair
     - -279.3 / -3.8 ps (5 endpoints)
     - -155.3 / -134.0 ps (474 endpoints)
   * - hold after the repair
     - unfinished (-13.8 ps with the margin at iteration 590)
     - -9.1 ps, in 500 iterations at most
   * - after threshold swaps
     - \-
     - -133.7 ps, 84 endpoints; hold -46.0 ps

The routed bank's insertion (301.6 ps against the 377 ps that the trials assumed) puts the bank clock pins at about 372 ps, 75 ps later than before, so paths out of the banks lost what paths into them gained. The worst path after repair runs from ``u_bank2/tap_valid`` (520 ps after the bank pin in the bank's slow view) through a long wire (90 ps of wire delay and 274 ps of slew at the input of ``wire22123``) and the return path's write logic into the clock gate of ``u_return.u_output.g_entry[1]``, whose clock arrives 161 ps before the registers' (513 ps against 674 ps), so the gate enable has 161 ps less than a register would. Every cell of it is SLVT, and the swaps did not move it. A scratch split of the misses with placement parasitics on the same database (``probe_classes``, not the global route's parasitics) gave 345 endpoints: 143 inside the front end (``disp_banks[2]`` into the miss unit's room flags, -101.6 ps, and ``stage4_row_base`` into ``disp_set``), 112 on ``lsu_in`` into ``lsu_stage1`` (the input ports' hold pads), 34 on ``l2_fill_data`` into the miss unit.

The swaps took the misses from 546 to 84 endpoints, but hold fell from -9.1 to -46.0 ps: the restore searched the hold paths once, and a restore can leave another path to the same endpoint the worst. The restore now searches again until nothing goes back (commit c96c22f). top-grt-15 ran the stage again with it: its second search restored nothing and hold still read -46.0 ps, so the loss is not on the paths that the restore finds, and its cause was not found. A scratch report of that database with placement parasitics (``probe_hold``) gives its worst hold at FF as a scan hop, ``u_return.u_replay.stage_banks[0][10]`` into ``rd_taps[55]/SI``, launched at 410 ps and captured at 608 ps behind ``u_issue_gate``'s clock gate and a 90.8 ps wire, -91.6 ps in that estimate. The global route stage is back to no swaps (commit 40db3d7); the swaps stay in the ECO stages, where the bank's sign-off run showed hold unchanged (signoff-bank-06).

.. image:: top-grt-14.png

The picture is the global-route database (top-grt-15's, whose cells stand where top-grt-14's do), drawn as top-grt-09's (``scripts/layout_shapes.tcl``, ``scripts/layout_picture.py``, 2 pixels a micron): the front end in the west strip, the miss and fill logic and the return path in the east strip beside the register files, 20 um east of the bank array.

No detailed route followed: setup is 14.7% of the period at the global route, against the 5% that a detailed route needs to start. Next: the return path's clock-gate enables from the bank outputs (a registered enable, or the gate placed later in the tree), the miss unit's room flags from ``disp_banks``, and the input ports' hold pads.
