top-grt-23: both global-route repairs on the top without edge trees
===================================================================

top-grt-19's placement was copied into a flow variant of its own (``TOP_VARIANT=nostrip``) and given its tree and global route again with the flow of commit a358fc8 (slew and hold repaired a second time at the global route) and the edge trees off, as the flow now stands by default; same trial views and threads.

::

    [INFO FLW-0981] global route before repair: setup -239.9 ps, hold -50.7 ps
    [INFO FLW-0966] top global route, after the second slew repair: setup -55.7 ps, hold -17.7 ps
    [INFO FLW-0983] global route after repair: setup -55.6 ps, hold -5.2 ps
    skew split: this stage, 80 failing endpoints; 22 register to register, of which 21 meet with equal clock arrivals; clock gate enables 21, data pins 1, port paths 58, other 0
    HOLD_COUNT .../nostrip/5_1_grt.odb: 4775 instances named hold*, 4535 hold cells (HB*), 68239 instances

.. list-table::
   :header-rows: 1

   * - Figure
     - top-grt-19 (one repair of each)
     - top-grt-23 (two of each)
     - top-grt-22 (two of each, edge trees)
   * - setup after the repair
     - -55.7 ps, 45 endpoints
     - -55.6 ps, 80 endpoints
     - -53.6 ps, 70 endpoints
   * - ``lsu_in`` first stages failing
     - 20
     - 53
     - 0
   * - output buffer gate enables failing
     - 21 (skew -120 ps)
     - 21 (skew -120 ps)
     - 0
   * - hold after the repair
     - -11.4 ps
     - -5.2 ps
     - +9.4 ps
   * - hold instances
     - 4,735
     - 4,775
     - 4,238

Without edge trees the second hold repair pads more first stages, and 53 ``lsu_in`` paths miss setup against 20; the output buffer's gate enables still miss on 120 ps of skew, which the slew repair does not touch. With edge trees both classes are gone and the front end's gates and adders are what fails (top-grt-22). The flow's default stays without edge trees until the front end's misses with them are understood; neither variant is ready for a detailed route on these views.
