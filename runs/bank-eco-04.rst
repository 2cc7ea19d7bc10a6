bank-eco-04: the bank's ECO stage on bank-route-08, stopped in its detailed route
=================================================================================

``make -C flow bank-eco`` (``flow/tex_bank/eco.tcl`` unchanged since the first pass, 8 threads) on bank-route-08's final database and extraction, started after the final stage at 07:35. Its repair, on the route's extraction, before its own route::

    bank eco: 8 scan output buffers
    [INFO RSZ-0038] Inserted 9 buffers in 11 nets.
        final |       0 |     494 |        0 |     11 |     0 |    +0.1% |  -19.139 |   -12458.5 |     -158.0 |     13 | g_set\[1\].g_way\[3\].u_line.u_tag_gat...
        final |       0 |      36 |            0 |    +0.1% |  10.018 |   0.000 | g_set[1].g_way[2].u_line.tag[5]$_DFF_P_/SI
    bank eco: 426 new or resized cells
    bank eco: 820 nets to route again
    [INFO DRT-0199]   Number of violations = 16104.

Setup at SS went from -164.7 to -19.1 ps on 13 endpoints (TNS -79.6 to -0.16 ns) with 494 resized and 11 cloned cells, and hold stayed above its 10 ps margin with 36 hold buffers. The detailed route then took up the bank again: 16,104 violations after its first iteration (15 min 51 s), against 21,910 after the main route's first (bank-route-08). The main route needed 3 h 49 min from there to 38, so the stage could not end within the session, and it was stopped in its second iteration at 08:11 to free the machine for the top's trial. Nothing after that ran: the reroute rounds, the extraction, the write, the final views and the sign-off run of the ECO'd bank.

As in top-eco-01, the router does not keep an ECO's changes local on this bank: 820 nets routed again, among wires that fill M2 and M3 (52% and 59% of their tracks at the global route, bank-route-07), gave more violations than the whole first pass's route began with (14,788, bank-route-02). Next: a repair that changes fewer nets (resizing in place where the new cell keeps its pins' access, fewer clones), and a bank whose cell layers are less full.
