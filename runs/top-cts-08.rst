top-cts-08: the top's tree on the texel_ready split (top-place-06), and the repair that moved the tree
====================================================================================================

``make -C flow top-place`` (top-place-06) on the RTL with the texel_ready split (design review row L1): synthesis, floorplan and placement; the repair on the legal placement ended at +0.32 ps with no miss (ideal clocks, placement parasitics; the flow's report before that repair read -336.3 ps, a bank output into ``rel_row`` with the bank clocked at the ideal edge). 59,589 um2 of cells, 74% with banks and macros.

Then ``make -C flow top-cts TOP_TREE_VIEWS=build/tex_bank_cts_views BANK_INSERTION_PS=409 NUM_CORES=4`` (trial on the views of bank-cts-08's tree), the bank pins now padded at their own pins::

    [INFO FLW-0987] pass 0: flops at 582.9 ps, bank pins 256.5, 181.0, 183.8, 122.7 against 173.9
    [INFO FLW-0987] pass 4: flops at 731.4 ps, bank pins 307.0, 307.4, 322.2, 311.1 against 322.4
    [INFO FLW-0985] 6 buffers at the tree root for the bank insertion
    tex_clk free flops        4219  min  682.4  mean  731.4  max  837.9
    gated flops               4737  min  664.1  mean  725.7  max  782.0
    clock gates                304  min  587.3  mean  669.4  max  729.0
    memories                     5  min  747.8  mean  755.1  max  771.7

The flops come 74 ps earlier than in top-cts-07 (6 root buffers against 11), and the bank pins within 15 ps of their target, on the early side.

The repair in the same run (30% of the misses) took the setup from -471.7 to -311.7 ps, but afterwards the gated flops read 487.8 to 634.3 ps (mean 574.0) and the free flops 619.1 to 774.6 ps: the repair's threshold-voltage swap had put 92 of the tree's cells (root, tree and delay buffers, gate front buffers, 16 clock gates) in SLVT. The repair now holds the tree's buffers (dont_touch, kept in the database) and bars the clock gates' other thresholds; it was run again alone on the same tree (``make -C flow top-cts-repair``)::

    [INFO FLW-0991] 1578 clock tree buffers held
        final |      27 |     786 |       63 |      1 |    19 |    +0.0% | -232.595 |    -4956.0 |   -13138.3 |    410 | u_front.u_dispatch.u_dispatch_gate.u_icg_part5/ENA
        final |      12 |      29 |            0 |    +0.9% | -17.211 | -59.610 | u_regs.u_sequencer.rdata[28]$_SDFFE_PN0P_/D
    [INFO RSZ-0032] Inserted 29 hold buffers.

The clock report after this repair equals the tree's (free flops 682.4 to 837.9 ps, gated 664.1 to 782.0 ps). Hold is -17.2 ps with 29 hold buffers (top-cts-07: -86.8 ps).

The skew split on the repaired database (2,000 paths reported, the limit): 606 register to register, 239 of which meet with equal clock arrivals; 1,245 from ports (scan_en 770, lsu_in 336, texel_ready 85, quad_valid 36). By cause:

* The dispatch gate's enable (fire, from the fourth front-end stage's registers, to 41 gate copies beside the 326 dispatch registers): -264.9 ps, -184 ps with equal clocks. The path is short in logic (fire is a four-input AND of registered terms) and long in wire: an OR4x1 takes 183 ps on a 36 fF wire, and 8 wire and slew buffers carry the enable to the copies. Not resolved.
* scan_en: -182.0 ps at the pass-through flops on the south edge. The hold repair put a BUFx2 at the root of the scan_en tree (307 ps slew, 137 ps and the next stage 169 ps). Not resolved.
* texel_ready: -117.0 ps at ``rel_row`` and -110.3 ps at the output buffer's valid bits, after the split, through the completion's fanout to the 32 ``rel_row`` registers beside the banks.
* lsu_in: -62.0 ps at the first pass-through flops.
* The miss request queue: 162 register-to-register misses.

Open: none of these is fixed at its cause yet; the tree's own spread (682 to 838 ps for free flops) is unchanged from the builder's.

Correction (found while reading top-cts-09): the skew splits of this record estimated the clock wires at the platform's 51 ohm/um, while the tree and its repair estimate them on M5 and M6; their counts (2,000 and 1,371 endpoints) and the share of skew overstate what the flow saw. The repair's own figures above are the flow's. The split now uses the flow's estimate.
