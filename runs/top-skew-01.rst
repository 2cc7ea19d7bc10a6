top-skew-01: the top's setup misses at global route, split into clock skew and data path
=====================================================================================

Stage: a report on top-route-02's global-route database (``5_1_grt.odb``),
global-route parasitics, slow corner, no repair (the stage runs with
``SKIP_INCREMENTAL_REPAIR = 1``). Command: ``make -C flow top-skew-split``
(``flow/common/report_skew_split.tcl``, one thread). It decides nothing; it
was run to decide whether the top's misses call for an RTL change before
freeze.

For each of the 2,000 worst failing endpoints the report takes the slack, the
capture clock pin's arrival less the launch clock pin's (the skew), and the
slack that would be left with the two arrivals equal (zero skew). Clock
reconvergence pessimism removal is not taken out, so the zero-skew figure is
an estimate.

Tool line::

    skew split: 5_1_grt.odb, 2000 failing endpoints; 1967 register to register,
    of which 107 meet with equal clock arrivals; clock gate enables 38, data
    pins 1929, port paths 31, other 2

Split of the 1,967 register-to-register endpoints (from the report's rows):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Meet at zero skew
     - Mean skew (ps)
   * - clock-gate enables (``ENA``)
     - 38
     - 30
     - -253.9
   * - data pins
     - 1,929
     - 77
     - -74.9

Of the data pins, 1,087 are in the miss request queue (``u_miss.u_queue``)
and 674 in the miss slot table (``u_miss.u_table``); 442 data pins would still
miss by more than 100 ps at zero skew.

Three paths were read in full (``report_checks`` on the same database and
parasitics, a scratch session of the same stage):

* ``u_front.stage4_valid`` to ``u_front.u_skid.u_head_gate.u_icg_clone1/ENA``,
  slack -309.0 ps: launch clock 872.8 ps, the gate's clock 400.1 ps (its branch
  is the tree's trunk, one tap and four pad buffers), data path 722 ps. The
  tree's upper branch to the launching flop has two long wires
  (``clkbuf_2_0_1_tex_clk`` 131.7 ps, ``wire23189`` 84.8 ps, delays that
  include the wire). With equal arrivals the path would meet by about 98 ps.
* ``u_miss.result_miss[1]`` to ``u_miss.u_queue.address[10][15]``, slack
  -229.5 ps: launch 796.9 ps, capture 615.4 ps, data path 940.5 ps, of which
  242.6 ps is one ``AO221x1`` behind a 38 fF net and 58 to 89 ps each on three
  nets with 8 to 32 loads, all unrepaired.
* ``u_front.stage2_done[0]`` to ``u_front.stage3_sum[18]``, slack -214.4 ps:
  launch 878.6 ps, capture 629.0 ps, data path 860.8 ps of 23 small gates.

Diagnosis: the enables miss on the tree, whose gates are clocked up to 470 ps
ahead of the flops that launch into them under global-route parasitics; with
the arrivals equal, 30 of the 38 would meet and the worst of the other eight
misses by 39.6 ps. The data pins miss on skew (mean -74.9 ps) and on
unrepaired wire and fanout delay in the miss path. None of the three paths
read shows a logic depth that a clock period cannot hold once the tree is
balanced and the nets repaired. The runs therefore do not call for the
candidate RTL change (registering the gate enables one cycle earlier); the
work is the top's tree under routed parasitics and its timing repair after
routing.

Not run: the same split on the routed and extracted top.
