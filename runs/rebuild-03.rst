rebuild-03: the bank rebuilt on a new machine and signed off again (signoff-bank-13); the top's stages in progress
====================================================================================================================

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
repair's last line ``tns max -12.14``), the tree by 01:35 UTC, and the global route, with the clock edits and
their guards of commit 7027c3f, from then on. What it gave is in the closing lines of this record when it ended
within the session.
