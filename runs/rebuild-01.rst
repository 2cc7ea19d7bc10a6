rebuild-01: both levels rebuilt from the committed files on a new machine
==========================================================================

The build folder of the earlier sessions was not on this machine, so both levels were built again from synthesis, from the files of commit 8e30c16, with the thread counts pinned.

.. list-table::
   :header-rows: 1

   * - Command
     - Wall time
     - Result
   * - ``make -C flow bank-place NUM_CORES=8``
     - 14 min 22 s
     - placed bank; the placement repair's last line ``tns max -7.97``
   * - ``make -C flow bank-cts NUM_CORES=8``
     - 37 min 24 s (the repair 25 min of it)
     - setup repair ends at +0.458 ps with no endpoint failing, hold repair at +10.006 ps (the margin) with 11 hold buffers: the same lines as bank-cts-08
   * - ``make -C flow bank-cts-views NUM_CORES=1``
     - 1 min 43 s
     - the bank's tree views, one session a corner
   * - ``make -C flow top-place NUM_CORES=6``
     - 43 min 37 s
     - -1.23 ps after the placement repair (top-place-07: +0.59 ps)

   * - ``make -C flow top-cts NUM_CORES=4 TOP_TREE_VIEWS=build/tex_bank_cts_views BANK_INSERTION_PS=409``
     - 26 min 15 s
     - the lines of top-cts-09: after the setup repair -147.835 ps on 42 endpoints (``u_bank2/lkp_valid``), after the hold repair -135.824 ps on a scan enable (RSZ-0064, 43 hold buffers); free flops 677.6 to 831.9 ps (mean 745.6), gated flops 676.2 to 846.2, bank pins 325.7 to 337.0

The bank's tree and repair came out line for line as in bank-cts-08, so that run's clock figures stand for this database; the top's tree and repair likewise reproduced top-cts-09. The top's placement differs from top-place-07 by 1.8 ps of worst slack after its repair.
