signoff-top-01: the first whole sign-off run of the top
=======================================================

``signoff run signoff/cribyn_tex.toml -j 7 --record --out build/signoff/cribyn_tex``
on the routed top (top-route-03, final stage and GDS merge with the bank of
bank-eco-03), with the routed bank's views (``make -C flow bank-final-views``
from the ``eco2`` variant); 70 minutes, beside signoff-bank-03.

Verdict: SIGNOFF FAIL (11 checks passed). Failed only on pending rows that
no longer fail, which are removed since: gatesim, equiv, rtl, placement,
grid, antenna, power, goals, record. Open: structure, crossings, macros,
routing, ir, drc, lvs, slack, clocks, electrical, levels.

Figures (``report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die, core
     - 272.16 x 304.56 um, 267.84 x 300.24 um (core 80,416 um2, the goal holds)
   * - cells, utilisation
     - 65,513 placed cells (44,166 logic cells, buffers and ties aside, against 51,000 at most and 34,000 planned), 75.2%
   * - setup func SS / TT / FF (ps)
     - -349.0 (2,991 of 20,258 endpoints, -384 ns in all; ``u_bank2/res_seq[0]`` to a clock-gate enable) / -51.1 (22) / +64.3
   * - output setup func SS
     - -90.9 ps (66 of 1,180 output endpoints)
   * - hold func SS / TT / FF (ps)
     - -206.2 (356) / -214.0 (587) / -211.2 (1,188), worst ``disp_tag[1]`` to a scan input
   * - shift: setup SS / TT / FF, hold
     - +4,701 / +4,924 / +4,939 ps; hold as in func
   * - clocks
     - port-register skew 219.0 ps at SS (596 of 2,824 port registers over 45.5 ps), register clock slew 73.8 ps at TT (26 of 9,036 pins over 60 ps), clock skew 378 ps, mean latency 653 ps
   * - electrical
     - slew 492 pins over 320 ps at SS (worst 947.7 ps), capacitance 2 pins over 46.08 fF
   * - router violations, DRC deck
     - 663; 85 markers in 8 rules on 174 of 868 windows, all at x 228 to 233 um, y 293 to 300 um
   * - metal trace
     - 46 shorts (VDD to VSS among them), 0 opens of 69,038 nets
   * - power, IR drop
     - 52.60 mW on the workload at TT; 2.16% VDD (at the dispatch register file), 2.39% VSS (at a hold buffer in the north-east corner), against 2%
   * - bench, coverage, mutants
     - 1.0 and 1.977 cycles per quad, 10 cycles hit latency; 99.77% lines, 99.67% branches; 100% and 95% (control)

Two findings came from this run alone, since the top had never been judged
on a final netlist before:

* structure: the scan lockup latch (``scan_lockup``) between the tex_clk and
  cfg_clk flops of one chain was not allowed;
* crossings: the register port's handshake (request and acknowledge
  synchronisers, the held request and read words) and the reset crossings in
  shift mode were not listed, 76 crossings in func and 78 in shift, and the
  chain that ends on cfg_clk flops drives ``scan_out[3]``, which the
  constraints time against tex_clk.

Both were listed in ``signoff/cribyn_tex.toml`` with their reasons (commit
f0140ff); a run of those two checks alone on the same database
(``--only structure,crossings --out build/signoff/cribyn_tex.crossings``)
then passed them, failing only on the pending rows that were then removed.

Open, and why (the pending list has each with its figure): the timing, clock
and electrical misses are the routed top before any ECO round, with the
tree's skew at their root (top-skew-01); routing, DRC and the metal trace's
shorts are all in the hold-buffer wedge of top-route-03; the drop is over
its 2% by 0.16 and 0.39 points; the macros check finds the top laid out
with the bank's abstract from after its tree, whose obstruction layers
differ from the routed bank's; and levels waits for a bank run that passes.

Own checks on the same databases: see the README's targets (flat timing,
clock report, scan flush, cell audit, utilization, hand-off views).
