bank-grt-09: the bank's global route with a 30% slew margin, and its detailed route
===================================================================================

signoff-bank-08's one failing net (``_17842_``, an ``INVx6_ASAP7_75t_SL`` into 26 ``OAI21x1`` A1 pins over 26 x 33 um) came out of the detailed route 24% over the slew that its global-route estimate had met with the 20% margin, so the margin went to 30% (``BANK_GRT_SLEW_MARGIN``, commit 26efd9b) and the bank was routed again from its global route on signoff-bank-08's tree (``make -C flow bank-final``, 12 threads, beside trial top runs at three threads).

::

    [INFO RSZ-0038] Inserted 181 buffers in 99 nets.
    [INFO FLW-0965] bank global route, after the flow's repair: setup -57.9 ps, hold 10.0 ps, 41 setup endpoints failing
    [INFO FLW-0965] bank global route, round 2, rerouted: setup 40.3 ps, hold -38.9 ps, 0 setup endpoints failing
    [INFO FLW-0965] bank global route, after the hold repair, rerouted: setup 8.7 ps, hold 10.0 ps, 0 setup endpoints failing

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-bank-08's route (20%)
     - bank-grt-09 (30%)
   * - slew repair at the global route
     - 60 buffers in 33 nets
     - 181 buffers in 99 nets
   * - setup after the rounds / after the hold repair
     - +40.4 / +40.4 ps
     - +40.3 / +8.7 ps (a tag gate enable from ``bypass_allocate[0]``)
   * - router violations after iterations 4, 5 and 6
     - 277, 106, 43 (0 after iteration 12)
     - 273, 130, 88
   * - after iterations 7 to 10
     - 13, 12, 12, 8
     - 44, 41, 39, 20 (iteration 7 alone took about 35 min)

128 of the 130 violations at iteration 5 lie at x 0 to 20 um, y 35 to 60 um, the west column where the tag array and its clock gates stand, the window that bank-route-08 spent its last iterations in; the new buffers went onto the scan_en and logic nets there. The route ended after iteration 13 with 2 violations in 2 h 39 min (13, 13, 2 after iterations 11 to 13); its sign-off is signoff-bank-09. The setup that the global route leaves (+8.7 ps) is under the 25 to 34 ps that the last two routes lost between global route and sign-off.
