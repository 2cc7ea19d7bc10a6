checks-01: own checks run in this session
=========================================

``make xcheck`` (RTL, Icarus, both reset orders)::

    XCHECK PASS (tex_first)
    XCHECK PASS (cfg_first)
    XCHECK PASS
    XCHECK FAIL: 1025 unknown control output samples (tex_first)
    XCHECK FAIL: 996 unknown control output samples (cfg_first)
    XCHECK FAIL

The last three lines are the bad input (``tests/cases/xcheck_read_entry_no_reset.patch``), which must fail.

Scan shift through the top with its banks linked, on this session's placed databases (the top's ``3_place.odb``, the bank's netlist written from its ``3_place.odb``; ``scripts/scan_flush.tcl -chains 40 -clocks "tex_clk cfg_clk"``). The first run (22 minutes) traced all 40 chains but failed its own count::

    chain 0 length 1129 inverted 1
    ...
    chain 39 length 561 inverted 1
    SCAN_FLUSH FAIL: chains hold 26999 flops, the netlist has 9035 scan flops; chain lengths differ by 569, at most 1 allowed

The script counted only the top's own scan flops and held all 40 chains to one length. It now adds each linked block netlist's scan flops once per instance and checks balance within groups of chains (``-groups "8 32"``: the top's eight, then the banks' 32). Run again on the same netlists::

    SCAN_FLUSH PASS: 40 chains, lengths 1129 1130 1129 1130 1129 1129 1130 1129 562 562 562 561 561 561 561 561 562 562 562 561 561 561 561 561 562 562 562 561 561 561 561 561 562 562 562 561 561 561 561 561, 26999 scan flops

The final netlists do not exist yet, so ``make scan-flush-final`` has not run. After the change, the toy netlists of ``make scan-flush`` were run again: the good one passes (``SCAN_FLUSH PASS: 2 chains, lengths 3 3, 6 scan flops``) and the broken one fails (``SCAN_FLUSH FAIL: chain 1 broken``).
