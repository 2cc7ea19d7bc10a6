signoff-bank-03: the bank after its second ECO round
====================================================

``signoff run signoff/tex_bank.toml -j 6 --record --out build/signoff/tex_bank``
on the ``eco2`` variant's final database and GDS (bank-eco-03); 27 minutes.
Verdict: SIGNOFF FAIL (24 checks passed; failed: lvs, only on its pending
row, which the metal trace no longer needs; open: routing, slack, clocks).

Against signoff-bank-02 (after the first round):

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-bank-02
     - signoff-bank-03
   * - setup, func SS / TT / FF (ps)
     - -13.9 / +143.5 / +223.5
     - -38.3 / +123.8 / +205.7 (25 endpoints miss at SS, -0.278 ns in all; worst ``lkp_set[1]`` to ``snap_tag[77]``)
   * - hold, func SS / TT / FF (ps)
     - -2.9 / -14.0 / -25.4
     - -2.3 / -13.4 / -20.3 (55 endpoints at FF, on scan inputs)
   * - shift mode, setup SS and hold SS / TT / FF (ps)
     - +4,710; -2.9 / -14.0 / -25.4
     - +4,678; -2.3 / -13.4 / -20.3
   * - register clock slew at TT
     - 130.0 ps, 67 pins over 60 ps
     - 73.7 ps, 28 pins over
   * - port-register skew at SS
     - 80.1 ps, 57 of 1,517 over 45.5 ps
     - 98.9 ps, 70 over (``g_set[13].g_way[3].u_line.tag[21]`` at 463.1 ps against a mean of 364.1 ps)
   * - clock skew (figure)
     - 179 ps
     - 201 ps
   * - router violations (sign-off's routing check)
     - 2
     - 1: M2 spacing between ``g_set[5].g_way[3].u_line.allocate`` and the low data macro at (28.61, 59.44) um
   * - metal-trace shorts / opens
     - 1 / 0
     - 0 / 0 of 30,993 nets
   * - DRC deck (258 rules)
     - 0
     - 0
   * - IR drop, VDD / VSS
     - 0.48%
     - 0.48% (3.37 mV) / 0.33% (2.31 mV), at 20.04 mW on the workload
   * - placed cells, utilisation
     - 30,205, 60.0%
     - 30,367, 60.2%

Passed: placement, grid, size (22,121 logic cells against 44,000 planned),
structure, design, equivalence, macros, crossings, parasitics, electrical,
corners, coverage (100% lines and branches of the bank's RTL as the bench
reaches it), rtl, bench, power, gate simulation, IR, DRC, exceptions,
constrained, clocks' other items, SDC, mutants (90%, 95% control) and goals.

Diagnosis
---------

The second round repaired setup to +0.11 ps against the first round's
extraction (bank-eco-03); the routed extraction of its own 475 rerouted nets
took setup back to -38.3 ps. A repair that is judged on the extraction it
starts from cannot see its own wires; the next round should extract after
routing and repair once more with the new parasitics before it is written
(or end with a post-route setup pass on the routed database). The clock
slew dropped to 73.7 ps with 41 more buffers, while the port registers'
skew grew from 80.1 to 98.9 ps: the buffers went where the slew was, and the
port registers' arrival was not a goal of the round.

Own checks on the same database: the cell audit passes (0 of 30,367 off the
list, SLVT 2.18%), ``scripts/utilization.tcl`` passes (cells 4,332.9 um2,
macros 2,809.0 um2, 47.87% of the core beside the macros), the scan shift
of the final netlist passes (8 chains, 561 to 562 flops), and the clock
report fails its 45 ps bound (registers 260.0 to 516.8 ps at the slow
corner, 158.8 to 316.4 ps at the fast).
