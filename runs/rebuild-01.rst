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

The bank's tree and repair came out line for line as in bank-cts-08, so that run's clock figures stand for this database. The top's placement differs from top-place-07 by 1.8 ps of worst slack after its repair.
