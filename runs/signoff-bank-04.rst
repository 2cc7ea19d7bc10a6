signoff-bank-04: the routed bank of the second pass, before its ECO stage
=========================================================================

``signoff run signoff/tex_bank.toml -D BANK_VARIANT=base -j 6 --record --out build/signoff/tex_bank_base`` on bank-route-08's final database and GDS (the ``base`` variant, LVT tree, before the ECO stage), on the files of commit 860ca45 with the pending rows that commit 9621521 holds; 11 minutes. Verdict: SIGNOFF OPEN (24 checks passed; open: routing, lvs, slack, electrical, each on its pending row). No check failed.

Two runs came before it on the same database. The first (7 minutes) stopped its bench, gate simulation, coverage, mutants, power and drop checks on one line::

    error run: the bench does not build: %Error-MODMISSING: rtl/tex_late_select.sv:17:3: Cannot find file containing module: 'AO21x2_ASAP7_75t_R'

The bank's bench runs the top's testbench, and its file list had not named ``rtl/tex_late_select.sv`` since the return path began to instantiate it (design review L1); the top's own list takes ``rtl/*.sv``. With the file named (commit 860ca45) the bench passed 10 of 10, and the second run gave the figures below; it failed the clocks check only on its pending row (nothing failed under it, so the row was removed) and the record check on the first pass's figures, which this run renews in ``runs/signoff.csv``.

.. list-table:: against signoff-bank-03 (first pass, after two ECO rounds)
   :header-rows: 1

   * - Figure
     - signoff-bank-03
     - signoff-bank-04
   * - setup, func SS / TT / FF (ps)
     - -38.3 / +123.8 / +205.7
     - -164.7 / +76.7 / +192.6 (1,544 of 9,670 endpoints miss at SS, -79.58 ns in all)
   * - hold, func SS / TT / FF (ps)
     - -2.3 / -13.4 / -20.3
     - +23.5 / +13.9 / +7.4 (shift alike)
   * - register clock slew at TT
     - 73.7 ps, 28 pins over 60 ps
     - 48.1 ps, none over
   * - port-register skew at SS / TT / FF
     - 98.9 ps at SS, 70 of 1,517 over 45.5 ps
     - 40.3 / 33.4 / 29.0 ps, none over (registers' mean 301.6 ps at SS)
   * - slew, SS
     - passed
     - 52 pins over 320 ps (worst 403.8 ps); 16 at TT, 23 at FF
   * - scan_out port buffers
     - passed (the ECO stage adds them)
     - 8 ports without
   * - router violations, shorts in the metal trace
     - 1 spacing, 0 shorts
     - 38 left by the route (bank-route-08), 7 shorts in the routing check, 6 in the metal trace
   * - DRC (36 of 140 windows)
     - 0
     - 0
   * - static drop VDD / VSS
     - 0.48%
     - 0.22% / 0.33% (2.33 mV), at 23.0 mW on the workload at TT
   * - mutants (all / control)
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
   * - bench, gate simulation, coverage, equivalence
     - pass
     - pass (bench 10 of 10, gate simulation 14 of 14)

The tree is the second pass's gain: port-register skew and clock slew pass at every corner on routed parasitics, and hold passes everywhere without an ECO round. Setup at SS fails on the detailed route's long nets, worst ``b2_tile[31]`` through an ``OAI21x1`` that drives 28.9 fF at 310 ps of slew into ``u_bk2_gate.u_icg_east_part3/ENA``, and 52 pins break the slew limit; both are the ECO stage's work, whose repair read -19.1 ps at SS before its own route and whose route was stopped (bank-eco-04). The check passes with four surviving mutants, which no test catches yet (no earlier record lists the bank's survivors to compare with): ``u_queue.g_entry[1].value[17]`` inverted, the line state's clear stuck at 0 in ``g_set[11].g_way[0]``, a constant bit of the PLRU read address, and the PLRU update's ``fire && b2_set_onehot[s]`` inverted.
