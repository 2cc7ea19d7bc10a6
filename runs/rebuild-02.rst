rebuild-02: both levels rebuilt again on another new machine
============================================================

The build folder was empty again at the start of this session. Both levels were built from the files of commit 20dbd41, with the thread counts of rebuild-01. Wall times from this session's own logs (a faster machine than rebuild-01's: 15 cores, AMD EPYC).

.. list-table::
   :header-rows: 1

   * - Command
     - Wall time
     - Result
   * - ``make -C flow bank-place NUM_CORES=8``
     - about 6 min (14 min 22 s in rebuild-01)
     - the placement repair's last line ``tns max -7.97``, as in rebuild-01
   * - ``make -C flow bank-cts NUM_CORES=8``
     - about 12 min (37 min 24 s)
     - setup +0.458 ps with no endpoint failing, hold +10.006 ps with 11 hold buffers: the lines of bank-cts-08
   * - ``make -C flow bank-cts-views NUM_CORES=1``
     - about 1 min
     - the bank's tree views, one session a corner
   * - ``make -C flow top-place`` (the Makefile runs the top's stages at 6 threads)
     - about 15 min (43 min 37 s)
     - +0.591 ps after the placement repair, on ``u_return.rel_row[0]``: top-place-07's figure (rebuild-01 read -1.23 ps)
   * - ``make -C flow top-cts NUM_CORES=4 TOP_TREE_VIEWS=build/tex_bank_cts_views BANK_INSERTION_PS=409``
     - about 13 min (26 min 15 s)
     - the lines of top-cts-09: -147.835 ps on 42 endpoints (``u_bank2/lkp_valid``), hold -135.824 ps on a scan enable with 43 hold buffers; free flops 677.6 to 831.9 ps, gated 676.2 to 846.2, clock gates 585.8 to 793.3

The top's placement came out as top-place-07 rather than as rebuild-01, which read 1.8 ps lower; the tree and its repair were line for line top-cts-09 in both. The bank's global route (bank-route-06) and the top's (top-grt-06) ran on these databases.
