top-cts-03: the top's tree against the bank's tree views
========================================================

The top's tree was rebuilt from top-cts-02's placement with the views of the bank's built tree (``make -C flow bank-cts-views``, from bank-cts-05's ``4_1_cts_tree.odb``) and the bank pins hung 405 ps ahead of the top's flops (``make -C flow top-cts``, four threads, repair of the worst 30%).

The hook's report before repair, slow corner, placement parasitics::

    [INFO FLW-0985] 10 buffers at the tree root for the bank insertion
    [INFO FLW-0986] flops at 806 ps, bank insertion 405 ps, 304 delay buffers, 37 of 98 pins more than 20 ps late
    tex_clk free flops        4219  min  734.9  mean  805.5  max  868.7
    gated flops               4737  min  793.8  mean  815.9  max  844.0
    clock gates                 94  min  646.1  mean  716.0  max  766.7
    u_bank0/tex_clk ... u_bank3/tex_clk: 496.7, 536.2, 466.5, 552.3
    wns max -282.1

After the repair (50 minutes for the stage)::

        final | 94 | 1050 | 43 | 2 | 35 | +0.0% | -126.283 | -2620.5 | -10757.2 | 472 | u_return.u_output.g_entry\[0\].u_gate.u_icg/ENA
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 4119 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7552 hold buffers.
    tex_clk free flops        4219  min  612.6  mean  683.2  max  746.3
    gated flops               4737  min  562.5  mean  693.3  max  750.7
    u_bank0/tex_clk ... u_bank3/tex_clk: 497.2, 536.8, 467.0, 552.8
    tns max -12955.8
    wns max -126.8
    worst slack min -15.5

Two faults. First, the bank pins could not be reached 405 ps ahead of the flops: the hook's four root passes stopped with the flops at 806 ps and the bank pins 65 to 150 ps past their target of 401 ps. Second, the repair swapped the ten root buffers from RVT to SLVT (``clkroot_9`` is ``BUFx12f_ASAP7_75t_SL`` in ``4_cts.odb``), which brought every top flop about 123 ps earlier while the bank pins stayed put: the bank flops now come 190 to 275 ps after the top's, so every path out of a bank loses that much and every path into one needs hold buffers, of which there are 7,552. The setup misses that remain end on clock gate enables of the output and skid stages, whose gates are clocked about 90 ps ahead of their flops.

Why the bank pins are late, read afterwards from ``4_cts.odb`` (slow corner, placement parasitics, ``report_checks -path_delay min -to u_bank2/tex_clk``): the branch is the port, one tap buffer and twelve ``BUFx4f`` delay buffers that the hook's padding added, and the last of them drives the bank's clock pin, which in the tree views is 22.7 fF (the placed views gave it 2.18 fF)::

     5   21.4   88.8   71.3   71.3 ^ tex_clk (in)
     1    2.5   17.7   53.1  124.4 ^ clktap_3/Y (BUFx12f_ASAP7_75t_R)
     1    0.8    9.2   23.8  148.2 ^ clkpad_511/Y (BUFx4f_ASAP7_75t_R)
     ...
     1    0.9    9.5   20.1  349.1 ^ clkpad_521/Y (BUFx4f_ASAP7_75t_R)
     1   22.7   89.8   43.3  392.4 ^ clkpad_522/Y (BUFx4f_ASAP7_75t_R)
               153.7   38.5  430.8 ^ u_bank2/tex_clk (tex_bank)

The padding counts 20 ps a buffer against a target taken before the root buffers moved the flops, and its last buffer is too weak for the pin, so the pins overshoot. Open: pad the bank branches by measured arrival, ending in a ``BUFx12f``.

This database went on to routing as the first full pass (top-route-01). The hook now keeps every cell that drives a clock net dont_touch during the repair, buffers the scan inputs before it, and allows eight root passes; that trial runs as the variant ``tree2`` (top-cts-04).
