top-route-03: the top's detailed route, ended after 11 iterations, and what holds its last violations
====================================================================================================

Stage: detailed route of the top from top-route-02's global route
(``5_1_grt.odb``, no overflow), then fill cells
(``make -C flow <results>/5_route.odb``; nine threads,
``DETAILED_ROUTE_END_ITERATION=10``, ``SKIP_ANTENNA_REPAIR_POST_DRT=1``).

Why it was ended
----------------

top-route-02's detailed route (eight threads, no end) took 3 h 10 min for
its first four iterations and then 8 to 20 minutes an iteration in a single
worker, and had 569 violations left at iteration 13 when the session ended.
This run was given an end so that the top has a routed database, extraction
and a whole sign-off run in the same session; what it leaves is reported and
signed off as it stands. The kit has no antenna diode cell (``GRT-0246`` at
the global route), so the flow's antenna repair after the route could only
route again; it was skipped, and the antenna check afterwards reads
``ANT-0002 Found 0 net violations``.

Iterations
----------

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Minutes (9 threads)
     - top-route-02 (8 threads)
   * - 0
     - 25,991
     - 52.5
     - 58.6
   * - 1
     - 6,726
     - 50.9
     - 76.6
   * - 2
     - 5,907
     - 20.3
     - 34.2
   * - 3
     - 1,356
     - 14.7
     - 19.7
   * - 4 to 9
     - 1,075, 1,009, 912, 907, 829, 769
     - 6.0 to 7.4 each
     - 5.2 to 7.7 each
   * - 10
     - 663
     - 13.4
     - 8.6

The counts are the same as top-route-02's at every iteration. The stage took
3 h 23 min in all (``Elapsed time: 3:23:24``, peak 22.2 GB); wire length
1,210,351 um, 791,414 vias.

Tool lines at the end::

    [INFO DRT-0199]   Number of violations = 663.
    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0     29      0     27      0      3      0      1      0
    EOL                 13      0     18      0     21      0      8      0      1      0      0
    Metal Spacing       11      0     28      0      9      0      6      0      1      0      0
    Short               89      4     60      1     42      1     16      0      5      0      1
    eolKeepOut          51      0     63      0    100      0     45      0      9      0      0
    [INFO FLW-0962] bank_route_abstract_undo: 4 banks back on tex_bank
    [INFO ANT-0002] Found 0 net violations.

Where the violations are, and why
---------------------------------

Every one of the 663 violations in ``5_route_drc.rpt`` lies in one window of
9.1 x 9.8 um, x 225.7 to 234.8 um, y 290.7 to 300.5 um: the north end of the
east strip, between the north-east bank and the fill buffer (x 236.7 um),
under the north edge. The picture (``runs/top-route-03.png``, drawn by
``scripts/layout_shapes.tcl``, ``scripts/drc_shapes.py`` and
``scripts/layout_picture.py`` from ``5_route.odb``) shows the violations in
black inside a wedge of hold buffers (orange):

.. image:: top-route-03.png

A scratch session on ``5_route.odb`` counted the instances in the window x
224 to 236 um, y 289 to 302.4 um: 1,622 ``BUFx2`` among 1,801 cells (fill and
taps left out), whose area is 154.0 um2 of the window's 160.8 um2, 96%.
1,491 of the ``BUFx2`` are the resizer's hold buffers (``hold*``); the whole
top has 10,973. A second scratch session followed every twentieth of the
window's hold buffers (74) along its chain of hold buffers to both ends:
39 chains start at the fill engine's input register ``u_miss.u_fill.arrive_data``
and 11 at the ``l2_fill_data`` ports (most of the others at input buffers and
gates of the same nets); 12 end at the fill buffer macro and 9 at
``arrive_data``. So the chains hold two kinds of path: the L2 fill ports into
``arrive_data`` (the ports' minimum input delay is 0 at the registers' mean
clock arrival), and ``arrive_data`` into the fill buffer, whose clock comes
later (top-route-02: memories 788 to 945 ps, free flops 683 to 941 ps under
global-route parasitics). Both are the tree's skew turned into hold buffers,
which the legaliser packs into the corner next to the pins and the macro.

So the router's last violations are a placement density of 96% that the
hold repair made, not the fill buffer's pin edge as top-route-02's reading
suggested: the pin edge is at x 236.7 um, 2 um east of the last violation.

For the next floorplan and tree (not run): balance the fill engine's input
register and the fill buffer against each other and near the registers' mean
arrival, so that neither the ports nor the register-to-macro paths need hold
chains; and give what hold repair remains room (a density limit in the
strip's north end).
