signoff-bank-02: the bank after its first ECO round
===================================================

``signoff run signoff/tex_bank.toml -j 6 --record --out build/signoff/tex_bank``
on the ``eco`` variant's final database and GDS (bank-eco-01); 34 minutes.
Verdict: SIGNOFF FAIL (23 checks passed; failed: routing, lvs, electrical;
open: slack, clocks).

Against signoff-bank-01 (the base variant before the ECO):

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-bank-01
     - signoff-bank-02
   * - setup, func SS / TT / FF (ps)
     - -27.7 / +162.2 / +229.8
     - -13.9 / +143.5 / +223.5 (17 endpoints miss at SS, -0.056 ns in all)
   * - hold, func SS / TT / FF (ps)
     - -24.9 / -19.8 / -22.6
     - -2.9 / -14.0 / -25.4 (34 endpoints at FF, all on scan inputs)
   * - shift mode, hold SS / TT / FF (ps)
     - -24.9 / -19.8 / -22.6
     - -2.9 / -14.0 / -25.4
   * - register clock slew at TT
     - 242.6 ps, 1,740 pins over 60 ps
     - 130.0 ps, 67 pins over
   * - port-register skew at SS
     - 74.6 ps, 51 of 1,517 over 45.5 ps
     - 80.1 ps, 57 over
   * - clock skew (figure)
     - 152 ps
     - 179 ps
   * - electrical (slew, capacitance, scan port buffers)
     - 3 slew pins, 8 scan outputs without a buffer
     - passes (fails only on its stale pending row)
   * - router violations
     - 0
     - 2: an M2 short between ``_02748_`` and ``net217`` at (87.6, 11.8) um, and an M2 spacing between ``g_set[5].g_way[3].u_line.allocate`` and the low data macro
   * - LVS (metal trace)
     - passes
     - fails on that short
   * - DRC (36 of 140 windows)
     - 0
     - 0
   * - IR drop
     - 0.48% (3.37 mV) at 19.9 mW
     - 0.48% (3.37 mV) at 20.0 mW
   * - cells, cell area, utilisation
     - 29,580, 4,185 um2, 59.5%
     - 30,205, 4,248 um2, 60.0%

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure (the 18 unread inputs now listed under ``[[allow]]``), crossings,
placement, macros, grid, power, ir, drc, corners, parasitics, sdc,
constrained, exceptions, goals.

What this asks for: the short and the spacing (the router ended round 1 with
these two after 30 iterations); hold at FF on scan inputs, which the round
repaired to +10 ps on the base extraction but which the rerouted nets took
back; 67 register clock pins still over the slew limit, behind the round's own
BUFx12f (a buffer driving 26 registers over 18 x 37 um gives more than 55 ps at
SS); and the port registers' early clocks (``tap_data[479]`` at 281 ps against
a mean of 361 ps), which the round did not touch. The second round
(bank-eco-02) takes the first three.
