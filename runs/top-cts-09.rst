top-cts-09: the top's tree on the dispatch-gate change (top-place-07)
=====================================================================

``make -C flow top-place`` (top-place-07) on the RTL with the dispatch register's gate on FE4's valid (design review row L2): the repair on the legal placement ended at +0.59 ps with no miss (ideal clocks, placement parasitics). Then ``make -C flow top-cts TOP_TREE_VIEWS=build/tex_bank_cts_views BANK_INSERTION_PS=409 NUM_CORES=4`` (trial on the views of bank-cts-08's tree), with the repair that holds the tree's buffers and scan_en's trunk (the tree stage took 9 min 16 s)::

    [INFO FLW-0987] pass 0: flops at 573.4 ps, bank pins 256.7, 180.9, 184.1, 123.8 against 164.4
    [INFO FLW-0987] pass 4: flops at 745.6 ps, bank pins 333.5, 334.0, 325.7, 337.0 against 336.6
    [INFO FLW-0985] 7 buffers at the tree root for the bank insertion
    tex_clk free flops        4219  min  677.6  mean  745.6  max  831.9
    gated flops               4737  min  676.2  mean  756.3  max  846.2
    clock gates                354  min  585.8  mean  705.8  max  793.3
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -330.851 |   -18535.0 |   -62206.4 |   1589 | u_front.u_skid.u_head_gate.u_icg/ENA
    final |      26 |     948 |       55 |      1 |    32 |    +0.0% | -147.835 |    -1023.0 |    -1183.2 |     42 | u_bank2/lkp_valid
    [INFO FLW-0992] 223 scan_en trunk nets held for the hold repair
    final |      10 |      43 |            0 |    +0.9% | -135.824 | -12651.510 | u_front.u_dispatch.disp_tile[111]$_DFF_P_/SE
    [INFO RSZ-0032] Inserted 43 hold buffers.

After the repair of 30% of the misses, setup is -147.8 ps with 42 endpoints failing by the repair's count and -1.18 ns in all, against -232.6 ps and 410 endpoints in top-cts-08: the dispatch gate's enables no longer appear. The tree after the repair equals the tree before it (the buffers are held). All registers span 676 to 846 ps (170 ps), the bank pins are within 11 ps of their target.

The skew split on the repaired database, now with the flow's clock wire estimate (``make -C flow top-skew-split REPORT_DB=4_cts.odb``): 218 endpoints below zero, 41 register to register (33 of which meet with equal clocks, so 8 fail on logic), 114 from ports (lsu_in 48, quad_valid 25, l2_fill_data 19, quad_data 12, l2_fill_valid 6, texel_ready 4), 63 others (bank pins, worst -147.8 ps at ``u_bank2/lkp_valid``). The worst port paths are inputs into clock-gate enables: quad_valid into the skid buffer's gates (-121.5 ps), l2_fill_valid into the fill path's arrival gates (-106.1 ps), texel_ready into the output buffer's read pointer (-106.0 ps).

Hold is -135.8 ps (TNS -12.7 ns) after 43 hold buffers, on scan enables: with scan_en's trunk held, the hold repair pads only its leaves, and stopped short of these. scan_en is held constant by case analysis in both sign-off modes, so these misses are the flow's own constraint (flow.sdc gives scan_en its own timing so that its tree is built); they are open.

The global route of this database follows (top-grt-05).

.. image:: top-cts-09.png

The picture (``runs/top-cts-09.png``) is this run's repaired tree database, drawn by ``scripts/layout_shapes.tcl`` and ``scripts/layout_picture.py`` at 2 pixels a micron: the four banks and the five memories outlined in blue, the channels between the banks (placement blockage) in sand, one colour for each top unit (front end along the west edge, miss and fill logic and the return path in the east strip), hold buffers in their own colour.
