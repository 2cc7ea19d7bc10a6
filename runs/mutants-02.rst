mutants-02: the bank's surviving mutants against the victim order and the refill after an invalidate
=====================================================================================================

``signoff run signoff/tex_bank.toml --only mutants -j 2`` on the testbench with two new checks (the victim order in ``+test=misses``, the refill after an invalidate in ``+test=registers``; Specification, Verification plan), RTL unchanged, then ``signoff run signoff/cribyn_tex.toml --only lock,design,bench -j 2``.

::

    96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    survivor 1 (all): rtl/bank_lookup_queue.sv:52: u_queue.g_entry[1].value[17] inverted (Yosys's $dff, pin Q, bit 17 of 92)

.. list-table::
   :header-rows: 1

   * - Mutant (signoff-bank-04)
     - Before
     - After
   * - lookup queue entry 1, bit 17 inverted
     - survived
     - survived
   * - ``g_set[11].g_way[0]`` state clear stuck at 0
     - survived
     - caught by ``registers`` (1,020 L2 requests against 1,024 on a hand-mutated copy)
   * - PLRU read address, bit 0 of a constant inverted
     - survived
     - caught by ``misses``
   * - PLRU update condition inverted (control)
     - survived
     - caught by ``misses``

Each of the three was first seen to pass the old bench and fail the new one on a hand-mutated copy of the RTL. The bench passed all seven runs with unchanged figures (hit latency 10, 1 cycle per quad, 1.977 with one conflict). The survivor changes only a live read that the top never takes (Specification, Verification plan, where the reasoning is given), so no test at the top's ports can show it; a bench of the bank alone could, and none was written.
