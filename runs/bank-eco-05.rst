bank-eco-05: the bank's ECO stage by threshold swaps alone
==========================================================

``make -C flow bank-eco`` with ``flow/tex_bank/eco.tcl`` and ``flow/common/vt_swap.tcl`` of commit 43ee16e (8 threads, 1.2 minutes) on bank-route-08's final database and extraction, then the flow's final stage and GDS merge, the final views (``make -C flow bank-final-views NUM_CORES=4``) and the bank's clock report.

Both earlier ECO stages lost their route: bank-eco-04 and top-eco-01 changed 820 and more nets, and the detailed router took up the whole block again (16,104 violations after its first iteration). The kit draws the R, L and SL versions of a cell alike except for the implant layers (the LEF of ``NAND2xp5`` differs only in ``RVTN``/``LVTN`` and ``RVTP``/``LVTP``), so a threshold swap keeps every pin and wire and needs no route. The stage swaps the drivers of pins over their slew limit, then every cell on the paths that miss setup at SS, one threshold at a time, pass by pass. Clock gates, cells that drive clock nets and the endpoint's own cell keep their threshold, SLVT is held at 20% of the logic cells, and a swapped cell on a path under 5 ps of hold slack goes back. The platform's bans on the small drive strengths are not applied to swaps, since they protect the placer's pin access, which a swap does not change; the cells off the approved list are.

::

    bank eco state, before: setup/hold slow -164.7/23.5, typical 76.7/13.9, fast 192.6/7.4 ps, setup tns -79593.2 ps, 1546 setup endpoints failing
    vt swap: slew pass 1, 52 pins over their limit at slow, 11 drivers, 8 swapped
    vt swap: pass 1, 1511 setup misses at slow, worst -155.4 ps, 3195 cells swapped, 2780 SLVT
    vt swap: pass 6, 596 setup misses at slow, worst -95.8 ps, 0 cells swapped, 3397 SLVT
    vt swap: 0 cells back to their first threshold on hold paths under 5 ps
    bank eco: 3509 cells swapped, 3397 of 27796 logic cells SLVT (12.2%)

.. list-table:: at SS, func, on the route's extraction
   :header-rows: 1

   * - Figure
     - bank-route-08 (signoff-bank-04)
     - bank-eco-05
   * - setup WNS / TNS
     - -164.7 ps / -79.59 ns
     - -95.8 ps / -16.91 ns
   * - failing endpoints
     - 1,546
     - 596
   * - hold SS / TT / FF
     - +23.5 / +13.9 / +7.4 ps
     - +23.5 / +13.9 / +6.7 ps
   * - slew, pins over 320 ps
     - 52
     - 32
   * - SLVT cells
     - 415
     - 3,397 (12.2%)

The final stage's own extraction gives the same -95.8 ps, since the wires did not change. What is left needs larger cells: the worst path (``b2_tile[31]`` into the tag clock gates of ``g_set[13].g_way[0]``) runs through an ``OAI21x1`` driving 28.9 fF at 310 ps of slew and a ``BUFx2`` (``place3647``) with 19 loads at 214.7 ps, both SLVT already. The bank's clock report on this database gives the registers' mean arrival of 301.6 ps at SS (min 259.9, max 367.1), unchanged, which the top's tree takes as ``BANK_INSERTION_PS``. Router violations, shorts and the scan output buffers are as the route left them.

This run also swapped 13 buffers on the launch clock's path (bank-eco-07, which supersedes it).
