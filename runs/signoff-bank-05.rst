signoff-bank-05: the bank after its threshold-swap ECO stage
============================================================

``signoff run signoff/tex_bank.toml -j 6 --out build/signoff/tex_bank_eco`` on bank-eco-05's final database and GDS (the ``eco`` variant), files of commit 43ee16e, 11 minutes, without ``--record``. Verdict: SIGNOFF FAIL on the record check alone (setup -0.0958 ns against the recorded -0.1647 ns, which ``runs/signoff.csv`` still holds from signoff-bank-04); open on their pending rows: routing, lvs, slack, electrical. Every other check passed, clocks, DRC, drop, bench, gate simulation and mutants among them.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-bank-04 (bank-route-08)
     - signoff-bank-05 (bank-eco-05)
   * - setup func SS / TT / FF
     - -164.7 / +76.7 / +192.6 ps
     - -95.8 / +122.3 / +192.6 ps (596 of 9,670 endpoints miss at SS, -16.91 ns)
   * - hold SS / TT / FF (func and shift)
     - +23.5 / +13.9 / +7.4 ps
     - +23.5 / +13.9 / +6.7 ps
   * - slew, pins over 320 ps (SS / TT / FF)
     - 52 / 16 / 23
     - 32 / 16 / 23 (worst 403.8 ps at SS)
   * - scan_out port buffers
     - 8 ports without
     - 8 ports without
   * - router violations (sign-off's checker) / shorts traced
     - 38 in the router's report, 7 shorts in the routing check / 6
     - 11 items in the routing check (7 shorts) / 6, on bank-route-08's wires
   * - static drop
     - 0.22% / 0.33%
     - 0.33% (2.34 mV) at 23.08 mW, leakage 0.32 mW
   * - cells (synthesized / logic / placed)
     - 23,629 / \- / \-
     - 23,629 / 22,121 / 27,796

The slack check still fails at SS on paths that need larger cells (bank-eco-05). The next stage, bank-eco-06, resizes and routes what it touches.
