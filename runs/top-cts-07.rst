top-cts-07: the top's bank pins balanced by measured passes (trial on top-place-05)
==================================================================================

``make -C flow top-cts TOP_TREE_VIEWS=build/tex_bank_cts_views BANK_INSERTION_PS=409 NUM_CORES=4`` on top-place-05 (the netlist before the texel_ready split), with the views of the bank's tree of bank-cts-08 (mean register arrival 409.1 ps at SS). Slow corner, placement parasitics with the tree's wire estimate.

The bank pins' passes (the second try of the run; the first, with one pad step for all pins, took 14 root buffers and put the flops at 871 ps, and was stopped before its repair)::

    [INFO FLW-0987] pass 0: flops at 545.1 ps, bank pins 242.0, 222.2, 167.5, 123.4 against 136.1
    [INFO FLW-0987] pass 1: flops at 738.0 ps, bank pins 242.4, 222.6, 167.3, 124.1 against 329.0
    [INFO FLW-0987] pass 2: flops at 738.0 ps, bank pins 351.0, 388.3, 278.5, 332.2 against 329.0
    [INFO FLW-0987] pass 3: flops at 805.2 ps, bank pins 351.4, 388.6, 279.0, 332.5 against 396.2
    [INFO FLW-0987] pass 5: flops at 805.2 ps, bank pins 397.4, 388.6, 395.6, 379.7 against 396.2
    [INFO FLW-0985] 11 buffers at the tree root for the bank insertion
    tex_clk free flops        4219  min  757.7  mean  805.2  max  904.0
    gated flops               4737  min  755.1  mean  821.1  max  882.3
    clock gates                296  min  680.4  mean  764.8  max  828.7
    memories                     5  min  826.6  mean  839.6  max  867.9
        final |      19 |    1043 |       53 |      0 |    27 |    +0.0% |  -91.709 |    -1895.1 |    -6412.9 |    287 | u_bank1/lkp_set[11]
    [INFO RSZ-0032] Inserted 37 hold buffers.
        final |      73 |      37 |            0 |    +0.9% | -86.844 | -5755.576 | u_front.u_skid.spare_valid$_SDFF_PN0_/D

Findings:

* The four bank pins end within 17 ps of their target (51 to 128 ps late in top-cts-06). The pads measured 28 to 55 ps each, by pin: they were placed at the bank's centre, 45 um or more from its clock pin, and legalized outside the bank wherever room was. The pads now stand at the pin itself, and each pin's step is measured (in the flow since this run; not yet run with it).
* The flops needed 545 ps from the port before any root buffer, and the banks' branches from the port 123 to 242 ps, so the flops end at 805 ps. The first pad overshoot cost 4 root buffers (67 ps).
* Setup before the repair: -273.7 ps at an output-buffer clock-gate enable, from texel_ready. After the repair (30% of the misses): -91.7 ps, 287 endpoints. The skew split on the repaired database (``make -C flow top-skew-split REPORT_DB=4_cts.odb``) counts 621 failing endpoints: 247 register to register, 165 of which meet with equal clock arrivals; 232 from ports, 104 of them from texel_ready (worst -82.5 ps), 73 from l2_fill_data, 36 from scan_en.
* The free flops spread 146 ps at one depth (24 to 25 cells from the port): the latest (880 to 904 ps) are the register port's and the skid buffer's at the north-west, the earliest (758 ps) the record assembler's at the east. Hold is -86.8 ps at the skid buffer's spare_valid, between the two groups, after only 37 hold buffers.
* A subtree balance by delay buffers, tried in a scratch analysis of this tree (40 sinks a subtree, to the 90th percentile of the subtrees' means), narrowed all registers from 755-904 to 786-904 ps for 1,819 buffers and 63 ps more mean insertion; hanging late subtrees one buffer higher made them 60 to 120 ps later still. Neither is used.

The texel_ready misses are addressed in the RTL (design review row L1); the tree's spread at one depth is open.

Correction (found while reading top-cts-09): the skew split of this record estimated the clock wires at the platform's 51 ohm/um, while the tree and its repair estimate them on M5 and M6; its counts and its skew overstate what the flow saw. The split now uses the flow's estimate.
