signoff-top-04: the top of signoff-top-03 against the SDCs that hold the banks' input pins
==========================================================================================

``signoff run signoff/cribyn_tex.toml -j 6 --record --out build/signoff/signoff-top-04`` (66 min 56 s), on the
same databases as signoff-top-03 (top-route-06 after top-eco-02, bank of bank-route-13 after bank-eco-11), at
commit 5fa1ee5, whose ``flow/cribyn_tex/func.sdc`` and ``shift.sdc`` add ``set_max_transition 320
[current_design]``, so that the banks' input pins, which their timing views leave without a limit, are held to
the cells' 320 ps.

Verdict for ``cribyn_tex``: SIGNOFF OPEN, every failing item under a row of ``signoff/pending``. 26 checks
passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement,
macros, grid, routing, power (148.6 mW at TT), ir (1.68%, 11.8 mV), drc (0 violations), lvs, corners,
parasitics, sdc, constrained, exceptions, levels, goals. Open:

- slack: as signoff-top-03, setup -43.9 ps func SS (25 endpoints, ``u_bank0/res_data`` into the output buffer's
  gate enable ``u_icg_part29``), hold -36.8 ps func FF (508 endpoints, ``lsu_in`` into ``lsu_stage1``).
- clocks: as signoff-top-03, port-register skew 102.4 ps at SS (607 of 2,792 over), clock slew 223.8 ps at TT on
  14 pins.
- electrical: slew on 726 pins at SS, 509 at TT, 458 at FF, worst ``u_bank0/fill_data[159]`` at 945.4 ps (at
  most 320); signoff-top-03 read 66 pins at SS with the banks' pins unchecked. One capacitance pin as before
  (``_46549_/Y`` 92.43 fF against 92.16).

The new limit shows what the flat timing of checks-02 found: top nets that reach two banks' input pins over up
to 70 fF of wire, with no repair that saw the pins' slew. No layout has been made with the new SDCs before this
run; the global route after it (top-grt-40) is the first stage that repairs against them.
