top-grt-19: the input ports' first stages, read on a trial top
==============================================================

The top was built from synthesis to its global route in a work folder of its own while the bank was routed, on the placed bank's views and abstract (``TOP_PLAN_VIEWS=build/tex_bank_views``) and the bank's tree views (``TOP_TREE_VIEWS=build/tex_bank_cts_views``, ``BANK_INSERTION_PS=305``), at three threads, files of commit c4765dc. Its figures are not comparable with a top on the routed bank's views; the input ports' paths do not pass through a bank, so their cause can be read here.

::

    [INFO FLW-0981] global route before repair: setup -239.9 ps, hold -50.7 ps
    [INFO FLW-0983] global route after repair: setup -55.7 ps, hold -11.4 ps
    skew split: this stage, 45 failing endpoints; 22 register to register, of which 21 meet with equal clock arrivals; clock gate enables 21, data pins 1, port paths 23, other 0
    HOLD_COUNT .../5_1_grt.odb: 4735 instances named hold*, 4508 hold cells (HB*), 68185 instances

Of the 23 port paths, 20 are ``lsu_in`` into ``lsu_stage1`` (worst -23.6 ps at bit 245). A timing report of that path on the global route's database, with placement parasitics, shows three ``HB4xp67`` between the port and the flop: 116.2, 119.4 and 118.4 ps at SS, 38.5, 39.7 and 39.9 ps at FF. The hold repairs put them there: before the repair after the tree, the hold check of the first stages at FF missed by up to 148.4 ps (``lsu_stage1[37]``), and the kit's hold cells are three times slower at SS than at FF, while plain buffers are about 1.6 times.

The hold need comes from the clock. The port delays count from a reference register near the flops' mean, and the first-stage flops hang on leaves whose input wires come from tree nodes 70 to 120 um away over the banks (``clkbuf_leaf_487``: 86.2 ps, ``clkbuf_leaf_504``: 118.4 ps, both mostly wire). Wire delay changes little between corners, so these flops stand later against the mean at FF than at SS. Mean register clock arrivals by group, from the same database with placement parasitics (``scripts/clock_groups.tcl``, which takes each register's latency from the sign-off's own port-budget file, ``/opt/signoff/sdc.tcl``):

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - SS mean (min to max), ps
     - FF mean (min to max), ps
   * - all
     - 8,968
     - 607.5 (516.6 to 738.4)
     - 434.3 (364.5 to 552.4)
   * - gated
     - 3,633
     - 630.1 (544.8 to 704.2)
     - 451.5 (374.5 to 516.8)
   * - other free flops
     - 4,247
     - 572.6 (516.6 to 712.8)
     - 405.7 (364.5 to 529.6)
   * - south edge (``lsu_stage1``)
     - 544
     - 672.0 (611.0 to 738.4)
     - 491.9 (438.7 to 552.4)
   * - north edge (``lsu_out``)
     - 544
     - 664.0 (612.7 to 712.5)
     - 485.8 (438.1 to 529.3)
   * - registers at ports (through buffers only)
     - 1,534
     - 649.6 (536.9 to 738.4)
     - 472.8 (371.9 to 552.4)

The port registers spread over 201.5 ps at SS against the 45.5 ps of sign-off's port-register skew, and the two pass-through edges alone over 127 and 100 ps.

A second trial repaired hold without the kit's hold cells (``HB*`` kept barred) from the same tree. Its repair after the tree inserted 7,383 buffers, against 3,459 hold cells with them, and it was stopped before its global route: plain buffers would fill the south edge, where the first-stage flops stand in six rows.

Not read: the other port paths (``l2_fill_data`` into the fill engine, -7.0 ps) and the clock-gate enables of the output buffer (-55.7 ps, skew -120 ps at equal arrivals +64 ps).
