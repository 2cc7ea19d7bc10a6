bank-eco-08: buffers on the slew nets of bank-route-09 with a route of the changed nets, stopped
=================================================================================================

The bank's ECO stage with ``ECO_SIZE=1`` (``flow/tex_bank/eco.tcl``), run by the flow's ``run`` target into a variant of its own (``size``) at 8 threads on bank-route-09's final database and extraction, files of commit 041f3ee, to buffer the scan_en wires whose tag clock-gate SE pins sign-off finds over 320 ps (signoff-bank-07).

::

    vt swap: slew pass 2, 28 pins over their limit at slow, 2 drivers, 0 swapped
    [INFO RSZ-0034] Found 3 slew violations.
    [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
    [INFO RSZ-0098] No setup violations found
    bank eco: 3 new or resized cells, 6 nets to route again
    [INFO DRT-0199]   Number of violations = 7373.
    [INFO DRT-0199]   Number of violations = 7107.

Three buffers and six nets gave the detailed router 7,373 violations after its first iteration and 7,107 after its second, about 12 minutes each, against 18,944 and 5,223 for the whole route of bank-route-09. It was stopped at 19:38 to leave the session's last hours to the top, and nothing after it ran. As in bank-eco-04 and bank-eco-06, the router takes up far more of the bank than the changed nets, so the relieved placement did not make a routed ECO cheap; the slew pins are left for a fix before the route (a buffer on each scan_en branch into the tag gates ahead of the global route, or a tighter slew limit on those nets in the repair there). The stage stays at threshold swaps alone by default.
