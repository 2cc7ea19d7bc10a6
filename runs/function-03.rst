function-03: the register port mended against a tex_clk reset, and its sweep
==============================================================================

A tex_clk reset that met a register access could give a read acknowledged with 0, a write acknowledged and then erased by the reset, a second acknowledge taken by the requester's next access, and ``cfg_ack`` rising while the tex_clk logic was in reset. The sequencer cleared ``ack`` and ``rdata`` in whatever state the handshake was, could raise ``ack`` for one cycle between its port closing and its logic clearing, and after the reset repeated the access from a request copy several cycles old. The cfg_clk side took any acknowledge, a one-cycle pulse included, and loaded ``cfg_rdata`` from the word behind it at that moment.

The mend (commit 9bba143): the tex_clk side raises ``settled`` four cycles after its port opens, which cfg_clk sees through its own ``tex_sync`` and which every reset holds low for at least eight tex_clk cycles. After a reset the sequencer takes a request only once it has seen it low, raises ``ack`` only with its port open, and keeps its read word through the reset. The cfg_clk side issues each access as a fresh rise of ``request``, takes the read word on this issue's acknowledge, raises ``cfg_ack`` two cycles later only if ``settled`` stayed high, and on a reset drops the request and issues the access again. An access now takes 6 to 7 cfg_clk cycles (4 to 5 before).

``+test=regreset`` was written from the interface by an engineer who did not write the RTL: 282 cases, a read of ``INFO`` and a descriptor write with read-back and a quad, each against a reset pin falling 0 to 14 ns after the request's cfg_clk edge in 100 ps steps and low 4 to 18 cycles.

.. list-table::
   :header-rows: 1

   * - ``+test=regreset``
     - RTL before (HEAD of 9f24adc)
     - RTL of 9bba143
   * - failing cases
     - 135 of 282
     - 0 of 282
   * - acknowledge during the reset
     - 103
     - 0
   * - wrong read data
     - 72
     - 0
   * - acknowledged twice or too soon
     - 39
     - 0
   * - acknowledge with ``cfg_req`` low
     - 8
     - 0
   * - wrong texels after a write
     - 5
     - 0

The nine runs took 26.6 s together in Verilator on the mended RTL (regreset 5.7 s). Then ``signoff run signoff/cribyn_tex.toml --only lock,design,bench,coverage,mutants -j 2`` (function-03, 45 min beside the bank's route)::

    PASS  bench        13 of 13 items passed
    PASS  coverage     3 of 3 items passed
      lines 99.35 % (at least 90), 917 of 923 covered
      branches 99.392 % (at least 90), 327 of 329 covered; not rtl/regs_cfg_side.sv:144 (case), rtl/regs_sequencer.sv:245 (case)
    PASS  mutants      2 of 2 items passed
      100 % (at least 85), 30 of 30 caught
      90 % (at least 70), 18 of 20 caught
      survivor 93 (control): rtl/rr_replay.sv:194: u_return.u_replay.retry stuck at 0
      survivor 95 (control): rtl/bank_line.sv:44: bit 0 of a constant inverted in 'state[2*k +: 2] <= PENDING;', in u_bank1.g_set[14].g_way[2].u_line.state
    figures: bench_hit_latency_cycles=10 bench_cycles_per_quad=1 bench_conflict_cycles_per_quad=1.977

The two uncovered branches are the handshake machines' default arms, which no state code reaches. Survivor 93 is the one of function-02 (a wake-up flag that changes only a beat's return cycle after a fill). Survivor 95 is new to the draw, which the changed RTL moved.

Not run on this RTL: the crossings, structure, equivalence and gate simulation checks, which need the top's final netlist; the top has not been laid out on it. ``make early`` passed on the top's new synthesis (46,733 cells, ``signoff run --only size``: pass).

bank-function-03: the bank's function checks with the top's nine runs
---------------------------------------------------------------------

The bank's bench list had seven of the top's eight runs, without ``+test=hold``, which drives the bank's PENDING replay answers under ``texel_ready`` drops of 1 to 9 cycles. Both lists now have the same nine runs (commits 9f24adc and 9bba143). ``signoff run signoff/tex_bank.toml --only lock,design,bench,coverage,mutants -j 2`` on the RTL of 9bba143::

    PASS  bench        12 of 12 items passed
    PASS  coverage     lines 100 % (235 of 235), branches 100 % (70 of 70)
    PASS  mutants      93.333 % (at least 85), 28 of 30 caught; 100 % (at least 70), 20 of 20 caught
      survivor 1 (all): rtl/bank_lookup_queue.sv:52: u_queue.g_entry[1].value[17] inverted
      survivor 5 (all): bit 1 of a constant inverted in 'memwr_v2', in the logic of plru (pin ADDR, bit 1 of 4)

Survivor 1 is mutants-02's (a live read that the top never takes). Survivor 5 is new to the draw: one set's pseudo-LRU state written to the set whose index differs in bit 1, which the victim order, run on sets 3 and 7 only, cannot see for other pairs.

Survivor 95 of function-03 (a PENDING sector stored as INVALID in sector 2 of ``u_bank1`` set 14 way 2) survived because the sector sweep's second lookup follows the first by one cycle and takes PENDING from the bank's bypass, so the stored state was read only when a random gap fell between them. Since commit 6f06018 the sweep looks each sector up a third time two cycles after the pair. On a hand-mutated copy ``+test=misses`` then fails with that sector alone (10 errors, first ``L2 request for sector 018000169 while slot 62 already waits for it``) and with all four sectors of the line.

function-04: the top's function checks with the third lookup of the sector sweep
--------------------------------------------------------------------------------

``signoff run signoff/cribyn_tex.toml --only lock,design,bench,coverage,mutants -j 3`` at commit 6f06018 (33 min)::

    PASS  bench        13 of 13 items passed
    PASS  coverage     lines 99.35 % (917 of 923), branches 99.392 % (327 of 329)
    PASS  mutants      100 % (at least 85), 30 of 30 caught; 95 % (at least 70), 19 of 20 caught
      survivor 93 (control): rtl/rr_replay.sv:194: u_return.u_replay.retry stuck at 0

Survivor 95 of function-03 is now caught; 93 is the one of function-02.

bank-function-04: the bank's function checks with the victim order over every set
---------------------------------------------------------------------------------

``signoff run signoff/tex_bank.toml --only lock,design,bench,coverage,mutants -j 4`` at commit 173f2ae (17 min)::

    PASS  bench        12 of 12 items passed
    PASS  coverage     lines 100 % (235 of 235), branches 100 % (70 of 70)
    PASS  mutants      96.667 % (at least 85), 29 of 30 caught; 100 % (at least 70), 20 of 20 caught
      survivor 1 (all): rtl/bank_lookup_queue.sv:52: u_queue.g_entry[1].value[17] inverted

Survivor 5 of bank-function-03 is now caught; survivor 1 is mutants-02's.
