signoff-bank-08: the bank from an empty build folder
====================================================

The session began on a new machine with no build folder, so ``make signoff`` was started from it at commit 85fd6cc (21:05 UTC). Its bank stages ran to the end: synthesis, floorplan and placement (6 min), the tree and its repair (7 min), the global route with its repair and slew margin of 20% (14 min 2 s), the detailed route at 12 threads (1 h 40 min 39 s, 0 violations after iteration 12), the final stage, the ECO stage (one threshold swap; 619 of 28,021 logic cells SLVT, 2.2%) and the final views. The top's stages had reached its placement when the run was stopped, to route the bank again (below). The bank was then judged with ``signoff run signoff/tex_bank.toml -j 4 --record`` (18 min 17 s, beside the bank's next global route), which wrote ``runs/signoff.csv``.

::

    OPEN  electrical   9 of 13 items passed, 447 s
            fail slew/func/SS: 9 pins over; worst _28770_/A1 0.3313 ns (at most 0.32), _28509_/A1 0.3311 ns (at most 0.32)
            fail slew/func/FF: 4 pins over; worst _28770_/A1 0.3212 ns (at most 0.32), _28509_/A1 0.3209 ns (at most 0.32)
    SIGNOFF OPEN tex_bank (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-bank-07 (bank-route-09)
     - signoff-bank-08
   * - setup func SS / TT / FF
     - +6.6 / +153.6 / +217.7 ps
     - +16.6 / +158.7 / +218.6 ps
   * - hold SS / TT / FF, both modes
     - +25.5 / +16.3 / +8.0 ps
     - +24.1 / +14.9 / +6.6 ps
   * - port-register skew SS / TT / FF
     - 36.9 / 30.1 / 26.9 ps
     - 36.9 / 30.1 / 26.9 ps (port registers' mean 304.2 ps at SS)
   * - register clock slew, TT
     - 48.8 ps
     - 49.3 ps
   * - slew over 320 ps at SS / TT / FF
     - 28 / 3 / 11 pins, worst 360.7 ps, scan_en into tag gate SE pins
     - 9 / 0 / 4 pins, worst 331.3 ps, one logic net
   * - routing, metal trace, DRC
     - clean, 258 rules
     - clean, 258 rules
   * - static drop VDD / VSS
     - 0.25% / 0.51%
     - 0.25% / 0.51% (3.6 mV) at 22.93 mW
   * - cells (size check), mutants
     - 22,121; 29 of 30, 20 of 20
     - 22,121; 29 of 30, 20 of 20

The slew margin at the global route (bank-grt-08) cleared every scan_en pin. What is left is one net, ``_17842_``: an ``INVx6_ASAP7_75t_SL`` into the A1 pins of 26 ``OAI21x1`` cells over 26 x 33 um, 24% over the limit that its global-route estimate had met with the margin. The ECO stage could not swap the driver further (it is SLVT). The margin is raised to 30% for the next route (bank-grt-09).

Not run on this bank: the own checks (flat timing, clock report, scan flush of the final netlist), which ``make signoff`` runs after the top.

.. image:: signoff-bank-08.png

The picture is the bank's final database after its ECO stage (``scripts/layout_shapes.tcl``, ``scripts/layout_picture.py``, 4 pixels a micron): the two data macros in the middle and the standard cells around and below them, coloured by unit as the script lists them (hold cells, ``u_bk2_gate``, ``u_fill_gate``, ``u_queue``, ``u_tap_gate``).
