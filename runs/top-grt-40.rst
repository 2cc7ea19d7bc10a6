top-grt-40: clock edits for the late port registers at the top's global route
=============================================================================

Runs of 2026-12-26 on the top's placement (top-place-14) and tree (top-cts-17), copied into the flow variant
``clk``: ``make -C flow top-grt TOP_VARIANT=clk TOP_GRT_CORES=8``. Figures are at the global route's parasitics
(late rise at SS for clock arrivals); none is a sign-off figure.

Why. On the routed top of signoff-top-03, with sign-off's SS parasitics, 645 of the 2,792 port registers were more
than 45.5 ps after the registers' mean (a probe of 2026-12-26); 567 of them were ``lsu_stage1`` and ``lsu_out``
on the south and north edges. Their leaves hang on long branches, for example ``wire24233`` (BUFx12f) at
(117.6, 70.9) um driving ``clkbuf_leaf_497_tex_clk_regs`` at (69.1, 3.4) um with 44 ps of wire after its 23 ps.
The other 78 were output-buffer beats behind late clock gates. The same ``lsu_stage1`` registers carry the hold
row (``lsu_in`` into ``lsu_stage1``, -36.8 ps at FF). Fourteen register clock pins on three nets read over 70 ps
of slew at SS (the 14 over 60 ps at TT in sign-off), among them ``u_miss.credit_return`` hung straight on
``clknet_6_32_0_tex_clk_regs``.

top-eco-03 (stopped). The edits first ran in the top's ECO stage, in a round of their own routed before the
repairs (``make -C flow top-eco TOP_ECO_CORES=12 TOP_ECO_ROUNDS=2 TOP_ECO_RETAP_MARGIN=20
TOP_ECO_RETAP_OFFSET=-20 TOP_ECO_CLOCK_SLEW=70``). Its detailed route went at the pace of top-route-06's full
route (30% of iteration 0 at 11 min 36 s with 5,151 violations, against 10 min 49 s and 7,494), so it was stopped:
a routed ECO of the top is a route of the whole top. An earlier trial that repaired on the edits' unrouted nets
read hold misses of up to 110 ps that the taps' wires take back, and was stopped too.

top-grt-39 (crashed). The two passes of the edits ran::

    [INFO FLW-0977] clock edits: 1198 port registers more than 20.0 ps after the mean of 755.3 ps; 146 clock pins hung higher, 237 taps and repeaters in all, 0 emptied ones removed, 12 shifts bounded by setup slack, 7 late registers left
    [INFO FLW-0908] port registers, after the clock edits' pass 1: 2792 from 707.0 to 783.0 ps against a mean of 749.8 ps over 8971 registers, 0 more than 45.5 ps late, 0 more than 45.5 ps early
    [INFO FLW-0908] port registers, after the clock edits' pass 2: 2792 from 707.0 to 777.0 ps against a mean of 749.5 ps over 8971 registers, 0 more than 45.5 ps late, 0 more than 45.5 ps early

and the stage then crashed (signal 11 in ``dbInst::create``) at the first slew leaf: the held flag had been set
through the handle of a tap that the second pass emptied and destroyed. The held cells and nets are now kept by
name (commit 262524a); a scratch of both passes and the slew leaves on top-eco-02's database ran through.

top-grt-40 (58 min 51 s). Before the repairs -107.3 ps setup, -71.5 ps hold; the edits as in top-grt-39, then 223
register clock pins on 16 nets over 70 ps of slew got 25 leaves. After the repairs and the closing round, -14.8 ps
setup and -20.9 ps hold; the stage then routed every net afresh, as it did with the edits on, and ended::

    Total          7086344       2132859           30.10%             0 /  0 /  0
    [INFO FLW-0983] global route after repair: setup -76.1 ps, hold -19.7 ps
    [INFO FLW-0908] port registers, after the global route's repair: 2792 from 708.9 to 789.8 ps against a mean of 752.8 ps over 8971 registers, 0 more than 45.5 ps late, 0 more than 45.5 ps early

The setup misses after the fresh route are the output buffer's beats behind ``u_return.u_output.building``
(-76.1 ps at ``g_entry[1].beat[139]``, zero-skew -81.0 ps) and gate enables from ``u_bank2/tap_valid`` (-45.9
ps). The stage had run on the tree's written SDC, from before the banks' input pins were held to 320 ps: a
scratch analysis of its database with the new SDC read 589 bank input pins over 320 ps on its own parasitics
(``u_bank0/fill_data[159]`` 600.1 ps), which its repair never saw. On top-grt-37's database the same analysis
read 404.3 ps at that pin, where top-route-06's extraction read 945.4 ps (signoff-top-04).

What changed for the next run (commit f5c1571): the SDC is read again before the repairs, the fresh route comes
right after the edits so that the repairs work on its wires, the slew repairs put repeaters every 150 um
(``TOP_MAX_WIRE_LENGTH``), and a fresh route ends the stage only where the last incremental route left congestion.
That run is top-grt-41.

top-grt-41 (cut by the end of the session, 06:01 UTC, after 2 h 33 min at 8 threads). With commit f5c1571, the
edits moved 145 and then 17 clock pins and left the port registers at 707.0-781.7 ps against a mean of 749.8 ps
(none more than 45.5 ps off), and 25 slew leaves went in. The fresh route after the edits read -167.0 ps setup
and -68.9 ps hold before any repair (FLW-0914). The first slew repair, with repeaters every 150 um, inserted 1,855
buffers on 1,549 nets (365 slew violations found); the second 603 on 599. After the first hold repair (369 hold
buffers) and the second slew repair the stage read -87.4 ps setup and -22.1 ps hold (FLW-0966), against -32.6 ps
and -20.9 ps at the same point of top-grt-40; the second hold repair had inserted 132 hold buffers when the
session ended, before the closing setup round. No database was written, and the run's repeaters' effect on setup
has not been read path by path.
