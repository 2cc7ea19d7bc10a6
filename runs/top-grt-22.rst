top-grt-22: hold repaired again after the second slew repair
============================================================

top-grt-21's second slew repair took hold from -15.5 to -27.9 ps on bank outputs. The global route of the same tree was run once more with a second hold repair after it (``grt_hold_repair`` in ``flow/cribyn_tex/grt_repair.tcl``, the scan_en trunk held as in the first), same trial views and threads.

::

    [INFO FLW-0966] top global route, after the second slew repair: setup -53.6 ps, hold -27.9 ps
    [INFO FLW-0983] global route after repair: setup -53.6 ps, hold 9.4 ps
    skew split: this stage, 70 failing endpoints; 65 register to register, of which 17 meet with equal clock arrivals; clock gate enables 14, data pins 51, port paths 1, other 4
    HOLD_COUNT .../5_1_grt.odb: 4238 instances named hold*, 4083 hold cells (HB*), 67698 instances

.. list-table::
   :header-rows: 1

   * - Figure
     - top-grt-19 (no edge trees)
     - top-grt-20
     - top-grt-21
     - top-grt-22
   * - setup after the repair
     - -55.7 ps, 45 endpoints
     - -98.5 ps, 105
     - -53.6 ps, 70
     - -53.6 ps, 70
   * - hold after the repair
     - -11.4 ps
     - -15.5 ps
     - -27.9 ps
     - +9.4 ps
   * - hold instances
     - 4,735
     - 4,190
     - not counted
     - 4,238

The second hold repair added 48 hold instances and cost no setup. The flow keeps both repairs. The edge trees stay off by default: with them, the misses are the front end's skid and stage 2 clock gates (228 ps of skew) and its stage 3 adders, which top-grt-19 did not show, and why the edge trees moved them was not read. Neither repair was judged on the top without edge trees or on the routed bank's views.
