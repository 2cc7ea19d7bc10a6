top-grt-17: the output buffer's gate on registered state, with repair rounds, undone
=====================================================================================

A trial of two changes against top-grt-16, run from synthesis at 5 to 6 threads (``make -C flow top-place``, ``top-cts``, ``top-grt``) on the routed bank's views of bank-eco-07, and stopped in its first repair round:

- RTL (commit 7b90085): each output buffer entry's clock gate opens on ``write_due`` (a live result or a replay answer at RT and the entry is the write entry, all registered), and the write loads the new beat through an enable at the registers. A review of the change (one reviewer, who had no part in it) proved that a write cannot come while the gate is shut (a combinational SAT proof over all states), found the port traces of all seven bench tests at three seeds byte-identical before and after, and saw the bench fail on each of its three mutants; it also found that the entries' gates then open 4 to 82% more often, mostly for replay answers that do not complete. ``make late-select-equiv`` passed with its gold copy carrying the change (8,239 points), and a new bench test for the write entry's partial quads (``+test=hold``, commit fee298a) fails on an entry that loads whenever its gate is open.
- Flow (commit 402ae4b): setup repaired again on the rerouted nets at the global route, in at most two rounds with a margin of 20 ps, as the bank does (bank-grt-07).

::

    final |      12 |     361 |       28 |      6 |    25 |    +0.0% | -105.616 |    -4606.3 |   -95834.0 |   1578 | u_return.u_output.g_entry\[0\].beat\[208\]$_DFFE_PP_/D
    [INFO FLW-0981] global route before repair: setup -165.7 ps, hold -29.9 ps
    final |       8 |     391 |       23 |     10 |    40 |    +0.0% |  -73.661 |    -6896.0 |   -61146.6 |   1702 | u_return.u_output.g_entry\[1\].beat\[325\]$_DFFE_PP_/D
    final |       2 |     771 |       96 |     45 |    34 |    +0.0% | -108.791 |    -6470.2 |   -85104.6 |   2307 | u_return.u_output.g_entry\[1\].beat\[509\]$_DFFE_PP_/D
    [INFO FLW-0966] top global route, round 1, rerouted: setup -133.2 ps, 1684 endpoints failing

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - top-cts-14, top-grt-16
     - top-grt-17
   * - after the tree's repair
     - -96.7 ps, 169 endpoints
     - -105.6 ps, 1,578 endpoints (the beat registers' inputs)
   * - global route, before repair
     - -103.9 ps
     - -165.7 ps
   * - after the setup repair
     - -87.6 ps, 186 endpoints, -2.65 ns
     - -73.7 ps, 1,702 endpoints, -61.1 ns
   * - after the first round's repair, rerouted
     - \-
     - -133.2 ps, 1,684 endpoints

The write, which now reaches 520 registers an entry through a buffer tree, carries ``texel_ready`` and the bank outputs to every one of them, so the misses moved from 50 gate copies to the beat registers, over ten times as many endpoints, for 1,040 more multiplexers and more clock activity. The round's repair made the worst slack worse (-78.7 to -108.8 ps) and the reroute worse again. Both changes are undone (commits bc89304 and 041f3ee; the round loop stays with ``TOP_GRT_ROUNDS = 0``), and the bench test stays. A later attempt would have to split the write's last cell per register group, as the gate is split, before the load select can gain anything.
