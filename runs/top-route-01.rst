top-route-01: the top's first global route (not finished in the session)
========================================================================

top-cts-03's database was taken into routing (``make -C flow top-route``, eight threads; global routing with 30 congestion rounds, congestion allowed, no repair after it). Pin access took 562 s. The global router's congestion reports, summed over the overflowing gcells (``build/cribyn_tex/reports/asap7/cribyn_tex/base/congestion-N.rpt``):

.. list-table::
   :header-rows: 1

   * - Round
     - Horizontal overflow
     - Vertical overflow
     - Overflowing gcells
     - Share between x 130 and 245 um (east banks and strip)
   * - 5
     - 10,311
     - 784
     - 6,279
     - 93%
   * - 10
     - 2,275
     - 52
     - 2,089
     - 98%
   * - 15
     - 2,515
     - 40
     - 2,406
     - 97%
   * - 20
     - 2,469
     - 52
     - 2,153
     - 95%
   * - 25
     - 994
     - 65
     - 1,009
     - 96%

After round 30 the router took the non-default rule off a clock net and began another 30 rounds::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_1_0_tex_clk
    [INFO GRT-0102] Start extra iteration 1/30

Rounds took from one to seven minutes each. The route had not ended when the session's results were written; no detailed route, final stage or sign-off run of the top exists from this session.

The picture (``runs/top-route-01-congestion.png``, round 25; banks and macros blue, cells grey, overflowing gcells red) shows where: horizontal overflow in rows across the two east banks, where M6 is the only horizontal layer the top has, and at the east banks' edge beside the two lane-mask register files. The west banks' outputs cross the east banks on M6, as the plan lays them, on top of the east banks' own traffic into the east strip. Read afterwards from ``4_cts.odb`` (power and ground special wires between x 130 and 221 um, the east bank column): 17 M7 straps, 1,340 M5-to-M6 vias and 595 M6-to-M7 vias, the grid's stacks from its M7 straps down to the bank's M5 straps. In the round-25 report, the horizontal overflow over the east bank column lies in gcells of 0.57 um whose capacity is 3 (493 gcells) or 1 (119) or 0 (12), where M6 alone, at a 0.064 um pitch, would give about 9; the nets named there are mostly ``tap_data`` (448 entries), ``disp_lanes`` (116) and ``fill_data`` (99), the bank buses that run from the west banks' east edge to the east strip. 615 signal nets span from west of x 130 um to east of x 221 um. A scratch test on ``4_cts.odb`` (``global_route -congestion_iterations 5 -allow_congestion`` with the top's ``fastroute.tcl``, no pin access, three threads) ran once as it stands and once with the 4,293 M5-to-M6 and M6-to-M7 grid vias over the banks deleted: both ended with the same overflow, 4,419 (2,565 over the east banks, 1,756 in the east strip, 98 over the west banks), so the via stacks are not what takes the M6 capacity, or the router does not see them. Why the router gives M6 only 3 tracks in those gcells is not yet found; the bank abstract has no M6 obstruction. Candidate fixes, not yet tried: move the register files off the banks' east edge, spread the east-strip logic that the west banks feed, and raise the M6 share of the global router's adjustment over the banks.

.. image:: top-route-01-congestion.png
