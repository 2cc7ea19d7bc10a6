top-grt-06: the top's global route with its own repair (rebuild-02's tree)
=========================================================================

``make -C flow top-grt TOP_TREE_VIEWS=build/tex_bank_cts_views BANK_INSERTION_PS=409 TOP_GRT_CORES=4`` on rebuild-02's top tree (the lines of top-cts-09), at commit 20dbd41: the first global route with the repair of ``flow/cribyn_tex/grt_repair.tcl`` (repair_design, setup on the worst 30% of the misses, hold with scan_en's trunk held, an incremental route after each). 41 min 16 s, 11 min 19 s of it in the first global route and its extra iterations::

    [INFO FLW-0981] global route before repair: setup -412.7 ps, hold -97.2 ps
        final |     +0.1% |      48 |     188 |           167 |         0          (repair_design, 95 s)
        final |      54 |    1112 |       60 |      9 |    27 |    +0.0% | -250.201 |   -13583.9 |   -14544.5 |    746 | u_bank2/lkp_valid   (setup, 491 s)
    [INFO FLW-0982] 237 scan_en trunk nets held for the hold repair
        final |      52 |     188 |            0 |    +0.1% | -109.068 | -1428.241 | u_front.u_dispatch.disp_tile[111]$_DFF_P_/SE   (hold, 538 s)
    [INFO RSZ-0032] Inserted 188 hold buffers.
    [INFO FLW-0983] global route after repair: setup -250.5 ps, hold -109.1 ps
    tns max -27683.8
    tex_clk free flops        4219  min  729.0  mean  771.5  max  856.4
    gated flops               4737  min  673.7  mean  762.5  max  855.9
    clock gates                354  min  581.9  mean  711.6  max  810.7
    memories                     5  min  793.3  mean  808.2  max  823.7

Overflow 0 (M2 32.4%, M3 44.2%, M4 25.6%, M5 42.4%, M6 23.2%, M7 24.0%). The repair took setup from -412.7 to -250.5 ps and TNS to -27.7 ns; against top-grt-05 the scan enables no longer lead. Hold stays at -109.1 ps on scan enables (the flow's own constraint, which sign-off holds constant in both modes).

The skew split on this database (``make -C flow top-skew-split``, global-route parasitics, slow corner): 984 failing endpoints; 197 register to register, 161 of which would meet with equal clock arrivals; clock-gate enables 43; 729 port paths: lsu_in into the pass-through's first stage 414 (mean -21.9 ps, worst -61.0), l2_fill_data 108 (worst -38.1), texel_data outputs from the output buffer's read pointer 105 (worst -116.9), quad_data 37, quad_valid 24 (into the skid buffer's gate enables, worst -218.4), scan_en 22, texel_ready 11; 58 others (bank pins).

The worst path, read on the tree's database (``report_checks -format full_clock_expanded``, placement parasitics, slow corner): ``u_front.u_dispatch.disp_banks[2]`` stands in the east strip at (221, 133) um beside the return path that also reads it, and its wire to ``u_bank2/lkp_valid`` on the west edge at (25, 269) um crosses two banks with one buffer, at (249, 165) um, behind it: 274.5 ps of wire and 828.6 ps of slew at the pin, whose setup arc then reads 227.2 ps. 296 flops drive bank lookup pins; placed by the global placer, they follow their other loads. The next placement puts them by their bank pins (``flow/cribyn_tex/bank_inputs.tcl``, top-place-08).

Not started: the detailed route (setup is 27% of the period short of the bar of about 5%).
