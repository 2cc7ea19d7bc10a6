top-grt-34: the port-register moves and pads through the global route's repairs
================================================================================

Trials on the mended RTL's trial top (top-place-05, placed on the placed
bank's abstract; tree top-cts-15 on the bank's tree views with
``BANK_INSERTION_PS=305.3``), as in top-grt-28 and top-grt-32. Their figures
are a trial's, on placement-stage bank views, not the sign-off layout's.
Command, in variant ``retap`` (a copy of top-cts-15's stages 1 to 4)::

    make -C flow top-grt TOP_VARIANT=retap TOP_TREE_VIEWS=build/tex_bank_cts_views \
      BANK_INSERTION_PS=305.3 TOP_TREE_INPUTS= TOP_GRT_CORES=<2 or 3> \
      TOP_PORT_TAP_MARGIN=30 TOP_PORT_PAD_MARGIN=25

EST-0104
--------

The repair after the moves and pads stopped with EST-0104 (inconsistent
parasitics state) in top-grt-30 to top-grt-32. Read in the estimator's source:
once a parasitics estimate has run, the estimator watches the database and
marks every net that an edit touches invalid; a repair refuses to start while
any net is so marked. The estimate from the global route builds every net's
parasitics again but leaves the marks; only the estimate from placement clears
them. The moves and pads edit by odb, so their nets stayed marked. After the
moves and after the pads, the stage now estimates from placement and then
from the global route (``grt_reroute_end_edits`` in
``flow/cribyn_tex/grt_repair.tcl``, commit a05d36e).

Runs
----

- top-grt-33 (2 threads, one pass of moves): the repairs ran. After the second
  slew repair setup was -17.7 ps and hold -15.9 ps (top-grt-28: -9.0 and
  -12.4); the incremental route after the closing setup round then stopped on
  congestion (``[ERROR GRT-0116] Global routing finished with congestion``),
  where the stage's first route had ended with no overflow. The incremental
  route writes no congestion report, so where it stood is not known.
- top-grt-34 (3 threads, one pass): with the pads and moves on, the
  incremental routes may now leave congestion (``-allow_congestion``; off
  without them). The stage ended (2 h 30 min; the first hold repair took
  81 min) with congestion left after the first hold repair's reroute and after
  each later one (``[WARNING GRT-0115]``)::

    [INFO FLW-0906] port taps: 822 port registers more than 30 ps after the mean of 565.8 ps, 703 clock pins hung higher, 3 gates with other registers left
    [INFO FLW-0904] port pads, pass 2: 2793 port registers 546.9 to 634.5 ps, mean of all registers 571.5 ps, 0 below 546.5, 82 more than 45 ps late
    [INFO FLW-0905] 91 delay buffers ahead of early port registers
    [INFO FLW-0983] global route after repair: setup -3.2 ps, hold -7.1 ps
    [INFO FLW-0908] port registers, after the global route's repair: 2793 from 546.8 to 634.5 ps against a mean of 571.5 ps over 8971 registers, 82 more than 45.5 ps late, 0 more than 45.5 ps early

  Without moves and pads (top-grt-28) the same stage read -1.8 ps and -5.9 ps,
  with 501 port registers more than 45 ps late and 308 more than 25 ps early.

Which registers stayed late
---------------------------

A scratch script on top-grt-34's database with placement parasitics
(``estimate_parasitics -placement``, clock wires on M5 and M6) counted 183
port registers more than 45.5 ps after the mean of 555.4 ps (the global
route's parasitics put 82 there):

- 109 on tap branches with two or three repeaters (``clktap_N_2``,
  ``clktap_N_3``): the branch estimate (25 ps a buffer and 0.15 ps a micron)
  puts long branches too early;
- 74 behind five clock gates that clock other registers as well, which the
  moves left in place: the output buffer's entry gates
  (``u_return.u_output.g_entry[0].u_gate.u_icg_part11`` alone 24) and the
  skid buffer's spare gates.

So the moves now run in passes (commit 6a89c0a): a pin that a tap of an
earlier pass left late moves again, to a tree net chosen for an arrival as
far before the mean as it came after it; branches left without sinks are
removed; and a gate moves when at least half of its registers are late port
registers. With placement parasitics on top-cts-15's tree (scratch
``taps_test4``, two passes of moves and then the pads)::

    [INFO FLW-0906] port taps, pass 0: 637 port registers more than 30 ps after the mean of 549.7 ps, 610 clock pins hung higher (0 again), 2 gates with other registers left, 0 empty taps removed
    [INFO FLW-0906] port taps, pass 1: 602 port registers more than 30 ps after the mean of 552.7 ps, 579 clock pins hung higher (210 again), 1 gates with other registers left, 124 empty taps removed
    [INFO FLW-0905] 111 delay buffers ahead of early port registers
    [INFO FLW-0908] port registers, taps test 4: 2793 from 531.4 to 609.5 ps against a mean of 556.3 ps over 8971 registers, 34 more than 45.5 ps late, 0 more than 45.5 ps early

Setup read -32.5 ps and hold -39.2 ps there, before any repair. The global
route now runs three passes. top-grt-35 was that global route (3 threads),
stopped in its hold repair to give the bank's sign-off run the machine::

    [INFO FLW-0906] port taps, pass 0: 822 port registers more than 30 ps after the mean of 565.8 ps, 705 clock pins hung higher (0 again), 1 gates with other registers left, 0 empty taps removed
    [INFO FLW-0906] port taps, pass 1: 434 port registers more than 30 ps after the mean of 570.5 ps, 297 clock pins hung higher (132 again), 1 gates with other registers left, 100 empty taps removed
    [INFO FLW-0906] port taps, pass 2: 326 port registers more than 30 ps after the mean of 572.2 ps, 241 clock pins hung higher (29 again), 1 gates with other registers left, 12 empty taps removed
    [INFO FLW-0904] port pads, pass 2: 2793 port registers 552.0 to 665.1 ps, mean of all registers 577.0 ps, 1 below 552.0, 54 more than 45 ps late
    [INFO FLW-0905] 154 delay buffers ahead of early port registers

Fewer registers stayed late (54 against 82), but the latest came out 88 ps
after the mean (63 in top-grt-34), and the mean itself moved from 565.8 to
577.0 ps as the taps loaded the tree's upper nets. Each pass also finds
registers late that were not before. The passes therefore do not settle the
spread yet; the count of passes and the load that taps add to a tree net
are the next things to look at.

Not known yet: where the incremental routes' congestion stands and whether
the detailed router clears it; how the port registers come out with
extraction, at each corner and with the latency midway between early and
late, as sign-off reads them. Both options stay off by default.
