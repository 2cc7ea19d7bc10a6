top-route-04: the top's detailed route on top-grt-09
====================================================

``make -C flow build/cribyn_tex/results/asap7/cribyn_tex/base/5_route.odb TOP_ROUTE_CORES=5 TOP_TREE_VIEWS=build/tex_bank_cts_views BANK_INSERTION_PS=377`` on top-grt-09's global route (setup -52.6 ps after its repair, overflow 0), beside the bank's detailed route at 10 threads, so at five threads; the stage ends after ``TOP_DRT_END_ITERATION`` = 10 iterations.

Violations and wall time of each iteration, from the stage's log, against top-route-03 (the first pass, 9 threads on an earlier machine, with the hold-buffer wedge):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Minutes (5 threads)
     - top-route-03
   * - 0
     - 33,409
     - 49.2
     - 25,991
   * - 1
     - 7,797
     - 74.2
     - 6,726
   * - 2
     - 6,785
     - 45.2
     - 5,907
   * - 3
     - 635
     - 28.4
     - 1,356
   * - 4 to 10
     - 185, 104, 37, 21, 20, 20, 11
     - about 25 in all
     - 1,075 to 663 (iterations 4 to 10)

The stage took 3 h 46 min 25 s (peak 21.9 GB) and ended after iteration 10 with 11 violations, against 663 in top-route-03: M2 shorts 4, M3 shorts 2, M2 end-of-line keep-out 3, M4 end-of-line keep-out 1, M2 spacing 1. Wire length 1,219,192 um, 787,576 vias. With no hold-buffer wedge (21 hold buffers after the tree, 0 at the global route) the route converges; what the last eleven are and where they lie was not read in this session.

Final stage: ``make -C flow build/cribyn_tex/results/asap7/cribyn_tex/base/6_final.odb`` (4 min 37 s; extraction, netlist). No GDS was made, since the bank's ECO stage, whose layout the merge takes, had not run. Timing checks of sign-off on it, with the bank's tree views (``signoff run signoff/cribyn_tex.toml -D BANK_VIEWS=build/tex_bank_cts_views --only timing -j 4``, 16 min; a partial run, no sign-off)::

    OPEN  electrical   0 of 13 items passed
            fail slew/func/SS: 267 pins over; worst _48899_/D 0.5984 ns (at most 0.32)
            fail capacitance/func/SS: 2 pins over; worst _77597_/Y 30.79 fF (at most 23.04)
    OPEN  slack        31 of 36 items passed
            fail setup/func/SS: -0.10906 ns, u_return.u_replay.stage_seq[0][16]$_DFF_P_/QN to u_return.rel_row[3]$_DFFE_PP_/D; 1021 of 20518 endpoints miss, by 19.96 ns in all
            fail hold/func/FF: -0.010399 ns, u_regs.u_sequencer.desc_wdata[24]$_DFFE_PP_/QN to u_regs.u_sequencer.desc_wdata[4]$_DFFE_PP_/SI; 4 of 20515 endpoints miss
            fail hold/shift/SS: -0.05608 ns, scan_en to lsu_out[382]$_DFF_P_/SE; 52 of 29824 endpoints miss (TT -54.5 ps, FF -55.0 ps)
    PASS  corners, parasitics, exceptions, constrained, sdc
    OPEN  clocks       11 of 16 items passed
            fail port_skew/func/SS/tex_clk: 0.068627 ns (at most 0.04545), lsu_out[140]$_DFF_P_/CLK at 0.6473, mean 0.5786; 581 of 2821 port registers over (TT 61.6 ps, FF 57.3 ps)
            fail slew/func/TT: 101.41 ps (at most 60), u_front.u_dispatch.disp_banks[3]$_SDFF_PN0_/CLK; 13 of 9036 pins over

Setup in func passes at TT and FF; at SS it is -109.1 ps against -349.0 ps in signoff-top-01, and hold in func -10.4 ps on 4 endpoints against -211.2 ps. The worst setup path is the one of top-grt-09 (``rel_row``), now from the replay's ``stage_seq``. Port-register skew is 68.6 ps against 219.0 ps; the pass-through's output row (``lsu_out``) is the late end. The top has no ECO stage yet, and these figures are on the bank's tree views, not the routed bank's.

.. image:: top-route-04.png

The picture is this run's final database (``6_final.odb``), drawn as top-grt-09's (``scripts/layout_shapes.tcl``, ``scripts/layout_picture.py``, 2 pixels a micron); the router's eleven violations are not drawn.
