bank-eco-01: the ECO round on the routed bank
=============================================

Stage: ``make -C flow bank-eco`` (``flow/tex_bank/eco.tcl``, six threads),
on bank-route-02's ``6_final.odb`` and its extraction ``6_final.spef``, with
the slow, typical and fast libraries loaded together. Output: the ``eco``
variant's ``6_1_fill.odb``, then the flow's final stage and GDS merge.

What signoff-bank-01 asked for, and what the round does:

- Register clock slew 242.6 ps at TT against 60 ps (1,740 of 4,491 pins).
  Read before the round from the same database at TT: 1,739 of the pins are
  behind 68 of the 133 ICGx4 gates that the tree split into copies of at most
  26 registers; a tag gate drives 26 registers spread over 18 x 37 um (wire
  36 to 39 fF). The round gives every clock net whose slowest register pin
  has more than 55 ps (worst corner) a BUFx12f at the centre of its
  registers: 86 buffers (84 behind gates, which hand over all their loads;
  two behind leaf buffers, which hand over only the slow pin).
- Eight scan_out ports with no port buffer: a BUFx4f beside each pin.
- Setup -27.7 ps, hold -24.9/-19.8/-22.6 ps (SS/TT/FF), three slew pins:
  repair_design, repair_timing -setup, repair_timing -hold with a 10 ps
  margin, then setup again.

The round's own figures (base extraction; new and changed nets estimated),
slack per corner in ps:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup SS
     - Hold SS
     - Setup TT
     - Hold TT
     - Setup FF
     - Hold FF
     - Setup TNS (ns)
   * - before
     - -27.75
     - -25.71
     - 162.17
     - -19.81
     - 230.04
     - -22.56
     - -0.58
   * - after the clock and port buffers
     - -41.38
     - -19.98
     - 162.51
     - -18.89
     - 232.75
     - -19.29
     - -1.12
   * - after setup repair (82 cells resized, 73 of them to a faster Vt; 2 slew buffers)
     - 1.71
     - -19.98
     - 169.59
     - -18.89
     - 232.81
     - -19.29
     - 0
   * - after hold repair (529 hold buffers, 498 endpoints)
     - -29.07
     - 14.96
     - 135.94
     - 11.22
     - 211.40
     - 10.07
     - -0.45
   * - after the second setup repair (29 cells resized)
     - 0.32
     - 14.96
     - 150.03
     - 11.22
     - 221.69
     - 10.07
     - 0

The first attempts of the round stopped on the script's own errors
(``report_worst_slack`` takes no corner in this OpenSTA, a net name given to
``insert_buffer`` came back with a suffix, ``-bottom_routing_layer`` is gone
from ``detailed_route``); each was fixed and the round run again. The first
complete round found the hold buffers taking setup to -29.1 ps, which the
second setup pass was added for.

726 cells were new or resized; only they were legalized (largest move 6.4
um), and the 1,437 nets whose pins changed or moved lost their wires and were
routed again (``global_route -start_incremental`` / ``-end_incremental``).

The detailed route began with 6,312 violations after its first pass, came to
318 after the third, 94 after the fifth, 15 after the eighth and 2 after the
tenth, and ended after the 30th with those 2 (no antenna violation). The
flow's final stage extracted the result and the GDS was merged; sign-off of
that database is signoff-bank-02.

Own checks on this database: ``scripts/cell_audit.tcl`` PASS (30,205 cells,
0 off the list, SLVT 2.08%); ``scripts/utilization.tcl`` PASS (cells 4,312.7
um2, macros 2,809.0 um2, 47.65% of the core beside the macros);
``scripts/scan_flush.tcl`` on the final netlist PASS (8 chains of 562, 562,
562, 561, 561, 561, 561, 561 flops, 2 min 44 s); ``scripts/clock_report.tcl``
at the slow corner with the extraction: registers 260.1 to 493.0 ps, mean
360.8 ps, the data macros at 342.8 and 372.0 ps, spread 232.9 ps early to
late, FAIL against its 45 ps bound.
