bank-eco-03: the second ECO round on the bank, run again and written
===================================================================

Stage: ``make -C flow bank-eco`` round 2 (``flow/tex_bank/eco.tcl`` with
``ECO_DRC_ROUNDS=3``, six threads), on round 1's final database and its own
extraction (``eco`` variant), into the ``eco2`` variant, then the flow's final
stage and GDS merge. It is bank-eco-02 run again with the script's fault
fixed (the escaped net name is looked up as the router writes it). The Make
rule ``bank-eco`` had expanded its prerequisite before the name was set, so
``make -C flow bank-eco`` had no rule; the rule now follows the name (commit
ac93842).

Repair
------

The repair repeated bank-eco-02's step for step: 41 more clock buffers, 0
scan output buffers (round 1's eight stand), the same slacks after each step,
216 new or resized cells and 475 nets routed again. At the end of the round,
with round 1's extraction (the log's ``bank eco routed, with the extraction
of the base``): setup +0.11 ps SS, +144.89 ps TT, +220.34 ps FF; hold +14.45,
+10.89 and +10.20 ps at SS, TT and FF. These are not sign-off figures: the
round's own wires are not in that extraction.

Route
-----

Violations after each iteration of the router, from the round's log:

.. list-table::
   :header-rows: 1

   * - Route
     - Violations
     - Time
   * - the 475 nets (30 iterations)
     - 4,139, 571, 418, 268, 188, ... 19, 16, 16, 4, 4, 3, ... 2, 1, 1, 1, 1
     - 1 h 58 min
   * - DRC round 1: the one named net routed again
     - 3, then 2 from iteration 1 to 19
     - about 30 min
   * - DRC round 2
     - 4, then 3
     - about 30 min
   * - DRC round 3
     - 5, then 4
     - about 30 min

Each round took the named net's wires away and gave the router the whole
design again (pin access and a first iteration of 10 to 13 minutes each), and
each left one violation more than it started with. The round ended with 4 M2
spacing violations, all between ``g_set[5].g_way[3].u_line.allocate`` and
the low data macro ``u_mem_low`` at x 28.61 um, y 59.35 to 59.45 um
(``eco_drc.rpt``); the main route alone had ended with 1. So the DRC rounds
as written make this violation worse, not better: the net's route to the
macro's edge is the fault, and routing it again does not move it. Next: move
the cell that drives or reads that net away from the macro's edge in the ECO
placement step, and stop the rounds when the count does not fall.

The final stage wrote ``6_final.odb``, ``6_final.spef``, ``6_final.v`` and
the merged ``6_final.gds`` of the ``eco2`` variant, which sign-off, the
bank's final views and the top's GDS merge read.
