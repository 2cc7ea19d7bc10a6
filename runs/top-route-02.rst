top-route-02: the M6 capacity lost over the banks found, and the register-file wall
===================================================================================

Stage: global route of the top from top-cts-03's database (``make -C flow
<results>/5_1_grt.odb``; eight threads, 30 congestion rounds, congestion allowed).

Diagnosis of top-route-01
-------------------------

top-route-01 overflowed on M6 over the east banks, where the router gave about
3 tracks to a gcell of 0.57 um. The global router's resource table
(``GRT-0053``) read, for top-route-01::

    M5         Vertical      1047189        765663          26.88%
    M6         Horizontal    1389625       1155206          16.87%
    M7         Vertical      2021409       1774955          12.19%

M6 and M7 have the same pitch (0.064 um), yet M6 had 0.69 times M7's tracks.
Scratch runs on ``4_cts.odb`` with only the macros kept (``global_route
-congestion_iterations 0``, no pin access) took the cause apart, by the M6
original resources:

.. list-table::
   :header-rows: 1

   * - Scratch variant
     - M5
     - M6
   * - as built
     - 1,047,189
     - 1,389,625
   * - grid's special wires removed
     - 1,196,580
     - 1,530,386
   * - banks removed
     - 2,827,435
     - 2,094,313
   * - bank abstract without its power pins
     - 1,047,189
     - 1,389,625
   * - bank abstract without its M5 obstruction
     - 1,835,381
     - 2,094,313
   * - bank M5 obstruction split into eight strips
     - 1,056,610
     - 1,411,785
   * - no M5 obstruction in the abstract, the same rectangles as obstructions of the top
     - 1,049,073
     - 2,094,313

So the installed global router, given a hard macro with an M5 obstruction,
takes about half of the M6 tracks over it as well; the same rectangles written
as the top's own obstructions block M5 alike and leave M6 whole. The detailed
router reads the two forms the same way. The fix
(``flow/cribyn_tex/bank_route_abstract.tcl``, sourced before the global route
by ``pre_grt.tcl``) gives the four bank instances a copy of the bank cell,
``tex_bank_route``, with the same pins and straps and no M5 obstruction, and
puts the obstruction on the top; ``bank_route_abstract_undo.tcl`` gives them
``tex_bank`` back after the detailed route, so that every later view names
the bank cell. The copy's Liberty is the bank's view under the new name
(``bank_route_liberty.tcl``): without it the timing engine stopped with a
segmentation fault in ``equivCellsArcs`` on the swap, and with two corners
loaded it needs one per corner (``STA-0103``). Those two failures were the
first two attempts of this run.

Figures
-------

With the fix, the run's table::

    M5         Vertical      1049073        766605          26.93%
    M6         Horizontal    2094313       1845266          11.89%

Overflow at round 5, from ``congestion-5.rpt``: 4,078 (4,006 horizontal, 72
vertical) in 1,470 gcells, against 11,095 at round 5 of top-route-01. It now
lies almost all in one place: 3,990 between x 220 and 240 um and y 120 and
180 um, over the two lane-mask register files (x 228.6 to 236.9 um, y 116.6
to 187.0 um) and in the 10 um between them and the east banks. There the
capacity is 8, M6 alone, since the register files block M1 to M4. The nets
named most are ``fill_data`` (1,215 entries), ``tap_data`` (854), the
register files' own ``write_rows`` and ``rows_rdata`` (154 each), ``rd_taps``
and ``l2_fill_data``. The column of two register files is a 71 um wall in the
middle of the 53 um east strip, across which all the traffic between the banks
and the strip's logic must pass.

.. image:: top-route-02-congestion.png

The picture (round 5; banks and macros blue, cells coloured by unit,
overflowing gcells red) shows the overflow on the register-file column.

Rounds took three to six minutes each. The overflow then fell to 134 at
round 10 (``congestion-10.rpt``) and 3 at round 15, and the route ended with
none after 18 rounds (``GRT-0096``, total overflow 0 on every layer; 68,997
nets, 1,345,139 um, 47 minutes). Usage: M2 32.8%, M3 44.8%, M4 26.8%, M5
41.2%, M6 22.2%, M7 23.3%.

Timing at the end of the stage, with global-route parasitics and no repair
(``SKIP_INCREMENTAL_REPAIR = 1``), from the stage log's clock report: setup
-309.0 ps (TNS -336.9 ns), worst on the enables of the front end's skid and
stage-1 clock gates; hold -195.9 ps, worst on the lane-mask register file's
write data and replay scan inputs. The tree's spread grew against the same
database with placement parasitics (end of top-cts-03): free flops 683 to 941
ps (612 to 746 before), memories 788 to 945 ps (659 to 736). So the setup and
hold misses at this stage are mostly the tree's skew under global-route
parasitics, not the logic; the detailed route went ahead to get extracted
figures.

Trial stopped
-------------

Before the rounds above were seen, a floorplan with the register-file column
against the core's east edge, and a bank-pin delay padding that approaches its
target from below (BUFx12f at the bank pins, one buffer for each 30 ps left per
pass), was started from the floorplan as variant ``rf`` (commit 06aba4a). Once
the base route converged it was stopped during global placement, and both
changes were taken back out (commit 3ae5853), so that the committed flow
rebuilds the database that was routed. They stay candidates for the top's next
floorplan and tree.

Detailed route (not finished in the session)
--------------------------------------------

``make -C flow <results>/5_route.odb`` from ``5_1_grt.odb`` at eight threads
(``detailed_route -droute_end_iter 64``). Violations and time after each
iteration, from the stage's log:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Minutes
   * - 0
     - 25,991
     - 59
   * - 1
     - 6,726
     - 77
   * - 2
     - 5,907
     - 34
   * - 3
     - 1,356
     - 20
   * - 4
     - 1,075
     - 8
   * - 5
     - 1,009
     - 5
   * - 6
     - 912
     - 6
   * - 7
     - 907
     - 6
   * - 8
     - 829
     - 8

Iterations 9 to 13 ended with 769, 663, 627, 600 and 569 violations, about
seven minutes each. It was still running when the session's results were
written; the top has no routed database from this session.

Where they are: the router's report after iteration 10
(``5_route_drc.rpt-10.rpt``, 663 violations) puts 652 of them between x 220
and 240 um and y 280 and 300 um, and the other 11 just north of that: the
north-west corner of the fill buffer (``fakeram7_64x256`` at x 236.7 to 270.0
um, y 254.9 to 301.7 um), beside the north edge. By type: 268 end-of-line
keep-outs, 213 shorts, 61 end-of-line spacings, 60 cut spacings, 55 metal
spacings; on M2 to M4 (505) more than M5 and above. The nets named are the
fill path's (``u_miss.u_fill.arrive_data``, its clock leaf, and repair
buffers' nets). The fill buffer has all of its 521 signal pins on M4 along its
west edge, one on every other M4 track (0.0895 um apart), with a halo of 1.08
um, and the L2 fill data comes down from the north edge into the same corner.
So the route's remaining work is pin access into one macro, not the array.
Candidates for the next floorplan: a wide keep-out on the fill buffer's pin
side, the buffer moved south of the north edge's pins, and the L2 fill pins
spread along the north edge; and the register-file column at the east edge
(above). A detailed route of the bank (29,580
cells) took 85 minutes at twelve threads (bank-route-02); the top's took
three and a half hours at eight to reach iteration 8, so the next one should
run at twelve or more threads.

``scripts/utilization.tcl`` on ``5_1_grt.odb`` (``-max 70``): die 272.160 x
304.560 um, core 2.160 to 270.000 by 2.160 to 302.400 um (80,416.3 um2),
cells 8,977.8 um2, macros 51,498.6 um2, 31.05% of the core beside the macros,
PASS; 9,035 flops, 94 clock gates, 29,504 buffers, 26,712 logic cells, 8,078
taps.
