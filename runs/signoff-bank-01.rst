signoff-bank-01: the bank's first whole sign-off run
=====================================================

``signoff run signoff/tex_bank.toml -j 12 --record --out build/signoff/tex_bank``, on bank-route-02's final database (``make -C flow bank-final``: fill, final report with extraction, GDS), 20 minutes. It wrote ``runs/signoff.csv`` (15 figures).

::

    figures: ... synth_cells=23629 die_area_um2=12345 core_area_um2=11860 cell_area_um2=4185 wire_length_um=2.6076e+05 power_mw=19.919 period_ns=0.909 setup_slack_ns=-0.027749 hold_slack_ns=-0.024935 ...
    SIGNOFF FAIL tex_bank (not signed off): 9 passed; failed: gatesim, equiv, rtl, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, goals, record; open: structure, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Every check in the "failed" list failed only on its pending row, which nothing under it failed any more ("nothing fails under the pending row ...: remove the row"): gate simulation, equivalence with the synthesized netlist and with the RTL, crossings, placement, macros, grid, routing, antennas, power, drop, DRC, LVS, corners, parasitics and the outline goal passed on their own items. Those rows are removed. What stays open:

- slack: setup func SS -27.7 ps (66 of 9,399 endpoints, -0.58 ns in all; ``bypass_allocate[3]`` to the high data macro's address). Hold func -24.9 ps SS, -19.8 ps TT, -22.6 ps FF (238 endpoints, worst ``scan_in[4]`` to a tag flop's scan input); shift alike.
- clocks: register clock slew 242.6 ps at TT against 60 ps (1,740 of 4,491 pins), port-register skew 74.6 ps at SS against 45.5 ps, clock skew 152 ps.
- electrical: 3 pins over the 0.32 ns slew limit at SS (worst 0.337 ns), and the 8 ``scan_out`` ports meet logic with no port buffer (the flow buffers only ``scan_in``).
- structure: 18 bank inputs (``lkp_lanes`` bits) are unread and not listed under ``[[allow]]``; not yet reviewed.

Other figures from ``report.json``: utilisation 59.5%, power 19.9 mW (macros 12.45 mW, clock 3.43 mW), static drop 0.48% (3.37 mV) against the bank's 1.0%, DRC 0 violations on the 36 windows drawn (13,890 markers of rules that stock blocks break too are not judged), clock arrival at SS mean 354 ps. Mutants passed (3 survivors, named in the log), as did the design, bench and coverage checks.

Own checks on the same final database: ``scripts/utilization.tcl`` (die 90.72 x 136.08 um, core 88.56 x 133.92 um = 11,860 um2, cells 4,250 um2 and macros 2,809 um2, 47.0% of the core beside the macros: ``UTILIZATION PASS``); ``scripts/cell_audit.tcl`` on ``6_final.v`` (29,580 cells, 0 off the list, SLVT 1.85%: ``CELL AUDIT PASS``); ``scripts/scan_flush.tcl`` on ``6_final.v`` (``SCAN_FLUSH PASS: 8 chains, lengths 562 562 562 561 561 561 561 561, 4491 scan flops``). The ORFS final report gave setup -27.75 ps, TNS -0.76 ns at the slow corner. Flat timing, the clock report and the hand-off views were not run: they need the top's final database, or were not reached in the session.

.. image:: bank-route-02-final.png

The picture is the routed bank (cells by unit; macros blue).
