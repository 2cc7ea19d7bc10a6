top-route-06: the top on the mended RTL, laid out on the routed bank's views
==========================================================================

The top's third layout, and the first on the RTL with the register port
mended against a tex_clk reset (commit 9bba143). Every stage reads the views
of the routed bank of bank-route-13 after its ECO stage (bank-eco-11,
signoff-bank-12: SIGNOFF PASS for ``tex_bank``), written one corner a
session (``make -C flow bank-final-views``), and hangs the bank pins ahead of
the top's flops by the bank's mean register arrival at the slow corner,
304.7 ps (``build/checks/bank_clock/tex_bank_slow.log``, from
``scripts/clock_report.tcl`` on the bank's final database). The port-register
moves and pads (``TOP_PORT_TAP_MARGIN``, ``TOP_PORT_PAD_MARGIN``) are off,
their defaults.

Synthesis and placement
-----------------------

``make -C flow top-synth top-place TOP_CORES=6`` (top-synth-04 and
top-place-14; the stop note of the session that ran it called the
placement top-place-06, a name that an earlier run has in the run table):
59,622 um² of cells, 74% of the core with banks and macros, worst setup
slack -4.85 ps after the placement repair (ideal clocks, placement
parasitics).

Tree: top-cts-17
----------------

``make -C flow top-cts NUM_CORES=6`` (28 min). Before the repair, -965.6 ps
against the budgets of an ideal clock; after the repair of the worst 30% of
the misses, setup -92.4 ps and hold -24.9 ps (placement parasitics). Setup
ended on the output buffer's gate enables from ``u_bank2/tap_valid``
(``u_return.u_output.g_entry[0].u_gate.u_icg_part4/ENA``): the bank output
leaves at 964.7 ps, and a 38.7 fF net of the placement's buffers took
104.8 ps of wire at 316.6 ps of slew on its way to the return path, against a
gate whose clock pin is 548.6 ps down the tree (a scratch report on the
tree's database). Mean clock arrivals at SS from the stage's log: free flops
730.5 ps, gated flops 737.0, clock gates 697.4, the bank pins 416.3 to
427.4 (each bank's registers then 304.7 ps further).

Global route: top-grt-36, top-grt-37, top-grt-38
------------------------------------------------

``make -C flow top-grt TOP_GRT_CORES=8``.

- top-grt-36: the first route left overflow 0 on every layer (29.61% of the
  resources, 1,320,499 um). The repairs took setup from -107.3 ps and hold
  from -71.5 ps to -28.0 ps and -22.1 ps after the second slew repair. The
  closing setup round then stopped in the global router:
  ``[ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed.
  (340, 362) usage=65535 limit=3300``, in the first iteration of the repair,
  with the incremental router started ahead of it. The same underflow had
  stopped top-grt-26's second closing round (GRT-0229). Every other repair
  of the stage routes its changes after it, and none of those stopped, so
  the closing round now does the same (commit 9fa5b9e).
- top-grt-37 (base, commit 9fa5b9e): as top-grt-36 to the closing round,
  which resized 87 instances, removed 33 buffers and inserted 3 (setup
  -17.5 ps, 5 endpoints failing; hold -31.4 ps). The hold repair after it
  inserted no buffer. The stage ended at **setup -22.5 ps (36 endpoints,
  -0.37 ns) and hold -22.1 ps**, with no congestion left by any incremental
  route. All 36 setup misses are port paths: ``lsu_in`` into ``lsu_stage1``
  (the pass-through bus's first stage; the worst with three HB4xp67 and a
  buffer from the hold repair, 337 ps at SS, into a register clocked 47.7 ps
  before the budgets' reference register), ``l2_fill_data`` into
  ``u_miss.u_fill.arrive_data`` and ``quad_valid``, with three of the output
  buffer's gate enables (worst -17.5 ps). Hold is ``lsu_in`` into
  ``lsu_stage1`` as well. Port registers at the end of the stage: 2,792,
  from 705.4 to 842.2 ps against a mean of 755.3 ps over 8,971 registers, 406
  more than 45.5 ps late and 34 more than 45.5 ps early (FLW-0908).
- top-grt-38 (variant ``noclose``, a copy of base's stages 1 to 4, with
  ``TOP_GRT_CLOSING_ROUNDS=0`` and 6 threads, run beside top-grt-37 as a
  fallback): setup -30.4 ps, hold -22.1 ps, the same port-register figures.

The detailed route started from top-grt-37's database.

Detailed route: top-route-06
----------------------------

``make -C flow top-route TOP_ROUTE_CORES=14`` on top-grt-37's database
(4 h 2 min at 14 threads, 44 h 50 min of CPU, 27.6 GB at its peak). Violations
after each of the ten iterations: 34,459, 8,288, 7,018, 727, 90, 35, 23, 22,
22, **0**. Iterations 0 and 1 took about 28 and 70 minutes. 1,200,905 um of
wire (M2 133,536, M3 262,302, M4 143,522, M5 178,659, M6 239,674, M7
243,210), 772,254 vias; the flow's antenna check found 0 net and 0 pin
violations; 60,546 um² of cells, 75% of the core with banks and macros.
The second pass's route of the RTL before the mend ended with one violation
(top-route-05).

.. image:: top-route-06.png

The picture is the routed top's final database (``scripts/layout_shapes.tcl``,
``scripts/layout_picture.py``, 2 pixels a micron): the four banks with the
channels between them, the front end in the west strip, the miss and fill
logic with the fill buffer at the north of the east strip and the two
lane-mask register files below it, coloured by unit as the script lists them
(hold cells, ``u_cfg_reset``, ``u_front``, ``u_miss``, ``u_regs``,
``u_return``, ``u_tex_reset``).

Final stage: top-final-06
-------------------------

``make -C flow top-final`` (extraction, netlist, GDS merged with the bank's
GDS of bank-eco-11; 9 min). The flow's final report, over its slow and fast
corners with the extracted parasitics: worst setup slack -62.97 ps, -4.54 ns
in all.

ECO stage: top-eco-02
---------------------

``make -C flow top-eco TOP_ECO_CORES=12`` (threshold swaps alone,
``TOP_ECO_ROUNDS=0``; no cell moves and no route): the slew passes swapped
131 and 14 of the drivers of pins over their limit at SS (170 pins, then 68,
then 60 left); the setup passes swapped 617 and 31 cells, taking the misses at
SS from 272 (worst -63.0 ps) to 14 (worst -43.9 ps), after which no cell on
them was left to swap. 779 cells swapped in all; 2,157 of 59,777 logic cells
SLVT (3.6%). The flow's drop analysis in its final report read 1.20% on VDD
(7.58 mV).

signoff-top-03
--------------

``signoff run signoff/cribyn_tex.toml -j 11 --record --out build/signoff/signoff-top-03``
on top-eco-02's final top (45 min; ``runs/signoff.csv`` renewed)::

    SIGNOFF FAIL cribyn_tex (not signed off): 23 passed; failed: routing, ir, levels; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

- Failed only on three pending rows under which nothing fails any more:
  routing (0 router violations), the drop (1.68%, 11.77 mV, against 2%) and
  levels. The rows are removed from ``signoff/pending``.
- Passed: DRC (0 violations on 174 of the die's 868 windows), the metal trace
  (LVS check), equivalence, crossings, structure, design, size, placement,
  macros, grid, corners, parasitics, bench, gate simulation, coverage,
  mutants (the same control survivor, ``u_return.u_replay.retry`` stuck at
  0), power (148.56 mW), the constraints checks and goals.
- Open, each renewed in ``signoff/pending``:

  - slack: setup func SS -43.9 ps, 25 of 20,553 endpoints, -0.35 ns in all,
    worst ``u_bank0/res_data`` into the output buffer's gate enable
    ``u_return.u_output.g_entry[0].u_gate.u_icg_part29``; hold func FF
    -36.8 ps (508 endpoints, -5.12 ns) and TT -23.8 ps (143), worst
    ``lsu_in`` into ``lsu_stage1``; shift alike (541 at FF).
  - clocks: port-register skew 102.4 ps at SS against 45.5 (607 of 2,792
    over, worst ``u_return.u_output.g_entry[1].beat[428]`` at 785.2 ps against
    a mean of 682.7), 90.9 ps TT (467), 82.9 ps FF (296); clock slew 223.8 ps
    at TT against 60 on 14 of 9,061 clock pins, worst
    ``u_miss.credit_return``.
  - electrical: slew 66 pins over 320 ps at SS (worst ``_45372_/B2``
    409.7 ps), 12 at TT, 18 at FF; capacitance 1 pin over at every corner
    (``_46549_/Y`` 92.43 fF at SS against 92.16).

Figures: 46,733 synthesized cells, 59,944 placed, 75.3% utilisation, 1,200,900
um of wire, 132,380 cells over both levels. Not yet read: the worst paths'
reports in ``build/signoff/signoff-top-03/timing``; the cause of the clock
slew at ``u_miss.credit_return``.
