rebuild-03: the bank rebuilt on a new machine and signed off again (signoff-bank-13); the top through its global route
======================================================================================================================

The build folder was empty at the start of the session of 2026-12-27. The bank was built from the committed files
as ``make signoff`` builds it, with the Makefile's own thread counts (four for synthesis to the tree, twelve for
the global and detailed route, six for the ECO stage): ``make -C flow bank-final``, ``make -C flow bank-eco``,
``make -C flow bank-final-views``, started on the files of commit a672e01 (no file of the bank changed since), from 21:04 to
01:01 UTC, beside the trial top of top-grt-42 at four and eight threads and a local CI run at two.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - synthesis to placement
     - about 6 min
     - ``3_place.odb`` at 21:10 UTC
   * - tree and its repair
     - about 6 min
     - ``4_cts.odb`` at 21:16 UTC
   * - global route
     - about 12 min
     - detailed route from 21:29 UTC
   * - detailed route
     - about 3 h 27 min
     - the violation counts after each iteration equal bank-route-13's (921, 273, 130, 88, 44, 41, ... 13,
       2, ... 1), 1 after iteration 20
   * - final stage, ECO stage, final views
     - about 5 min
     - ``bank eco state, written: setup/hold slow 2.3/23.6, typical 168.0/14.5, fast 232.4/7.6 ps``, the line of
       bank-eco-11

signoff-bank-13
---------------

``signoff run signoff/tex_bank.toml -j 4 --out build/signoff/signoff-bank-13``, 01:06 to about 01:31 UTC, beside
the top's placement and tree: **SIGNOFF PASS tex_bank**, 29 checks passed (frozen, antenna, rebuilt, levels and
faults not applicable), record 17 of 17. Its figures equal signoff-bank-12's: setup +2.3 ps func SS, +168.0 TT,
+232.3 FF; hold +7.6 ps FF; port-register skew 36.3 ps (clock arrival 304.7 ps at SS); clock slew 48.9 ps; drop
0.51% (3.57 mV) at 22.89 mW; 28,124 placed cells, 4,205.9 um2 of cells, 268,838 um of wire, 0 router violations,
0 DRC violations.

The top
-------

``make -C flow top-grt`` with the Makefile's thread counts (six to placement, four for the tree, eight for the
global route) started at 01:01 UTC on the routed bank's final views: placement at 01:20 UTC (the placement
repair's last line ``tns max -12.14``), the tree at 01:31 UTC, and the global route, with the clock edits and
their guards of commit 7027c3f (the flow of commit 9495b8c), from 01:32 UTC. Its lines up to the fresh route
after the edits, at the global route's parasitics::

    [INFO FLW-0981] global route before repair: setup -111.9 ps, hold -33.0 ps
    [INFO FLW-0913] clock edits: 1587 port registers more than 20.0 ps after the mean of 732.8 ps; 149 clock pins hung higher (0 of them behind a clock gate, within its domain), 212 taps and repeaters in all, 0 emptied ones removed, 13 shifts bounded by setup slack; left: 19 late registers with a shift under 10 ps, 0 movers with no net of their domain, 10 whose best net the estimate put less than 10 ps earlier
    [INFO FLW-0917] clock edits (late port registers, pass 1): the gating of all 8976 clock pins below tex_clk is as before the edits
    [INFO FLW-0908] port registers, after the clock edits' pass 1: 2791 from 669.0 to 784.7 ps against a mean of 726.9 ps over 8971 registers, 37 more than 45.5 ps late, 6 more than 45.5 ps early
    [INFO FLW-0913] clock edits: 417 port registers more than 20.0 ps after the mean of 726.9 ps; 29 clock pins hung higher (0 of them behind a clock gate, within its domain), 246 taps and repeaters in all, 5 emptied ones removed, 9 shifts bounded by setup slack; left: 20 late registers with a shift under 10 ps, 0 movers with no net of their domain, 30 whose best net the estimate put less than 10 ps earlier
    [INFO FLW-0917] clock edits (late port registers, pass 2): the gating of all 8976 clock pins below tex_clk is as before the edits
    [INFO FLW-0908] port registers, after the clock edits' pass 2: 2791 from 673.4 to 777.6 ps against a mean of 726.4 ps over 8971 registers, 48 more than 45.5 ps late, 6 more than 45.5 ps early
    [INFO FLW-0979] clock edits: 211 register clock pins on 16 nets over 70.0 ps of slew, 23 leaf buffers added
    [INFO FLW-0917] clock edits (clock slew leaves): the gating of all 8976 clock pins below tex_clk is as before the edits
    [INFO FLW-0920] clock edits (after the clock edits): all 3846 supply pins of held cells joined
    [WARNING FLW-0909] the fresh route left congestion: .../congestion_post_clock_edits_route.rpt
    [INFO FLW-0914] global route after the clock edits, routed afresh: setup -177.2 ps, hold -47.3 ps

The fresh route's table reads 0 overflow on every layer (1,355,538 um of wire), while its report names one
gcell at (228.57, 171.00) um with a vertical usage of 30 against 29. The second pass left more port registers
late than the first (48 against 37), with the latest earlier (777.6 against 784.7 ps).

The stage ended at 03:22 UTC (1 h 50 min at 8 threads): the first setup repair left -32.6 ps, the second slew
repair -104.7 ps setup and -71.8 ps hold, the closing round -9.5 ps on 3 endpoints; the last incremental route
had left congestion, so the stage routed every net afresh at its end, and that route's timing is the stage's::

    [INFO FLW-0915] the last incremental route left congestion (congestion_post_clock_edits_route.rpt); the stage ends with a fresh route
    Total          7086337       2152352           30.37%             0 /  0 /  0
    [WARNING FLW-0909] the fresh route left congestion: .../congestion_final_route.rpt
    [INFO FLW-0917] clock edits (end of the global route): the gating of all 8976 clock pins below tex_clk is as before the edits
    [INFO FLW-0920] clock edits (end of the global route): all 3846 supply pins of held cells joined
    [INFO FLW-0983] global route after repair: setup -35.3 ps, hold -17.7 ps
    [INFO FLW-0908] port registers, after the global route's repair: 2791 from 686.4 to 774.8 ps against a mean of 729.7 ps over 8971 registers, 0 more than 45.5 ps late, 0 more than 45.5 ps early

The fresh route's table reads 0 overflow; its report again names one gcell with a usage of 30 against 29. The
worst setup paths (``5_1_grt_skew_split.rpt``): ``u_bank0/fill_data[32]`` from
``u_miss.u_fill.fill_data[32]`` (-35.3 ps, into a bank pin), ``scan_en`` into a dispatch flop's SE (-32.2 ps),
the miss queue's address entries from ``u_miss.u_queue.write_pointer[0]`` (-31.5 ps with 36.9 ps of skew against
them), ``quad_valid`` into ``u_regs.u_sequencer.in_flight`` and ``l2_fill_data`` into ``u_miss.u_fill.arrive_data``
(-22 to -23 ps). All are at the global route's parasitics, not sign-off figures; the stage's database is
``5_1_grt.odb``, from which the detailed route (``make -C flow top-route``, about 4 h) starts.

edits-top-01: the stage's ``5_1_grt_clock_edits.odb`` (written right after the edits), with the banks put back on
``tex_bank`` in a probe, as ``6_final.odb`` of a variant ``grtedits``: ``signoff run signoff/cribyn_tex.toml
--only equiv,grid,gatesim -D TOP_VARIANT=grtedits -j 3 --out build/signoff/edits-top-01`` (01:59 to 02:11 UTC) read
PASS on equivalence (6 of 6 items), the grid (7 of 7, the supply pins among them) and gate simulation (18 of 18,
the nine runs on both netlists from four seeds), SIGNOFF PARTIAL. These are the three checks that the clean
checkout at commit a672e01 failed; power and the drop, which ran the workload on the final netlist there, need
the routed top's parasitics and have not run.
