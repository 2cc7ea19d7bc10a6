bank-grt-08: the bank's global route with a slew margin of 20%
===============================================================

signoff-bank-07 found 28 pins over the 320 ps slew limit at SS, all of them tag clock-gate SE pins on the scan_en wires (worst 360.7 ps, 13% over), where the global route's repair had seen none, and a route of three buffers on those nets after the detailed route took up the bank (bank-eco-08). The repair at the global route is therefore given a slew margin.

Run: the global route alone, from bank-route-09's tree database (copied with its stages 1 to 4 into a variant of its own, ``slew``), at 3 threads beside the top's detailed route, with ``SLEW_MARGIN=20`` and otherwise the flow of commit 041f3ee; 28 minutes. No detailed route followed.

::

    [INFO RSZ-0034] Found 35 slew violations.
    [INFO RSZ-0039] Resized 5 instances.
    [INFO RSZ-0038] Inserted 60 buffers in 33 nets.
    [INFO FLW-0965] bank global route, after the flow's repair: setup -4.8 ps, hold 8.7 ps, 14 setup endpoints failing
    [INFO FLW-0965] bank global route, round 1, rerouted: setup 40.4 ps, hold -39.0 ps, 0 setup endpoints failing
    [INFO FLW-0965] bank global route, after the hold repair, rerouted: setup 40.4 ps, hold 10.0 ps, 0 setup endpoints failing

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-grt-07 (no margin)
     - bank-grt-08 (20%)
   * - slew repair at the global route
     - 7 buffers in 4 nets
     - 60 buffers and 5 resized in 33 nets
   * - SE net of ``g_set[7].g_way[0]``'s third gate copy (the worst pin)
     - 86 pins on a BUFx5
     - 38 pins on a BUFx16f
   * - distinct SE nets of the 256 tag gate copies
     - 20
     - 23
   * - after the flow's repair, rerouted
     - -2.5 ps
     - -4.8 ps
   * - after the rounds and the hold repair
     - +40.4 ps, hold +10.0 ps
     - +40.4 ps, hold +10.0 ps

The margin reaches the nets that sign-off found, at no cost in setup or hold at this stage. Whether the routed slew then passes needs the detailed route of this global route, which was not run; the flow takes the margin in the bank's global-route step (``BANK_GRT_SLEW_MARGIN``, commit of this record). The build folder's bank keeps bank-route-09, whose global route predates the margin, since make does not redo a stage for a change to the make file.
