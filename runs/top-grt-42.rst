top-grt-42: the clock edits held to each pin's clock gate, on a trial top
=========================================================================

Runs of 2026-12-27 on a machine whose build folder was empty. A ``make signoff`` from a clean checkout at commit
a672e01 had failed on items that ``signoff/pending`` did not cover: equivalence (181 of 9,060 registers' next
states differ from the synthesised netlist, among them ``u_front.u_skid.spare_data[105]``), the workload,
``misses`` and ``footprint`` runs in gate simulation and the workload in power and the drop (beat 7 of the quad
accepted in cycle 1217 with wrong data from tap 12), the grid's supply pins (588 on no net of their kind, all
on ``clktap_*`` cells), and the record's cell area, setup slack and wire length.

Causes, read in the code of commit a672e01 and shown by the probes below:

- ``retap_late_groups`` (``flow/cribyn_tex/clock_edits.tcl``) chose every mover's tap among the ungated tree's
  nets (``tap_candidates`` of ``tex_clk``, which follows buffers only). A late register behind a clock gate, or a
  leaf buffer below one, was then hung on a net ahead of its gate and lost its enable.
- The edits hold their cells (dont_touch) before the incremental route's ``global_connect``, which passes over
  held cells: on the placed bank, a held BUFx4f created by odb kept its VDD and VSS on no net, with
  ``[WARNING ODB-0383] probe_b is marked do not touch and will be skipped in global connections``.
- The record (``runs/signoff.csv``) holds signoff-top-04's figures, of top-route-06's layout, from before the
  clock edits and the banks' input-pin limit.

Changes (commits 7027c3f, 919e83a): a mover's taps are chosen within its own gate's domain (``clock_gating``,
``domain_candidates``): the gate's output net and the buffered nets below it, or the ungated tree for a pin
behind no gate; a move whose best net the branch estimate puts less than 10 ps earlier is left.
``new_clock_cell`` joins each new cell's VDD and VSS itself. The gating of every clock pin below ``tex_clk`` is
read before the edits and compared after each edit and at the end of the global route, and the stage stops on a
change (FLW-0916) or on a held cell's supply pin on no net of its kind (FLW-0919). ``make clock-edits-check``
(in ``make checks``, so in CI) runs ``tests/cases/clock_edits_gating.tcl`` on the placed bank: a register behind
a clock gate hung on ``tex_clk`` stops the run with FLW-0916, a held cell without supplies with FLW-0919, and a
leaf within a gate's domain passes (run here on the bank's ``2_floorplan.odb``: rc 1, 1 and 0).

The trial top
-------------

The product's top is floorplanned on the routed bank's abstract and built on its final views; the bank's route
was running, so the trial was laid out on the placed bank's views and its tree on the bank's tree views, in
``build/cribyn_tex``:

- ``make -C flow bank-views NUM_CORES=2``, ``make -C flow top-place TOP_PLAN_VIEWS=$PWD/build/tex_bank_views``
  (21:11 to 21:25 UTC), ``make -C flow bank-cts-views NUM_CORES=1``;
- ``make -C flow top-cts NUM_CORES=4 TOP_TREE_VIEWS=$PWD/build/tex_bank_cts_views BANK_INSERTION_PS=409``
  (21:25 to 21:34 UTC);
- ``make -C flow top-grt TOP_GRT_CORES=4`` with the same views, from 21:34 UTC, at commit 919e83a's flow
  (stopped, below).

Probes on the trial's tree (``4_cts.odb``, placement parasitics, two passes of the edits at a margin of 20 ps
and an offset of -20 ps, the gating read before and after with the procedures of commit 7027c3f):

.. list-table::
   :header-rows: 1

   * - Edits
     - Clock pins moved (pass 1, 2)
     - Clock pins whose gating changed
     - ``signoff run signoff/cribyn_tex.toml --only equiv`` on the probe's database
     - ``--only gatesim``
   * - commit a672e01
     - 152, 71
     - 5 of 8,976 (``u_front.u_desc_table.g_entry[8].pitch_value[8]``, four beats of
       ``u_return.u_output.g_entry[1]`` behind ``u_gate.u_icg_part25``)
     - FAIL: 5 of 9,060 registers' next states differ, the same five
     - FAIL, 10 of 18 items (607 s): 8 of the 9 runs on this netlist fail from every seed, the workload among
       them (wrong texel data, and ``texel_data changed while texel_ready was low`` in ``+test=hold``); all 9
       pass on the synthesised netlist
   * - commit 7027c3f
     - 151, 66 (none behind a clock gate)
     - 0 of 8,976
     - PASS, 6 of 6 items
     - not run on the probe; passed on the stage's own database (below)

The grid's ``pins`` item passed on the second probe's database; its ``connected`` items failed there on 638
pins, since a probe does not legalise the new cells.

The global route of the trial ran the edits with the guards::

    [INFO FLW-0981] global route before repair: setup -326.7 ps, hold -50.4 ps
    [INFO FLW-0913] clock edits: 1459 port registers more than 20.0 ps after the mean of 688.3 ps; 110 clock pins hung higher (0 of them behind a clock gate, within its domain), 198 taps and repeaters in all, 0 emptied ones removed, 32 shifts bounded by setup slack, 515 late registers or movers left
    [INFO FLW-0917] clock edits (late port registers, pass 1): the gating of all 8976 clock pins below tex_clk is as before the edits
    [INFO FLW-0908] port registers, after the clock edits' pass 1: 2792 from 630.8 to 754.4 ps against a mean of 685.5 ps over 8971 registers, 271 more than 45.5 ps late, 12 more than 45.5 ps early
    [INFO FLW-0913] clock edits: 848 port registers more than 20.0 ps after the mean of 685.5 ps; 39 clock pins hung higher (0 of them behind a clock gate, within its domain), 243 taps and repeaters in all, 11 emptied ones removed, 34 shifts bounded by setup slack, 557 late registers or movers left
    [INFO FLW-0917] clock edits (late port registers, pass 2): the gating of all 8976 clock pins below tex_clk is as before the edits
    [INFO FLW-0908] port registers, after the clock edits' pass 2: 2792 from 631.0 to 743.4 ps against a mean of 682.9 ps over 8971 registers, 150 more than 45.5 ps late, 12 more than 45.5 ps early
    [INFO FLW-0979] clock edits: 220 register clock pins on 12 nets over 70.0 ps of slew, 21 leaf buffers added
    [INFO FLW-0917] clock edits (clock slew leaves): the gating of all 8976 clock pins below tex_clk is as before the edits
    [INFO FLW-0920] clock edits (after the clock edits): all 3822 supply pins of held cells joined

Its ``5_1_grt_clock_edits.odb``, written right after the edits (legalised and routed incrementally), with the
banks put back on ``tex_bank`` as the flow's final stage does (``bank_route_abstract_undo.tcl``, in a probe),
copied as ``6_final.odb`` of a variant ``grtedits``:
``signoff run signoff/cribyn_tex.toml --only equiv,grid -D TOP_VARIANT=grtedits
-D BANK_VIEWS=build/tex_bank_cts_views -j 2`` read PASS on equivalence (6 of 6 items) and the grid (7 of 7, the
supply pins among them), SIGNOFF PARTIAL. ``signoff run signoff/cribyn_tex.toml --only gatesim
-D TOP_VARIANT=grtedits -D BANK_VIEWS=build/tex_bank_cts_views -j 3`` (576 s) passed 18 of 18 items: the nine
runs, workload, misses and footprint among them, on the synthesised and on this netlist, from seed1, seed2,
seed3 and ones.

The stage then routed every net afresh (``[INFO FLW-0914] global route after the clock edits, routed afresh:
setup -303.8 ps, hold -75.7 ps``) and was stopped there at 22:29 UTC, in its first slew repair, so that the
bank's route had the machine: the gating check at the stage's end has not run on this trial, and the stage has
not yet run to its end with the current edits.

The stage ran once more on the same tree with the log line that counts why late registers stay (commit
f989dc1; ``make -C flow top-grt TOP_WORK=$PWD/build/trial_top TOP_GRT_CORES=8`` with the same views, 23:52 to
01:08 UTC, stopped in its first slew repair so that the product's top had the machine). Its edits and guards
repeated the lines above, and the first pass read::

    [INFO FLW-0913] clock edits: 1459 port registers more than 20.0 ps after the mean of 688.3 ps; 110 clock pins hung higher (0 of them behind a clock gate, within its domain), 198 taps and repeaters in all, 0 emptied ones removed, 32 shifts bounded by setup slack; left: 510 late registers with a shift under 10 ps, 0 movers with no net of their domain, 5 whose best net the estimate put less than 10 ps earlier

So on this trial the registers that stayed late were held by their own setup slack (-326.7 ps before repair),
not by the gating rule: 150 port registers stayed more than 45.5 ps late after the two passes, against none on
top-cts-17's tree in top-grt-40. Nothing of this trial is a figure of the product: its bank views are the placed
bank's.
