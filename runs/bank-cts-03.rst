bank-cts-03: clock gates balanced as sinks of the bank tree
============================================================

The bank was rebuilt from synthesis with the registered reset input and taken through its clock tree (``make -C flow bank-cts``, four threads). Placement ended at WNS -2.7 ps (ideal clocks). Each scratch tree below was built from that placement in a session of its own and measured before repair (slow corner, placement parasitics).

The first scratch tree kept bank-cts-02's per-column tree and copied each gate with more than 24 registers into gates of at most 24, placed at their registers. Setup was -308 ps. The worst path ran from ``rst_n`` through the split buffers into the enable of one copy of the tap gate, whose clock came 180 ps before the mean register arrival::

     16   27.60  434.53  201.62 1442.99 ^ _31797_/Y (OR3x1_ASAP7_75t_R)
                 445.48   39.99 1482.98 ^ u_tap_gate.u_icg_part5/ENA (ICGx4_ASAP7_75t_R)
                         -114.96 1174.59   library setup time
                                 -308.39   slack (VIOLATED)

The tree builder takes a gate's clock pin for a macro sink and still grows two buffer levels below a gate of 24 registers, so a gate stays a subtree's depth ahead of the flops that drive its enable. Of the 928 endpoints that missed, 417 were synchronous resets fed straight from ``rst_n`` (worst -62 ps). The plan registers every bank input but the lookup set and valid, so the bank now registers ``rst_n`` once on entry.

Hanging each gate one level above its nearest register leaf after the tree put 65 gates on the west column's first tree buffer (158 fF, 134 ps slew) and gave -268 ps. The committed hook instead takes the registers off every gated net before the tree (gates of at most 26 registers, ICGx4), so that the tree builder balances the gates as sinks of the main tree, and puts the registers back after it. The gated registers then come one gate delay after the free ones.

.. list-table::
   :header-rows: 1

   * - Scratch tree, before repair
     - Flops (ps)
     - Gates (ps)
     - Setup WNS / TNS
     - Hold WNS
   * - gates copied to 24, own subtrees
     - \-
     - about 180 early
     - -308 ps / -37.1 ns
     - -90 ps
   * - gates above the leaves
     - \-
     - \-
     - -268 ps / -36.2 ns
     - -169 ps
   * - gates as tree sinks (committed)
     - 375 to 513, mean 437 (gated 452, free 406)
     - 327 to 405, mean 376
     - -277 ps / -20.7 ns
     - -118 ps
   * - same, gates of 13 and one buffer ahead of each free subtree
     - 378 to 477, mean 438 (gated 445, free 426)
     - 336 to 414, mean 394
     - -344 ps / -39.5 ns
     - -82 ps

The last variant halved the spread but doubled the enable fan-out before repair, and was not taken further.

In the committed run, ``repair_design`` and a setup repair of the worst 30% of the endpoints took the tree from -277 ps to +0.12 ps with no violating endpoint (319 cells resized, 16 buffers). Hold repair then started from 2,128 endpoints at -114 ps, nearly all scan inputs of tag flops whose gate drives 26 flops at up to 160 ps of slew. The worst of them was ``scan_in[4]``, joined to its first flop without a port buffer, which hold repair cannot buffer. ``flow/common/scan_ports.tcl`` now buffers the scan inputs before global routing at both levels.
