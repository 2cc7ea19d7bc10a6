signoff-bank-07: whole sign-off run on bank-route-09 after its ECO stage
=========================================================================

``signoff run signoff/tex_bank.toml -j 6 --record --out build/signoff/tex_bank_route09`` (16 min), on the eco variant of bank-route-09 (threshold swaps alone, 4 cells) with the final views and clock report made from it, files of commit 5bd05e8 (the placement density and repair rounds of bank-grt-07) for the bank's flow, with the RTL and bench of commit 041f3ee. ``runs/signoff.csv`` is renewed from it.

::

    FAIL  lvs          7 of 8 items passed
            fail pending/*: nothing fails under the pending row tex_bank:lvs: remove the row
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 28 pins over; worst g_set[7].g_way[0].u_line.u_tag_gate.u_icg_part3/SE 0.3607 ns (at most 0.32)
    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row tex_bank:slack: remove the row
    FAIL  routing      6 of 7 items passed
            fail pending/*: nothing fails under the pending row tex_bank:routing: remove the row
    SIGNOFF FAIL tex_bank (not signed off): 24 passed; failed: routing, lvs, slack; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The three failures are the pending rows of bank-route-08's misses, which no longer fail; the rows are removed. What is left open is slew: 28 pins over 320 ps at SS, every one a tag clock gate's SE pin on the scan_en wires (worst 360.7 ps), 3 at TT and 11 at FF (worst 329.3 ps at a data pin).

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-bank-06 (bank-route-08)
     - signoff-bank-07 (bank-route-09)
   * - setup func SS / TT / FF
     - -98.7 / +120.3 / +192.6 ps
     - +6.6 / +153.6 / +217.7 ps
   * - hold func SS / TT / FF
     - +23.5 / +13.9 / +7.4 ps
     - +25.5 / +16.3 / +8.0 ps
   * - shift setup / hold (worst corner)
     - +4.73 ns / +7.4 ps
     - +4.73 ns / +8.0 ps
   * - registers' clock, mean at SS (clock report)
     - 301.6 ps
     - 305.3 ps (4,491 registers, min 266.0, max 367.4); port registers' mean 230.5 ps at TT, 189.9 ps at FF
   * - clock skew, port-register skew at SS, clock slew at TT
     - 61.7 ps, passes, 48.1 ps
     - 55.2 ps, 36.9 ps (at most 45.5), 48.8 ps
   * - routing check, metal trace
     - 11 items (7 shorts), 6 shorts
     - 0 violations, 0 shorts, 0 opens; 0 shorts, 0 opens
   * - DRC
     - 0
     - 0 (258 rules)
   * - static IR drop VDD / VSS
     - 0.33%
     - 0.25% / 0.51% (3.56 mV), at 22.92 mW
   * - slew pins over 320 ps at SS
     - 32 (worst 403.8 ps), 8 scan_out ports unbuffered
     - 28 (worst 360.7 ps), ports buffered
   * - cells synthesized / logic / placed
     - 23,629 / 22,121 / 27,796
     - 23,629 / 22,121 / 27,974
   * - SLVT share
     - 12.2%
     - 2.1%
   * - mutants
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The bench, gate simulation, equivalence, coverage, crossings, power, IR, clocks, SDC and DRC checks pass.
