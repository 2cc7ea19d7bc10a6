top-grt-10: the top on the RTL of design review L3, with scan enables split off held nets
=========================================================================================

Commits e08da6d and b28dfc1: ``rel_row`` loads every cycle and the miss unit packs its misses ahead of its input register (design review L3); after the tree and at the global route, each scan_en net that drives buffers hands its cell loads to a buffer of its own before the hold repair (``scan_leaves_split``); the global route takes up to 50 rounds. As in top-grt-09 the top used the bank's tree views with the bank pins 377 ps ahead (``make -C flow top-place``, 6 threads; ``make -C flow top-cts NUM_CORES=4 TOP_TREE_VIEWS=build/tex_bank_cts_views BANK_INSERTION_PS=377``; ``make -C flow top-grt ... TOP_GRT_CORES=4``).

Placement (top-place-11, 18 min 35 s with synthesis) and tree (top-cts-12, 11 min 34 s)::

    [INFO FLW-0996] 296 flops that drive bank lookup pins moved to their pins (75 um on average), 108 buffers of their chains removed
        final |      13 |     435 |       14 |      0 |    23 |    +0.0% |  -11.442 |      -11.4 |      -11.4 |      1 | u_front.u_dispatch.disp_banks\[3\]$_SDFF_PN0_/D
    tns max -27.41
    tex_clk free flops        4232  min  568.2  mean  610.5  max  698.0
    gated flops               4736  min  559.4  mean  614.2  max  659.6
    clock gates                317  min  487.8  mean  573.3  max  627.9
        final |      14 |     584 |       32 |      0 |    25 |    +0.0% |  -17.902 |      -63.1 |      -63.1 |      6 | u_bank2/lkp_set[12]
        final |      11 |       8 |            0 |    +0.9% | -34.805 | -385.492 | u_regs.u_sequencer.accept_stop$_SDFFE_PN0P_/SE

``scripts/hold_count.tcl`` on the tree's database: 5,100 hold buffers (top-cts-11: 5,304). The tree's repair ran before ``scan_leaves_split`` was added to it; a scratch session on its database split 134 nets and left no cell load on a held net (``scan_trunk_hold`` then held 215 nets with only buffers on them).

Global route. With the stage's 30 rounds (first start) the route ended with 26 overflowing cells, all at x 210 to 240 um, y 110 to 180 um: the 10 um between the east banks' east edge and the lane-mask register files (``TOP_RF_OFFSET``), where the banks' ``tap_data`` and ``fill_data`` cross to the return path. The flow's own incremental route after it stops on overflow (GRT-0116), so the stage failed. The counts fell by round (1,440, 869, 407, 253, 72, 21 in the reports of rounds 5 to 30), so the second start took up to 50 rounds and reached 0 after 39 (1 h 5 min)::

    Total          7102294       2171868           30.58%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1379630 um
    [INFO FLW-0981] global route before repair: setup -759.2 ps, hold -90.4 ps
    [INFO RSZ-0094] Found 928 endpoints with setup violations.
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -375.720 |   -11654.7 |   -33903.3 |    928 | u_return.u_output.g_entry\[0\].u_gate.u_icg_part2/ENA
        final |      46 |     621 |       32 |      6 |    21 |    +0.0% | -192.840 |    -2749.7 |    -6481.5 |    315 | u_return.u_output.g_entry\[0\].u_gate.u_icg_part2/ENA
    [INFO FLW-0994] 138 scan_en nets hand their cell loads to a buffer of their own
        0 |       0 |       0 |            0 |    +0.0% | -90.639 | -25529.156 | u_miss.alloc_tile[4]$_DFF_P_/D
    final |     147 |      38 |            0 |    +0.3% | -26.468 | -117.239 | u_miss.l2_req_data[26]$_DFF_P_/D

.. list-table:: against top-grt-09 (the RTL before L3, the same flow otherwise)
   :header-rows: 1

   * - Figure
     - top-grt-09
     - top-grt-10
   * - placement, after its repair
     - +0.02 ps
     - -11.4 ps, 1 endpoint
   * - setup after the tree's repair
     - -18.1 ps, 7 endpoints
     - -17.9 ps, 6 endpoints
   * - global route, rounds to no overflow
     - 17
     - 39
   * - setup before the global route's repair
     - -388.5 ps
     - -759.2 ps
   * - setup after the setup repair
     - -12.8 ps in the repair's own report, -52.6 ps at the stage's end
     - -192.8 ps, 315 endpoints (output buffer clock-gate enables)
   * - hold repair ends on
     - -60.4 ps, scan enables (``lsu_out[190]/SE``)
     - -26.5 ps, ``u_miss.l2_req_data[26]``; no scan enable among the worst

The scan enables are no longer where the hold repair ends, which is what the split was for. The rest is worse. The return path's output-buffer clock-gate enables, which the completion drives, miss by 192.8 ps after the repair, where top-grt-09's worst was 52.6 ps, and the route needed 22 more rounds to clear the 10 um gap beside the register files. The return path's cells sit in and around that gap (the record assembler has 201 cells in the window x 205 to 240, y 105 to 185 um of this placement against 113 in top-place-10's), so its nets took the detours that clear the overflow. The L3 change cannot be judged apart from that: the placement moved with it. Next: widen the gap between the east banks and the register files (``TOP_RF_OFFSET``, 10 um now) and judge at the global route again.

The stage's incremental route after the hold repair had run over an hour when this record was written (it clears the same overflow again), so the stage's closing figures, the clock report at the global route and the skew split are not in this record, and no detailed route was started.
