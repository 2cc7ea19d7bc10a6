signoff-bank-09: the bank routed at a 30% slew margin
=====================================================

bank-grt-09's detailed route ended after its last iteration (13) with 2 violations (13, 13, 2 after iterations 11 to 13), both metal spacing between a supply strap and a signal in the west column: VDD against ``g_set[12].g_way[2].u_line.tag_clk_part1`` on M4 at (6.9, 39.1) um and VSS against ``net4388`` on M3 at (17.6, 54.0) um. The final stage, the ECO stage, the final views and ``signoff run signoff/tex_bank.toml -j 6 --record`` (14 min, recorded, ``runs/signoff.csv`` renewed) followed, from a script that waited for the route.

The route left setup at -32.2 ps at SS (75 endpoints, -576.6 ps in all), which the ECO stage's threshold swaps took to +2.2 ps with 64 cells (605 of 28,124 logic cells SLVT, 2.2%), hold unchanged::

    bank eco state, before: setup/hold slow -32.2/23.6, typical 168.0/14.5, fast 232.4/7.6 ps, setup tns -576.6 ps, 75 setup endpoints failing, 0.5 min
    bank eco state, written: setup/hold slow 2.2/23.6, typical 168.0/14.5, fast 232.4/7.6 ps, setup tns 0.0 ps, 0 setup endpoints failing, 0.7 min

    FAIL  electrical   13 of 14 items passed, 64 s
            fail pending/*: nothing fails under the pending row tex_bank:electrical: remove the row
    FAIL  routing      5 of 6 items passed, 657 s
            fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: VSS and net4388 at 17.633 54.000 um
    SIGNOFF FAIL tex_bank (not signed off): 26 passed; failed: routing, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-bank-08 (20% margin)
     - signoff-bank-09 (30% margin)
   * - slew over 320 ps, SS / FF
     - 9 / 4 pins, worst 331.3 ps
     - 0 / 0, worst 270 ps (a tag gate SE pin)
   * - setup func SS / TT / FF
     - +16.6 / +158.7 / +218.6 ps
     - +2.2 / +168.0 / +232.4 ps
   * - hold func SS / TT / FF
     - +24.1 / +14.9 / +6.6 ps
     - +23.6 / +14.5 / +7.6 ps
   * - port-register skew SS / TT / FF
     - 36.9 / 30.1 / 26.9 ps
     - 36.3 / 29.4 / 26.1 ps
   * - register clock slew, TT
     - 49.3 ps
     - 48.9 ps
   * - router violations left
     - 0 (iteration 12)
     - 2 (iteration 13); the routing check counts 1
   * - DRC deck, metal trace, drop
     - clean, clean, 0.51%
     - clean (258 rules), clean (0 shorts, 0 opens), 0.51% VSS

The slew target is met, so the pending row ``tex_bank:electrical`` is removed. What keeps the bank from SIGNOFF PASS is the router's M3 spacing at the west column, which the kit's DRC deck does not flag but the routing check does. The stage times: the global route 14 min, the detailed route about 2 h 40 min at 12 threads beside other runs.
