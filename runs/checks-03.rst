checks-03: own checks on the final netlists of the current flow
================================================================

``make -k scan-flush-final flat-timing clock-report utilization cell-audit-final floorplan-check-top``, on the
bank of rebuild-03 after its ECO stage (``build/tex_bank/results/asap7/tex_bank/eco``) and the top of
top-route-07 after top-eco-04 (``build/cribyn_tex/results/asap7/cribyn_tex/eco``), the databases that
signoff-top-05 signed off; 2026-12-28, 07:21 to about 08:15 UTC, one or two threads, beside sign-off runs. Each
check but the scan flush ran its bad input first, and each bad input failed as it should. Lines below are
copied from the run's log.

Scan flush (``scripts/scan_flush.tcl``: Icarus Verilog with the kit's zero-delay cell models, a random stream
shifted through every chain)::

    SCAN_FLUSH PASS: 8 chains, lengths 562 562 562 561 561 561 561 561, 4491 scan flops
    chain 6 length 1130 inverted 1
    SCAN_FLUSH FAIL: chains hold 27021 flops, the netlist has 27024 scan flops; lengths of chains 0 to 7 differ by 3, at most 1 allowed

The bank passes. The top fails: its chain 6 shows 1,130 cycles of latency where it holds 1,133 flops (the
netlist traced from ``scan_in[6]`` through each SI pin, in a probe script, reaches 1,133 scan flops in order,
and every one of the top's 9,060 scan flops lies on one of its eight chains). A probe of the same simulation
that samples every flop of chain 6 each cycle found three hops where the next flop takes its predecessor's new
value in the same clock edge, and no other hop broken:

- ``u_front.u_skid.out_data[73]`` to ``u_front.u_skid.out_data[54]``, and ``u_front.u_skid.out_data[49]`` to
  ``u_front.u_skid.out_data[70]``: both flops of each pair on one clock net, the skid buffer's gated
  ``head_clk_part3`` leaf, QN wired to SI with no cell between;
- ``u_front.stage2_row[23]`` to ``u_front.stage2_row_offset[7]``: clock gates ``u_icg_part9`` and
  ``u_icg_part8`` of ``u_front.u_stage2_gate``, on two leaves of the ungated tree, one HB4xp67 on the scan path.

In a zero-delay simulation the order in which the simulator evaluates flops on one clock edge decides such
hops; they are hold paths at the cells' real delays, which sign-off times in its shift mode. signoff-top-05's
shift-mode hold misses are the functional mode's in number at every corner (24 at SS, 80 at TT, 201 at FF, the
worst ``l2_fill_data`` into ``u_miss.u_fill.arrive_data``), so no scan hop adds a hold miss there. The flush
is not passed for that: it stays a listed miss. A probe outside the check (the same harness and netlists, with
the flop models' output buffers given 10 ps, ``buf #0.01``, so that every flop samples before any output moves)
read every chain at its traced length, chain 6 at 1,133 and all 40 holding 27,024 flops (Icarus, 08:17 to 08:41
UTC); ``scripts/scan_flush.tcl`` itself was not changed, and its failure above stands.

Flat timing (``scripts/flat_timing.tcl``: both levels' final netlists and SPEFs in OpenSTA, each bank instance
annotated from the bank's SPEF). Bad input (a bank SPEF of one net)::

    FLAT_TIMING FAIL: parasitics missing on 117965 nets

The real runs, all FAIL::

    flat_timing: func slow setup wns -168.9 tns -4215.3
    flat_timing: func slow hold wns -16.1 tns -274.8
    flat_timing: func fast setup wns 169.8 tns 0.0
    flat_timing: func fast hold wns -44.6 tns -4905.4
    flat_timing: func typical setup wns 38.8 tns 0.0
    flat_timing: func typical hold wns -33.0 tns -1585.9
    flat_timing: shift slow hold wns -16.1 tns -274.8
    flat_timing: shift fast hold wns -44.6 tns -4935.4
    flat_timing: shift typical hold wns -33.0 tns -1585.9

Sign-off on the banks' timing views read -41.6 ps of setup at SS and -34.8 ps of hold at FF on the same layout.
The flat run's worst setup path is ``u_miss.u_fill.fill_data[34]`` into ``u_bank0/fill_data_q[34]``: the
bank's first cell, ``u_bank0/hold5125`` (HB4xp67), takes 482.1 ps behind the input pin that sign-off reads at
549.0 ps of slew (its electrical row); the next two paths, ``fill_data[4]`` and ``fill_data[3]`` into
``u_bank0``, read -83.6 and -81.8 ps with about 210 ps in that cell. On these paths the launching flop's clock
arrives at 776 ps and the bank's capturing flop's at 618 ps. The worst hold at FF is
``l2_fill_data[157]`` into ``u_miss.u_fill.arrive_data[157]`` (-44.6 ps), sign-off's worst hold path.

Clock report (``scripts/clock_report.tcl`` through ``make clock-report``: arrival at every sink, early to late
with the 5% derates, against 91 ps). Bad input (a tree with a sink hung on the port)::

    CLOCK_REPORT FAIL: tex_clk has no clock buffer above 1 sinks

The real runs::

    clock_report: tex_clk slow registers 4491 min 265.2 mean 304.7 max 366.1     (bank)
    CLOCK_REPORT FAIL: tex_clk skew 106.1 above 91 at slow
    clock_report: tex_clk slow registers 8972 min 559.6 mean 660.1 max 790.4     (top)
    CLOCK_REPORT FAIL: tex_clk skew 241.8 above 91 at slow
    clock_report: tex_clk fast skew 77.2 over every sink, early to late          (bank)
    CLOCK_REPORT PASS
    clock_report: tex_clk fast registers 8972 min 349.8 mean 416.7 max 490.8     (top)
    CLOCK_REPORT FAIL: tex_clk skew 141.6 above 91 at fast

This report's limit is the project's own and stricter than sign-off's port-register skew; both levels fail it
at the slow corner (top 241.8 ps against 256.6 in checks-02), and it stays a listed miss.

Utilization (``scripts/utilization.tcl``, at most 70% of the core beside the macros). Bad input (one cell
unplaced) failed. The real runs, both PASS: the bank 47.08% (4,261.3 um² of cells), the top 33.70% beside its
seven macros (9,746.3 um² of cells; the banks count as macros; 9,060 flops, 340 clock gates, 26,476 buffers,
26,671 logic cells).

Cell audit (``scripts/cell_audit.tcl`` against the approved list). Bad inputs (an off-list cell; an SLVT share of
40%) both failed. The real run::

    tex_bank        28124        2        0    2.15  build/tex_bank/results/asap7/tex_bank/eco/6_final.v
    cribyn_tex      62715        7        0    2.94  build/cribyn_tex/results/asap7/cribyn_tex/eco/6_final.v
    CELL AUDIT PASS

Floorplan check of the top (``scripts/floorplan_check.tcl``). Bad input (``lsu_out[7]`` and ``lsu_out[8]``
swapped) failed. The real run: every edge's pins listed and in order, 544 ``lsu_out``/``lsu_in`` pairs at one
x, 40 of 40 scan chains connected, no signal pin above M7, core aspect 1.121, placed utilization 75.9% for
information::

    FLOORPLAN_CHECK PASS
