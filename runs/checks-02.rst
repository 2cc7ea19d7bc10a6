checks-02: own checks on the final netlists of the third pass
==============================================================

``make scan-flush-final flat-timing clock-report utilization cell-audit-final floorplan-check-top -k``, on the
bank of bank-route-13 after its ECO stage (``build/tex_bank/results/asap7/tex_bank/eco``) and the top of
top-route-06 after top-eco-02 (``build/cribyn_tex/results/asap7/cribyn_tex/eco``), the databases that
signoff-top-03 signed off. The run of the session of 2026-12-25 was cut by the end of that session; this is the
full run of 2026-12-26 (54 min 36 s, one or two threads). Each check but the scan flush ran its bad input first,
and each bad input failed as it should. Lines below are copied from the run's log.

Scan flush (``scripts/scan_flush.tcl``), shift through every chain with the cells' models::

    SCAN_FLUSH PASS: 8 chains, lengths 562 562 562 561 561 561 561 561, 4491 scan flops
    SCAN_FLUSH PASS: 40 chains, lengths 1133 1132 1133 1132 1133 1132 1133 1132 562 ... 561, 27024 scan flops

Flat timing (``scripts/flat_timing.tcl``: both levels' final netlists and SPEFs in OpenSTA, each bank instance
annotated from the bank's SPEF; the data macros with only a typical view derated 10%). Bad input (a bank SPEF of
one net)::

    FLAT_TIMING FAIL: parasitics missing on 117544 nets

The real runs, all FAIL::

    flat_timing: func slow setup wns -201.9 tns -7048.2
    flat_timing: func slow hold wns -7.6 tns -71.5
    flat_timing: func fast setup wns 154.6 tns 0.0
    flat_timing: func fast hold wns -52.2 tns -15006.9
    flat_timing: func typical setup wns 23.6 tns 0.0
    flat_timing: func typical hold wns -36.7 tns -4316.2
    flat_timing: shift slow hold wns -7.6 tns -71.5
    flat_timing: shift fast hold wns -52.2 tns -15833.1
    flat_timing: shift typical hold wns -36.7 tns -4402.5

Sign-off on the banks' timing views read -43.9 ps of setup at SS on the same layout. The flat run's worst setup
path is ``u_miss.u_fill.fill_data[80]`` into ``u_bank0/fill_data_q[80]``: ``place17674`` (BUFx6f) drives
``fill_data[80]`` of ``u_bank0`` and ``u_bank1`` over 69 fF of wire (7.27 kOhm in all), and the slew at the bank's
first cell, ``u_bank0/hold4999/A`` (HB4xp67), is 701.4 ps, so that cell takes 332.2 ps where the next HB4xp67
takes 106.3 ps. A scratch analysis of the routed top with sign-off's SS parasitics (probe of 2026-12-26) read
656 bank input pins over 320 ps, up to 945.4 ps at ``u_bank0/fill_data[159]``. The banks' views carry no slew
limit on their input pins, so neither the flow's repairs nor sign-off held those pins to the cells' 320 ps. The
top's SDCs now do (``set_max_transition 320 [current_design]`` in ``flow/cribyn_tex/func.sdc`` and
``shift.sdc``, commit 5fa1ee5); no layout has been made with them yet.

The worst hold misses at every corner are the pass-through inputs, ``lsu_in`` into ``lsu_stage1`` (-52.2 ps at
FF on ``lsu_stage1[436]``, -7.6 ps at SS on ``lsu_stage1[176]``), the class of sign-off's hold row (-36.8 ps at
FF).

Clock report (``flow/cribyn_tex/clock_report.tcl`` through ``make clock-report``: arrival at every sink, early
to late with the 5% derates, against 91 ps). Bad input (a tree with a sink hung on the port)::

    CLOCK_REPORT FAIL: tex_clk has no clock buffer above 1 sinks

The real runs::

    clock_report: tex_clk slow registers 4491 min 265.2 mean 304.7 max 366.1     (bank)
    CLOCK_REPORT FAIL: tex_clk skew 106.1 above 91 at slow
    clock_report: tex_clk slow registers 8972 min 583.5 mean 682.7 max 840.1     (top)
    CLOCK_REPORT FAIL: tex_clk skew 256.6 above 91 at slow
    clock_report: tex_clk fast skew 77.2 over every sink, early to late          (bank)
    CLOCK_REPORT PASS
    clock_report: tex_clk fast registers 8972 min 367.7 mean 434.3 max 551.7     (top)
    CLOCK_REPORT FAIL: tex_clk skew 184.0 above 91 at fast

This report's limit (91 ps between any two sinks, early to late) is the project's own and stricter than
sign-off's port-register skew, which the bank passes (36.3 ps against 45.5 in signoff-bank-11). Both levels
fail it; it is listed as a miss.

Utilization (``scripts/utilization.tcl``, at most 70% of the core beside the macros). Bad input (one cell
unplaced)::

    UTILIZATION FAIL: 1 instances unplaced, the first place4526

The real runs, both PASS: the bank 47.08% of the core beside its two macros (4,261.3 um² of cells), the top
31.29% beside its seven macros (9,047.3 um² of cells; the banks count as macros).

Cell audit (``scripts/cell_audit.tcl`` against the approved list of ``make -C flow cells``: 465 approved, 171
removed). Bad inputs (an off-list cell; an SLVT share of 40%) both failed. The real run::

    tex_bank        28124        2        0    2.15  build/tex_bank/results/asap7/tex_bank/eco/6_final.v
    cribyn_tex      59944        7        0    3.60  build/cribyn_tex/results/asap7/cribyn_tex/eco/6_final.v
    CELL AUDIT PASS

Floorplan check of the top (``scripts/floorplan_check.tcl``). Bad input (``lsu_out[7]`` and ``lsu_out[8]``
swapped)::

    floorplan_check: north edge pin order from pins_north_pass.txt: 1 out of order (lsu_out[8] placed before lsu_out[7]) FAIL
    FLOORPLAN_CHECK FAIL: lsu_out at the x of lsu_in, north edge pin order from pins_north_pass.txt

The real run: every edge's pins listed and in order, 544 ``lsu_out``/``lsu_in`` pairs at one x, 40 of 40 scan
chains connected, no signal pin above M7, core aspect 1.121, placed utilization 75.0% for information::

    FLOORPLAN_CHECK PASS
