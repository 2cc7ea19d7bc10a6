bank-eco-06: threshold swaps, then resizing with a route of the touched nets, stopped in the route
==================================================================================================

``flow/tex_bank/eco.tcl`` with ``ECO_SIZE=1`` (commit 3fc96e9), run by the flow's ``run`` target into a variant of its own (``size``), 8 threads, on bank-route-08's final database and extraction. The swaps gave what bank-eco-05 gave (-95.8 ps at SS, 596 endpoints). The step after them added the eight scan output buffers, repaired slew (3 buffers in 5 nets) and resized without buffering or cloning::

    [INFO RSZ-0051] Resized 239 instances: 109 up, 0 up match, 0 down, 130 VT
    bank eco state, after resizing: setup/hold slow -23.2/5.6, typical 126.1/1.7, fast 192.6/-0.5 ps, setup tns -407.9 ps, 51 setup endpoints failing, 13.8 min
    bank eco: 162 new or resized cells, 353 nets to route again
    [INFO DRT-0199]   Number of violations = 12373.

The resizing read -23.2 ps at SS on 51 endpoints, with estimated parasitics on the nets that it touched, and hold fell to -0.5 ps at FF. The detailed router, given 353 nets without wires among the route's other nets, ended its first iteration with 12,373 violations after about 16 minutes, which is as many as a whole route starts from (21,910 in bank-route-08), and had 10,175 left at 70% of its second. It was stopped at 13:35 to free the machine for the top, and nothing after it ran. The router's own source keeps a net that still has wires during its first three iterations (its incremental mode), so the violations come from where the new and moved cells and their nets meet the route's wires in M2 and M3, which were 52% and 59% full at the global route (bank-route-07); that reading was not checked further.

The flow therefore keeps the stage to threshold swaps (``BANK_ECO_SIZE`` defaults to 0). What resizing gives is known (-95.8 to -23.2 ps), and it needs either room in M2 and M3 at the places it changes or a route of the bank from its global route.
