bank-eco-07: threshold swaps with the launch clock's path left out
===================================================================

The points of a timing path begin with the launch clock's path, and bank-eco-05 took its cells from every point. The cells that drive clock nets and the clock gates were already kept out, but a few buffers ahead of the clock gates' clock pins (the gates' ``front`` buffers) were swapped with the rest: bank-eco-05 swapped 13 more cells than this run, and its hold at FF fell from +7.4 to +6.7 ps. ``flow/common/vt_swap.tcl`` now takes only the points after the path's startpoint. At the top the same change made no difference to top-grt-13's figures (top-grt-14).

``make -C flow bank-eco`` (6 threads; ``BANK_ECO_SIZE=0``), the final stage, ``make -C flow bank-final-views NUM_CORES=2`` and the bank's clock report, on bank-route-08's final database::

    vt swap: pass 1, 1511 setup misses at slow, worst -155.4 ps, 3192 cells swapped, 2779 SLVT
    vt swap: pass 6, 657 setup misses at slow, worst -98.7 ps, 0 cells swapped, 3394 SLVT
    vt swap: 0 cells back to their first threshold on hold paths under 5 ps
    bank eco: 3496 cells swapped, 3394 of 27796 logic cells SLVT (12.2%)
    bank eco state, written: setup/hold slow -98.7/23.5, typical 120.3/13.9, fast 192.6/7.4 ps, setup tns -19916.3 ps, 657 setup endpoints failing, 1.1 min
    clock_report: tex_clk slow registers 4491 min 259.9 mean 301.6 max 367.1

.. list-table:: at SS, func
   :header-rows: 1

   * - Figure
     - bank-route-08
     - bank-eco-05
     - bank-eco-07
   * - setup WNS / TNS
     - -164.7 ps / -79.59 ns
     - -95.8 ps / -16.91 ns
     - -98.7 ps / -19.92 ns
   * - failing endpoints
     - 1,546
     - 596
     - 657
   * - hold at FF
     - +7.4 ps
     - +6.7 ps
     - +7.4 ps
   * - cells swapped
     - \-
     - 3,509
     - 3,496

The 2.9 ps that bank-eco-05 gained over this run came from a faster clock to some launching registers, which the hold side paid for. The sign-off run on this database is signoff-bank-06.
