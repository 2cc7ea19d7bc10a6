top-route-05: the top's detailed route on the routed bank's views
=================================================================

top-grt-27's database (setup -50.3 ps, hold -19.8 ps, overflow 0 after the global route's repairs), moved from its variant folder to ``base``, routed by ``make -C flow top-route TOP_TREE_INPUTS= TOP_ROUTE_CORES=11`` (``TOP_TREE_INPUTS=`` so that the bank's chain beside it, which rewrote the bank's views, did not restart the top's tree), then ``make -C flow top-final TOP_TREE_INPUTS=`` (extraction, netlist, GDS merged with signoff-bank-10's bank).

Violations after each of the ten iterations: 35,706, 8,476, 7,252, 707, 87, 15, 9, 9, 1, 1 (iteration 0 took 27 min 47 s; the whole route 2 h 23 min at 11 threads, 19 h 32 min of CPU). The first pass's route had left 663 in the hold-buffer wedge (top-route-03), the second pass's first route 11 (top-route-04). What is left:

::

    violation type: Lef58EolKeepOut
            srcs: net:_36917_ net:u_return.u_fifo.rows_rdata\[38\]
            bbox = (238.5730, 158.9040) - (238.5730, 158.9280) on Layer M4

one M4 end-of-line keep-out in the return path beside the lane-mask register files, east strip. Its sign-off run is signoff-top-02.

.. image:: top-route-05.png

The picture is the top's final database (``scripts/layout_shapes.tcl``, ``scripts/layout_picture.py``, 2 pixels a micron): the four banks with the channels between them, the front end in the west strip, the miss and fill logic with the fill buffer at the north of the east strip and the two lane-mask register files below it, coloured by unit as the script lists them (hold cells, ``u_cfg_reset``, ``u_front``, ``u_miss``, ``u_regs``, ``u_return``, ``u_tex_reset``). No wedge of hold buffers is left.

signoff-top-02
--------------

``signoff run signoff/cribyn_tex.toml -j 6 --record --out build/signoff/cribyn_tex_02`` on this top (45 min; runs/signoff.csv renewed):

::

    SIGNOFF FAIL cribyn_tex (not signed off): 20 passed; failed: macros, drc, lvs; open: routing, ir, slack, clocks, electrical, levels

The three failures are pending rows under which nothing failed any more (macros, DRC on 174 of 868 windows, metal trace 0 shorts and 0 opens); the rows are removed. Open, each renewed in ``signoff/pending``: setup func SS -82.1 ps (181 of 20,518 endpoints, -2.76 ns; ``u_bank2/res_seq[0]`` into an output-buffer gate enable), hold FF -37.8 ps (334 endpoints; ``lsu_in[404]`` into ``lsu_stage1[404]``), TT -23.4 ps; port-register skew 89.6 / 81.4 / 76.6 ps at SS/TT/FF against 45.5 (579 of 2,792 over at SS); slew 217 / 23 / 39 pins over at SS/TT/FF (worst 423.3 ps); drop 3.20% VDD and 3.36% VSS against 2%, peaks over ``u_bank3`` and ``u_bank1``, at 148.88 mW; routing 1 violation (above); levels, while the bank's run reads OPEN. Synthesized cells 46,760. No ECO stage ran on this route.
