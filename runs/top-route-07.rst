top-route-07: the product top of the current flow routed, through its final and ECO stages, and signed off (signoff-top-05)
============================================================================================================================

Session of 2026-12-28. The build folder of rebuild-03 was kept: the bank after its ECO stage and its final
views (signoff-bank-13, SIGNOFF PASS), and the top of the current flow through its global route
(``5_1_grt.odb``: setup -35.3 ps, hold -17.7 ps, 0 overflow, guards passing at the stage's end). From it, with
the Makefile's defaults, in one chain:

.. list-table::
   :header-rows: 1

   * - Stage
     - Command
     - Wall time (UTC)
     - Result
   * - detailed route (top-route-07)
     - ``make -C flow top-route`` (12 threads, ten iterations)
     - 03:58 to 06:32, 2 h 34 min
     - violations after each iteration 34,847, 8,099, 7,236, 849, 186, 62, 17, 16, 16, **0**; 1,232,534 um of
       wire, peak memory 31.9 GB
   * - final stage (top-final-07)
     - ``make -C flow top-final`` (4 threads)
     - 06:32 to 06:38
     - extraction, netlist, reports, GDS merged with the bank's after its ECO stage
   * - ECO stage (top-eco-04)
     - ``make -C flow top-eco`` (threshold swaps, ``TOP_ECO_ROUNDS=0``)
     - 06:38 to 06:46
     - the stage's lines below
   * - sign-off (signoff-top-05)
     - ``signoff run signoff/cribyn_tex.toml -j 11 --record --out build/signoff/signoff-top-05``
     - 06:46 to 07:21
     - SIGNOFF FAIL; below

The ECO stage's lines (``6_0_eco.log``)::

    top eco: 1923 held clock tree cells
    top eco state, as read: setup/hold slow -57.9/-13.3, typical 115.8/-27.2, fast 174.3/-36.1 ps, setup tns -2446.1 ps, 166 setup endpoints failing, 1.6 min
    top eco: 512 cells swapped, 1846 of 62548 logic cells SLVT (3.0%)
    top eco state, after threshold swaps: setup/hold slow -41.6/-13.3, typical 115.8/-27.2, fast 174.3/-36.1 ps, setup tns -362.9 ps, 23 setup endpoints failing, 1.9 min

signoff-top-05
--------------

``SIGNOFF FAIL cribyn_tex (not signed off): 26 passed; failed: record; open: slack, clocks, electrical; not
applicable: frozen, antenna, rebuilt, faults``.

The checks that the clean checkout at commit a672e01 failed, on this layout:

- equiv: PASS, 6 of 6 (9,060 of 9,060 registers' next states, clocks and resets, 1,140 outputs, 2,353 macro
  inputs proved equal to the synthesised netlist).
- grid: PASS, 7 of 7 (0 supply pins on no net of their kind).
- gatesim: PASS, 18 of 18 (the nine runs on the synthesised and the final netlist, from four seeds each).
- power: PASS, 4 of 4 (153.2 mW on ``test=workload`` at TT, 100% of 208,111 pins annotated).
- ir: PASS, 2 of 2 (VDD 1.37%, 9.58 mV at ``u_bank3``; VSS 1.69%, 11.8 mV at ``u_bank1``; against 2%).
- record: FAIL, only on the three pending rows of the record, under which nothing failed any more (``remove the
  row``). The run wrote its 16 figures to ``runs/signoff.csv``; the rows were then removed.

Also PASS: lock, placement, size (43,896 cells against 51,000), design, structure, crossings, parasitics,
corners, macros, bench, coverage (99.35% lines, 99.39% branches), lvs (metal trace: 0 shorts, 0 of 65,924 nets
open), routing (0 violations, 0 shorts, 0 opens), rtl, exceptions, constrained, sdc, mutants (30 of 30, 19 of 20
control), drc (258 rules on 174 of the die's 868 windows), levels and goals.

Open, each under its row in ``signoff/pending`` (the rows renewed with these figures):

- slack: setup func SS -41.6 ps, 23 of 20,554 endpoints, -0.36 ns in all, worst ``u_bank2/res_data`` into
  ``u_return.u_output.g_entry[0].u_gate.u_icg_part1/ENA``; setup at TT (+118.0 ps) and FF (+175.1 ps) met; hold
  func FF -34.8 ps (201 endpoints, -2.38 ns), TT -24.7 ps (80), SS -11.3 ps (24), worst ``l2_fill_data[157]``
  into ``u_miss.u_fill.arrive_data[157]``; shift the same holds.
- clocks: port-register skew at SS 53.2 ps against 45.5 (107 of 2,791 over, worst
  ``u_return.u_output.g_entry[0].beat[448]`` at 713.3 ps against a mean of 660.1 ps); at TT 43.5 ps and at FF
  41.1 ps, none over; clock slew at TT 101.3 ps against 60 on 2 of 9,061 clock pins (worst
  ``u_miss.u_queue.address[26][30]``).
- electrical: slew 9 pins over 320 ps at SS (worst ``u_bank0/fill_data[34]`` 549.0 ps, then ``_48565_/B``
  449.3 ps), 5 at TT and 5 at FF; capacitance none over at any corner.

Against signoff-top-03 and signoff-top-04 (the layout of top-route-06, made before the clock edits and the
banks' input-pin limit): port registers over 45.5 ps at SS 107 against 607, clock slew pins over 2 against 14,
slew pins over 9 against 726, setup -41.6 against -43.9 ps, hold at FF -34.8 ps on 201 endpoints against
-36.8 ps on 508. Figures: cell area 9,514.6 um2 (cells inside the banks not counted), wire 1.2308e6 um, 52,868
timed endpoints.

signoff-top-06
--------------

The same command without ``--record``, after the record rows were removed and the three open rows renewed, to
see the record compared against the figures written by signoff-top-05: ``signoff run signoff/cribyn_tex.toml
-j 11 --out build/signoff/signoff-top-06``, 07:21 to 07:54 UTC::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN cribyn_tex (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

Every figure equals signoff-top-05's but the bench's run time (12.1 s against 11.7 s), and every item that does not pass lies under a row of
``signoff/pending``. The own checks on the same final netlists are in checks-03.

.. image:: top-route-07.png

The picture is the ECO stage's final database (``scripts/layout_shapes.tcl``, ``scripts/layout_picture.py``,
2 pixels a micron): the four banks with the channels between them, the front end in the west strip, the miss
and fill logic with the fill buffer at the north of the east strip, the return path and the two lane-mask
register files below them, coloured by unit.
