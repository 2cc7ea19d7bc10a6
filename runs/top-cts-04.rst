top-cts-04: the top's tree with its clock cells kept from the repair (trial, not routed)
=======================================================================================

top-cts-03 again as the variant ``tree2`` (``make -C flow build/cribyn_tex/results/asap7/cribyn_tex/tree2/4_cts.odb TOP_VARIANT=tree2``, four threads, from a copy of base's placement), with the hook of commit 17c2ee7: every cell driving a clock net dont_touch during the repair, scan inputs buffered before it, and up to eight root passes.

::

    [INFO FLW-0985] 10 buffers at the tree root for the bank insertion
    [INFO FLW-0986] flops at 806 ps, bank insertion 405 ps, 304 delay buffers, 37 of 98 pins more than 20 ps late
    [INFO FLW-0988] 1191 clock cells kept from the repair
    [INFO FLW-0961] 4 scan input ports buffered
        final | 91 | 1042 | 38 | 2 | 35 | +0.0% | -146.226 | -8421.5 | -15620.0 | 554 | u_return.u_output.g_entry\[0\].u_gate.u_icg/ENA
    [INFO RSZ-0032] Inserted 7731 hold buffers.
        final | 1 | 7731 | 0 | +1.3% | -28.189 | -42.002 | u_miss.u_fill.arrive_valid$_SDFF_PN0_/D
    tex_clk free flops        4219  min  734.9  mean  805.5  max  868.7
    u_bank0/tex_clk ... u_bank3/tex_clk: 496.7, 536.2, 466.5, 552.3
    wns max -146.9
    worst slack min -34.3

The tree now stays as built (flops at 806 ps after the repair as before it), but the outcome is no better: setup -146.9 ps (TNS -21.7 ns) against top-cts-03's -126.8 ps, hold -34.3 ps, and 7,731 hold buffers against 7,552. So the hold buffers do not come from the late bank pins; as in the bank, most sit on scan inputs. The eight root passes changed nothing: the loop still stopped after one pass of ten buffers, and why was not found. The bank pins stay 65 to 150 ps past their target.

Not taken further in this session: the hook was set back to top-cts-03's, whose database top-route-01 routes, so that a build from the present files gives that tree.
