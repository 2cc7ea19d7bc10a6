bank-grt-07: the bank placed at a density of 0.55, with repair rounds on the rerouted nets
==========================================================================================

A reading of bank-route-08 found 33 of its 38 router violations in one window of the west column (x 10 to 20 um, y 40 to 60 um), where the tag array, its reference counts and their clock gates stood at 73% cell area (46 clock gates, 92 buffers in front of gate clock pins, 63 hold buffers in 336 um2), against 22% in the same band south of the macros. The iterations after the twelfth were held by one worker, and the global route's repair had read +0.2 ps on its own estimates and -123.4 ps once its nets were routed again (bank-route-07).

Two changes, run from the floorplan into a variant of its own (``spread``) at 6 threads on the files of this commit's parent, with ``PLACE_DENSITY=0.55`` and ``POST_GLOBAL_ROUTE_TCL=flow/tex_bank/post_grt.tcl``:

- placement at a density of 0.55 in place of 0.62, so that the tree, its gate buffers and the repairs (about 1,050 um2 after placement) find room where they are added;
- after the flow's own repair at the global route, setup repair again on the parasitics of the rerouted nets, with a margin of 40 ps for what the detailed route lost on top (41 ps in bank-route-08), for at most two rounds, then hold.

::

    [INFO FLW-0961] bank global route, after the flow's repair: setup -2.5 ps, hold -4.3 ps, 6 setup endpoints failing
    [INFO FLW-0961] bank global route, round 1, rerouted: setup 30.2 ps, hold -33.8 ps, 0 setup endpoints failing
    [INFO FLW-0961] bank global route, round 2, rerouted: setup 40.4 ps, hold -33.8 ps, 0 setup endpoints failing
    [INFO FLW-0961] bank global route, after the hold repair, rerouted: setup 40.4 ps, hold 10.0 ps, 0 setup endpoints failing

.. list-table::
   :header-rows: 1

   * - Figure (SS, global-route parasitics)
     - bank-route-07/08
     - bank-grt-07
   * - placement, after its repair
     - +0.4 ps
     - +8.8 ps
   * - tree, after its repair
     - +2.1 ps
     - +8.4 ps
   * - global route before repair
     - -311.9 ps (1,897 endpoints)
     - -125.4 ps (734 endpoints)
   * - after the flow's repair, rerouted
     - -123.4 ps
     - -2.5 ps (6 endpoints)
   * - after the rounds and hold repair
     - \-
     - +40.4 ps, hold +10.0 ps
   * - wire, M2 / M3 use
     - 334,710 um, 51.8% / 59.3%
     - 323,684 um, 50.7% / 57.9%
   * - west window (x 8 to 22, y 38 to 62 um)
     - 73% cell area
     - 65%
   * - design area after the route's repairs
     - 7,151 um2 (60%)
     - 7,036 um2 (59%)

The message number of these lines is 965 from the next commit on, since 961 was taken. The global route took 18 min (pin access 2.6 min, route 54 s, the flow's repair 4.1 min, the rounds and hold 8.6 min). The window north of it (x 8 to 22, y 100 to 124 um) went from 63% to 69%, so the relief is partial. The detailed route of this database is bank-route-09.
