signoff-bank-06: the bank after bank-eco-07
===========================================

``signoff run signoff/tex_bank.toml -j 6 --record --out build/signoff/tex_bank_eco`` on bank-eco-07's final database and GDS, 13 minutes, with the bench of mutants-02. Verdict: SIGNOFF OPEN (24 checks passed; open on their pending rows: routing, lvs, slack, electrical). ``runs/signoff.csv`` is renewed from it.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-bank-04 (bank-route-08)
     - signoff-bank-06 (bank-eco-07)
   * - setup func SS / TT / FF
     - -164.7 / +76.7 / +192.6 ps
     - -98.7 / +120.3 / +192.6 ps (657 of 9,670 endpoints at SS, -19.92 ns); worst ``snap_tag[67]`` into the tag clock gate of ``g_set[13].g_way[0]``
   * - shift setup SS
     - +4.73 ns
     - +4.73 ns
   * - hold SS / TT / FF (both modes)
     - +23.5 / +13.9 / +7.4 ps
     - +23.5 / +13.9 / +7.4 ps
   * - clock: registers' mean at SS / TT / FF, skew, clock slew at TT
     - 301.6 ps at SS, 61.7 ps, 48.1 ps
     - 301.6 / 227.3 / 186.6 ps, 61.7 ps, 48.1 ps
   * - slew, pins over 320 ps (SS / TT / FF)
     - 52 / 16 / 23
     - 32 / 16 / 23 (worst 403.8 ps at SS)
   * - scan_out port buffers
     - 8 ports without
     - 8 ports without
   * - routing check / metal trace
     - 7 shorts / 6 shorts
     - 11 items, 7 shorts / 6 shorts (bank-route-08's wires)
   * - DRC, static drop
     - 0, 0.33%
     - 0, 0.33% (2.34 mV) at 23.08 mW
   * - mutants (all / control)
     - 27 of 30 / 19 of 20
     - 29 of 30 / 20 of 20
   * - cells: synthesized / logic / placed / SLVT
     - 23,629 / \- / \- / 415
     - 23,629 / 22,121 / 27,796 / 3,394

Open: setup at SS, which needs larger cells on about 50 endpoints (bank-eco-06 read -23.2 ps after resizing, before a route that could not be finished), slew on 32 pins, the eight scan output buffers, and the route's 7 shorts; each needs a route of changed nets that the detailed router does not keep local on this bank (bank-eco-04, bank-eco-06).
