top-eco-01: the top's ECO stage, tried on top-route-04
======================================================

``flow/cribyn_tex/eco.tcl`` and ``make -C flow top-eco`` are the top's scripted ECO stage, in rounds like the bank's: a trim of hold buffers on setup misses, slew and capacitance repair, setup repair, hold repair with scan_en's trunk held, legalisation of new and resized cells only, incremental global route with the banks' routing cell swapped in as in the flow's route, detailed route, reroutes of the nets that the router's report names, and an extraction that the next round repairs against. The trim removes a hold buffer whose worst hold slack at every corner, less its own delay, stays at the margin, checks the former loads at every corner and puts it back otherwise, or resizes it to a faster ``HB`` cell. It moves the loads with odb and deletes the buffer, since ``remove_buffers`` refused buffers whose pins a path report had touched (RSZ-0097) and stopped under an incremental global route (GRT-0703); one scratch call of it with a name that no longer existed removed 14,972 buffers.

The trial ran on a copy of top-route-04's final database and SPEF, with the bank's tree views, one round and one reroute round, at 3 threads (``make -C flow .../eco/6_1_fill.odb TOP_ECO_WORK=... TOP_TREE_VIEWS=build/tex_bank_cts_views BANK_INSERTION_PS=377 TOP_ECO_ROUNDS=1 TOP_ECO_DRC_ROUNDS=1``). Its state lines (flow timing on the base SPEF, so new and changed nets carry no parasitics)::

    top eco state, as read: setup/hold slow -109.1/-56.1, typical 30.7/-55.3, fast 101.0/-55.7 ps, setup tns -21561.4 ps, 1091 setup endpoints failing
    [INFO FLW-0944] top eco: hold buffers on setup misses at the slow corner: 92 removed, 181 resized, 1 kept, 64 removals undone
    top eco state, round 1, after hold buffer trim: ... setup tns -15774.6 ps, 802 setup endpoints failing
    top eco state, round 1, after setup repair: setup/hold slow -48.6/-56.1, typical 58.4/-55.3, fast 115.4/-55.7 ps, setup tns -580.7 ps, 25 setup endpoints failing
    top eco: 1775 nets whose pins changed, 1480 of them lose their wires
    [INFO DRT-0199]   Number of violations = 23645.

The first state line equals sign-off's setup on top-route-04 (-109.1 ps). The trim took TNS from -21.6 to -15.8 ns; the worst path (``rel_row``) has no hold buffer. The hold figure is scan_en into the ``lsu_out`` scan enables, which hang on held nets of scan_en's tree (the cause found this session; the stage now splits them off first, as the flow does).

The detailed route's first iteration took 1 h 22 min at 3 threads and left 23,645 violations (7,039 of them M1 spacing), so the router took up the whole top again, as the bank's ECO did (bank-eco-03). The run was stopped when its second iteration began. Nothing after it ran: the reroute rounds, the extraction, the write, the final stage and sign-off. Open: a round that changes fewer nets (1,480 lost their wires here, most of them for resized cells), and a route at the detailed route's own thread count.
