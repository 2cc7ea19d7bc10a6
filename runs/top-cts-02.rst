top-cts-02: the top's tree against the placed bank views
=========================================================

The top was rebuilt from synthesis and placed (``make -C flow top-place``, six threads), then taken into its clock tree with the bank pins hung 440 ps ahead of the top's flops (``BANK_INSERTION_PS=440``, the mean register arrival of bank-cts-03), four threads. The bank views were still the placed bank's.

Placement ended at WNS -11.5 ps, TNS -64 ps (slow corner, ideal clocks), 74% of the core's free area. The tree before repair, slow corner, placement parasitics (the hook's own report)::

    [INFO FLW-0985] 12 buffers at the tree root for the bank insertion
    [INFO FLW-0986] flops at 848 ps, bank insertion 440 ps, 303 delay buffers, 44 of 98 pins more than 20 ps late
    tex_clk free flops        4219  min  781.1  mean  847.8  max  906.2
    gated flops               4737  min  836.5  mean  857.6  max  880.4
    clock gates                 94  min  678.5  mean  759.3  max  806.6
    u_bank0/tex_clk              1  min  497.8  mean  497.8  max  497.8
    u_bank2/tex_clk              1  min  466.6  mean  466.6  max  466.6

Repair started at -292.6 ps with 1,493 violating endpoints, the worst ``u_bank2/lkp_live``, and after 2,610 passes stood at -155.5 ps on ``u_bank2/lkp_set[13]``. It was stopped.

Diagnosis: the placed views count every arc from an ideal clock at the bank's clock pin (bank_views.tcl zeroes their clock tree path). With the pin hung 440 ps ahead of the top's flops, sign-off-style timing then captures every path into a bank 440 ps early and launches every path out of one 440 ps early, so the repair chased misses on the bank inputs that the routed bank does not have, and saw none of the real ones on its outputs.

Fix: the top's tree, global route, detailed route and final stage read new views of the bank after its own tree (``make -C flow bank-cts-views``: the bank's ``4_cts.odb``, placement parasitics, propagated clocks, one corner a session), whose arcs include the bank's insertion.

Also seen: the earliest bank pin arrives at 467 ps, so the hook put 12 buffers at the root to hold the top's flops back, and the top's flops sit at 848 ps of insertion.
