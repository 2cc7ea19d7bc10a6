top-grt-11: the register files 20 um east of the bank array
===========================================================

The one change against top-grt-10: the lane-mask register files stand 20 um east of the bank array's east edge instead of 10 um (``TOP_RF_OFFSET``), so that the east banks' outputs (``tap_data``, ``fill_data``) have room to cross to the return path beside them; the register files are now at x 238.572 to 246.932 um. Cause: top-grt-10's global route needed 39 rounds to clear exactly that gap (26 cells still overflowing after 30, at x 210 to 240 um, y 110 to 180 um), and the detours cost its setup -759.2 ps before the repair. Runs as top-grt-10's, with ``TOP_RF_OFFSET=20`` on the command line and the floorplan's databases removed so that the floorplan was made again: ``make -C flow top-place`` (6 threads, 13 min 52 s), ``make -C flow top-cts NUM_CORES=4 TOP_TREE_VIEWS=build/tex_bank_cts_views BANK_INSERTION_PS=377`` (7 min 57 s), ``make -C flow top-grt ... TOP_GRT_CORES=4``.

Placement (top-place-12) and tree (top-cts-13)::

    [INFO FLW-0996] 296 flops that drive bank lookup pins moved to their pins (88 um on average), 147 buffers of their chains removed
        final |      49 |     477 |       18 |      1 |    13 |    -0.0% | -182.499 |    -1137.8 |     -182.5 |      1 | u_front.u_dispatch.disp_banks\[2\]$_SDFF_PN0_/D
    tns max -183.85
    [INFO FLW-0993] 159 scan_en nets hand their cell loads to a buffer of their own
        final |      12 |     370 |       17 |      0 |    18 |    +0.0% |  -64.405 |      -64.4 |     -390.6 |     11 | u_front.u_skid.u_spare_gate.u_icg/ENA
        final |       4 |      58 |            0 |    +0.9% | -48.916 | -48.916 | u_front.stage4_last_pass$_DFF_P_/SI
    tex_clk free flops        4231  min  577.5  mean  621.2  max  691.9
    gated flops               4737  min  575.3  mean  627.5  max  683.7
    clock gates                344  min  522.3  mean  583.7  max  661.1

Hold buffers after the tree, counted (``scripts/hold_count.tcl``): 5,048 (top-cts-12: 5,100).

Global route::

    Total          7099790       2105539           29.66%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1321847 um
    [INFO GRT-0303] Global routing runtime = 00:06:33
    [INFO FLW-0981] global route before repair: setup -279.3 ps, hold -44.4 ps
    [INFO RSZ-0094] Found 682 endpoints with setup violations.
        final |      30 |     515 |       25 |      2 |    12 |    +0.0% |   -3.833 |      -12.4 |      -12.4 |      5 | u_bank0/lkp_set[0]
    [INFO FLW-0994] 5 scan_en nets hand their cell loads to a buffer of their own

.. list-table:: register files 10 um and 20 um east of the bank array
   :header-rows: 1

   * - Figure
     - top-grt-10 (10 um)
     - top-grt-11 (20 um)
   * - rounds to no overflow
     - 39 (1 h 5 min)
     - 14 (6 min 33 s)
   * - overflowing cells after round 5 and round 10
     - 1,440 and 869
     - 688 and 5
   * - wire length
     - 1,379,630 um
     - 1,321,847 um
   * - setup before the repair
     - -759.2 ps
     - -279.3 ps
   * - setup after the setup repair
     - -192.8 ps, 315 endpoints
     - -3.8 ps, 5 endpoints (``u_bank0/lkp_set[0]``)
   * - placement, after its repair
     - -11.4 ps, 1 endpoint
     - -182.5 ps, 1 endpoint (``u_front.u_dispatch.disp_banks[2]``), mended by the tree's repair

The gap was the cause: with 20 um the route clears in 14 rounds and the repair ends 3.8 ps short on five bank lookup pins, the best setup of any global route of the top so far (top-grt-09: -52.6 ps at the stage's end). The register files now change ``TOP_RF_OFFSET`` in the committed configuration to 20 um.

The stage's hold repair had stopped printing at its iteration 590 (worst -13.8 ps, ``u_miss.alloc_tile[14]``, the bank outputs into the miss unit's new packed register) for over 15 minutes when this record was written, so the stage's closing figures, its clock report and its reroute after the hold repair are not in it. No detailed route was started.
