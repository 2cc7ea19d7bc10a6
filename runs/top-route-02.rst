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

Rounds took five to six minutes each. The run was left going as a fallback
while the next floorplan was placed.

Fix that followed
-----------------

The register-file column moves against the east edge of the core, two strap
pitches in from it, with its pins still facing west (``macros.tcl``;
``TOP_RF_OFFSET`` is gone). The traffic between the banks and the strip then
stays west of it; only the texel pins behind it cross it, on M5 and M6,
which the register files leave free. The same run also changes the bank pins'
delay padding (``clock_taps.tcl``, see top-cts-05). Run: top-cts-05, from the
floorplan, as variant ``rf``.
