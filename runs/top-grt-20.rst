top-grt-20: the pass-through flops on trees of their own
=========================================================

The trial top of top-grt-19 was given its tree again with ``TOP_STRIP_TREES=1`` (``flow/cribyn_tex/strip_clocks.tcl``): the 1,088 pass-through flops leave the tree builder's net before it runs, and each edge gets a balanced tree, halves of equal count down to leaves of at most 17 flops, with a buffer at each part's centre. Each edge's root is then hung on the tree net whose arrival brings the edge to the flops' mean, and padded by delay buffers where it comes early. Same views, threads and make targets as top-grt-19.

::

    [INFO FLW-0967] south edge tree: 544 flops, 203.7 ps below its root, root aimed at 442.4 ps
    [INFO FLW-0967] north edge tree: 544 flops, 186.9 ps below its root, root aimed at 459.2 ps
    [INFO FLW-0968] pass 2: south edge flops at 541.6 ps, all flops at 543.7 ps
    [INFO FLW-0968] pass 2: north edge flops at 533.6 ps, all flops at 543.7 ps
    [INFO FLW-0981] global route before repair: setup -251.0 ps, hold -55.2 ps
    [INFO FLW-0983] global route after repair: setup -98.5 ps, hold -15.5 ps
    skew split: this stage, 105 failing endpoints; 99 register to register, of which 49 meet with equal clock arrivals; clock gate enables 47, data pins 52, port paths 1, other 5

.. list-table::
   :header-rows: 1

   * - Figure
     - top-grt-19
     - top-grt-20
   * - south edge flops, SS (min to max), global route database
     - 672.0 (611.0 to 738.4) ps
     - 571.2 (569.6 to 572.7) ps
   * - north edge flops, SS
     - 664.0 (612.7 to 712.5) ps
     - 567.3 (566.3 to 568.6) ps
   * - all flops, SS
     - 607.5 ps
     - 612.6 ps
   * - port registers, SS (through buffers only)
     - 536.9 to 738.4 ps
     - 554.8 to 708.4 ps
   * - hold instances at the global route (``scripts/hold_count.tcl``)
     - 4,735
     - 4,190
   * - setup after the global route's repair
     - -55.7 ps, 45 endpoints, 20 of them ``lsu_in``
     - -98.5 ps, 105 endpoints, no ``lsu_in``

Each edge now spans 3 ps, and no first-stage path fails. The edges stand 41 to 45 ps before the mean on the global route's parasitics, although the pads brought them within 2 and 10 ps of it on the tree's own estimate (M5 and M6 wire values): the main tree's long wires read slower on the global route and the edge trees' short ones do not. Setup is worse elsewhere: the fill engine's ``read_entry`` (-98.5 ps, -102.6 ps at equal arrivals, one ``OA22x2`` at 187.2 ps), the front end's ``stage3_sum`` and ``stage3_carry`` (to -47.9 ps, -81.7 ps at equal arrivals) and the skid buffer's clock gates (to -53.6 ps, 228 ps of skew). Why the front end's data paths grew was not read.

The option stays in the flow, off by default, since it takes the pass-through class out but the top as a whole read worse. The registers at the other ports (quad request, texel return, L2 link) still spread 554.8 to 708.4 ps, so the port-register skew needs the same treatment beyond the two edges.
