top-route-04: the top's detailed route on top-grt-09
====================================================

``make -C flow build/cribyn_tex/results/asap7/cribyn_tex/base/5_route.odb TOP_ROUTE_CORES=5 TOP_TREE_VIEWS=build/tex_bank_cts_views BANK_INSERTION_PS=377`` on top-grt-09's global route (setup -52.6 ps after its repair, overflow 0), beside the bank's detailed route at 10 threads, so at five threads; the stage ends after ``TOP_DRT_END_ITERATION`` = 10 iterations.

Violations and wall time of each iteration, from the stage's log, against top-route-03 (the first pass, 9 threads on an earlier machine, with the hold-buffer wedge):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Minutes (5 threads)
     - top-route-03
   * - 0
     - 33,409
     - 49.2
     - 25,991
   * - 1
     - 7,797
     - 74.2
     - 6,726
   * - 2
     - 6,785
     - 45.2
     - 5,907
   * - 3
     - 635
     - 28.4
     - 1,356
TOP_DRT_TAIL_PLACEHOLDER

After iteration 3 the route has half of top-route-03's violations at the same iteration, with no hold-buffer wedge (21 hold buffers after the tree). The stage was still running at this landing and ends with the session; its database was not written, so the routed top's timing, DRC, metal trace and drop have no figure from this run.
