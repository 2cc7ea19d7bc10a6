Runs
====

Figures are the tool's own, from the run named. Placement runs use ideal clocks and placement parasitics. A dash means the run did not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Instances
     - Utilization
   * - bank-place-01
     - tex_bank
     - detailed placement
     - -100.9
     - -22.5
     - -0.02
     - \-
     - \-
     - 26,204
     - 55%
   * - top-place-01
     - cribyn_tex
     - global placement (detailed placement failed)
     - -360
     - -26.1
     - -7.7
     - 16% of tiles (placer estimate)
     - \-
     - 52,967
     - \-
   * - bank-place-02
     - tex_bank
     - detailed placement
     - +16.8
     - 0
     - +0.9
     - \-
     - \-
     - 26,639
     - 55%
   * - bank-route-01
     - tex_bank
     - global route (failed, GRT-0116)
     - -0.2 (after clock tree)
     - \-
     - -47 (scan paths, not repaired)
     - 2,876 (M2 1,509, M4 1,337, M5 30)
     - \-
     - \-
     - \-
   * - bank-place-03
     - tex_bank
     - detailed placement; global route clean in a scratch run without a usable tree
     - -1.4
     - -0.003
     - \-
     - 0 (scratch)
     - \-
     - 27,244
     - 56%
   * - top-place-02
     - cribyn_tex
     - detailed placement
     - +0.02
     - 0
     - -7.7
     - \-
     - \-
     - 60,572
     - 73% (with banks and macros)
   * - bank-cts-02
     - tex_bank
     - clock tree (repair stopped, not converging)
     - -40.5
     - -17.7
     - -112 (before repair)
     - not converged
     - \-
     - \-
     - \-
   * - top-cts-01
     - cribyn_tex
     - clock tree (repair stopped, not converging)
     - -262
     - \-
     - -121 (before repair)
     - not finished
     - \-
     - 62,721
     - \-
   * - bank-cts-03
     - tex_bank
     - clock tree, scratch trees measured before repair
     - -277 (before repair)
     - -20.7
     - -118 (before repair)
     - \-
     - \-
     - \-
     - \-
   * - top-cts-02
     - cribyn_tex
     - clock tree (repair stopped: placed bank views against hung bank pins)
     - -155 (repair stopped)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 74% (placed, with banks and macros)
   * - bank-cts-04
     - tex_bank
     - clock tree, repaired, then failed (ODB-0370), no database
     - +0.12
     - 0
     - +10.0
     - \-
     - \-
     - \-
     - 57% before 1,263 hold buffers
   * - bank-cts-05
     - tex_bank
     - clock tree, repaired
     - +0.12
     - 0
     - +10.0
     - \-
     - \-
     - \-
     - 60% after 1,247 hold buffers (at global route)
   * - top-cts-03
     - cribyn_tex
     - clock tree, repaired (setup not met)
     - -126.8
     - -13.0
     - -15.5
     - \-
     - \-
     - \-
     - \-
   * - top-cts-04
     - cribyn_tex
     - clock tree trial, repaired (setup not met), not routed
     - -146.9
     - -21.7
     - -34.3
     - \-
     - \-
     - \-
     - \-
   * - bank-route-02
     - tex_bank
     - detailed route
     - +0.17 after repair, -17.8 at stage end (global-route parasitics)
     - \-
     - +10.0
     - 0 (9 rounds)
     - 0 (router's count, 14 rounds)
     - 29,580
     - 60%
   * - top-route-01
     - cribyn_tex
     - global route not finished (past 30 rounds)
     - \-
     - \-
     - \-
     - 1,059 at round 25
     - \-
     - \-
     - \-
   * - signoff-bank-01
     - tex_bank
     - whole sign-off run on the final database
     - -27.7 (func SS)
     - -0.58
     - -24.9 (SS), -22.6 (FF)
     - \-
     - 0
     - 29,580
     - 59.5%
   * - top-route-02
     - cribyn_tex
     - global route (banks routed over with their M5 obstruction held by the top)
     - -309.0 (global-route parasitics, no repair)
     - -336.9
     - -195.9
     - 0 after 18 rounds (4,078 at round 5)
     - \-
     - \-
     - \-
   * - bank-eco-01
     - tex_bank
     - ECO round on the routed bank, routed and final
     - +0.3 (SS, base extraction)
     - 0
     - +10.1 (FF, base extraction)
     - \-
     - 2 (router)
     - 30,205
     - 60.0%
   * - signoff-bank-02
     - tex_bank
     - whole sign-off run on bank-eco-01
     - -13.9 (func SS)
     - -0.06
     - -25.4 (FF), -14.0 (TT)
     - \-
     - 0 (deck); 2 router violations
     - 30,205
     - 60.0%
   * - bank-eco-02
     - tex_bank
     - second ECO round, routed to 1 violation, stopped before writing (script fault)
     - +0.1 (SS, round 1 extraction)
     - 0
     - +10.2 (FF, round 1 extraction)
     - \-
     - 1 (router)
     - \-
     - \-
   * - top-route-03
     - cribyn_tex
     - detailed route ended after 11 iterations, fill, final stage, GDS
     - -292.3 (final stage report, slow corner, before any ECO round)
     - -381.6
     - \-
     - \-
     - 663 (router)
     - 65,513
     - 31.05% of the core beside the macros
   * - bank-eco-03
     - tex_bank
     - second ECO round run again and written, final stage and GDS
     - +0.1 (SS, round 1 extraction)
     - 0
     - +10.2 (FF, round 1 extraction)
     - \-
     - 4 (router), 1 in sign-off's check
     - 30,367
     - 60.2%
   * - signoff-bank-03
     - tex_bank
     - whole sign-off run on bank-eco-03
     - -38.3 (func SS)
     - -0.28
     - -20.3 (FF), -13.4 (TT)
     - \-
     - 0 (deck); 1 router violation
     - 30,367
     - 60.2%
   * - signoff-top-01
     - cribyn_tex
     - whole sign-off run on top-route-03
     - -349.0 (func SS)
     - -384
     - -214.0 (TT), -211.2 (FF)
     - \-
     - 85 (deck, 174 windows); 663 router violations
     - 65,513
     - 75.2%
   * - bank-cts-06
     - tex_bank
     - clock tree trials on the first pass's placement, before repair
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - top-cts-05
     - cribyn_tex
     - clock tree trial on the first pass's placement, stopped before repair
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - bank-cts-07
     - tex_bank
     - synthesis with the flop map, placement, clock tree and its repair
     - +0.05 (stage's repair); -80.1 after the crossing-net split
     - -0.59
     - +10.0
     - \-
     - \-
     - 21,822 synthesized
     - 59%
   * - top-place-03
     - cribyn_tex
     - synthesis with the flop map and placement (superseded: pass-through flops far from their pins)
     - -167.3
     - -20.9
     - \-
     - \-
     - \-
     - 44,575 synthesized
     - \-
   * - top-place-04
     - cribyn_tex
     - placement with the pass-through flops moved to their pins and the bus's stale buffers removed
     - -203.0 (scan_en at the func period)
     - -75.4
     - \-
     - \-
     - \-
     - \-
     - 74% (with banks and macros)
   * - top-cts-06
     - cribyn_tex
     - clock tree to the clock plan on top-place-04, with its repair
     - -209.6
     - \-
     - -40.0 (3,813 hold buffers)
     - \-
     - \-
     - \-
     - \-
   * - top-grt-04
     - cribyn_tex
     - global route on top-cts-06 (no repair at this stage)
     - -295.6
     - -248.3
     - \-
     - 0 (29 extra rounds)
     - \-
     - \-
     - \-
   * - bank-route-03
     - tex_bank
     - tree with the gate subtrees moved, its repair, global route; detailed route stopped in its second iteration (flop map withdrawn)
     - -66.5 (global route, after reroute)
     - -2.19
     - +10.0 (margin; 568 hold buffers)
     - 0
     - 23,188 after the first detailed-route iteration
     - \-
     - \-
   * - synth-01
     - both
     - synthesis with and without a flop map storing inverted state; sign-off's RTL comparison on the map's bank
     - \-
     - \-
     - \-
     - \-
     - \-
     - 46,929 top, 23,629 bank (map withdrawn)
     - \-
   * - bank-cts-08
     - tex_bank
     - synthesis in the RTL's polarity, placement with the pin-edge keep-out, clock tree and its repair
     - +0.46 (-32.8 at placement)
     - 0 (-0.19 at placement)
     - +10.0 (11 hold buffers)
     - \-
     - \-
     - 23,629 synthesized
     - \-
   * - top-place-05
     - cribyn_tex
     - synthesis in the RTL's polarity, floorplan with the new grid, placement with the pass-through flops at their pins
     - -190.7 (texel_ready into the return path)
     - -10.2
     - \-
     - \-
     - \-
     - 46,929 synthesized
     - 74% (with banks and macros)
   * - top-cts-07
     - cribyn_tex
     - tree on top-place-05 with the bank pins balanced by measured passes, repair of 30% of the misses (trial on the bank's tree views)
     - -91.7 (-273.7 before repair, texel_ready into a clock-gate enable)
     - -6.4
     - -86.8 (37 hold buffers)
     - \-
     - \-
     - 55,234
     - \-
   * - top-place-06
     - cribyn_tex
     - synthesis with the texel_ready split, floorplan, placement and its repair
     - +0.32 (after the placement repair)
     - 0
     - \-
     - \-
     - \-
     - \-
     - 74% (with banks and macros)
   * - top-cts-08
     - cribyn_tex
     - tree on top-place-06 (bank pins padded at their pins), repair of 30% of the misses with the tree's buffers held (trial on the bank's tree views)
     - -232.6 (dispatch gate enable; -311.7 with the tree swapped to SLVT by the repair)
     - -13.1
     - -17.2 (29 hold buffers)
     - \-
     - \-
     - \-
     - \-
   * - top-place-07
     - cribyn_tex
     - synthesis with the dispatch gate on FE4's valid, floorplan, placement and its repair
     - +0.59 (after the placement repair)
     - 0
     - \-
     - \-
     - \-
     - \-
     - 74% (with banks and macros)
   * - top-cts-09
     - cribyn_tex
     - tree on top-place-07, repair of 30% of the misses with the tree's buffers and scan_en's trunk held (trial on the bank's tree views)
     - -147.8 (u_bank2/lkp_valid; 42 endpoints)
     - -1.2
     - -135.8 on scan enables (43 hold buffers)
     - \-
     - \-
     - \-
     - \-
   * - bank-route-05
     - tex_bank
     - global route with repair; detailed route ended unfinished by the stop (972 violations at 90% of its last iteration)
     - +0.30 after the global route's repair (-45.9 after its nets were routed again)
     - 0 after the repair
     - +10.1 (117 hold buffers)
     - 0
     - \-
     - \-
     - \-
   * - top-grt-05
     - cribyn_tex
     - global route of top-cts-09, no repair (trial on the bank's tree views)
     - -412.2 (scan enables; 1,320 register paths failing, 861 in the miss request queue)
     - -167.4
     - -97.7 (scan enable)
     - 0
     - \-
     - \-
     - 75% (with banks and macros)

   * - top-grt-06
     - cribyn_tex
     - global route of rebuild-02's tree with the stage's own repair (setup 30%, hold with scan_en's trunk held; trial on the bank's tree views)
     - -250.5 (``u_bank2/lkp_valid``, a flop in the east strip driving a west bank pin; 984 endpoints failing, 729 of them port paths)
     - -27.7
     - -109.1 (scan enable; 188 hold buffers)
     - 0
     - \-
     - \-
     - \-

   * - top-grt-07
     - cribyn_tex
     - global route with repair, on the tree of top-place-08 (bank-input flops placed by the bank pins; trial on the bank's tree views)
     - -86.8 (``disp_set`` D pins; 516 endpoints failing, 292 of them port paths)
     - -8.6
     - -80.0 (scan enable; 1,804 hold buffers after the tree, 98 at the global route)
     - 0
     - \-
     - \-
     - \-

   * - top-grt-08
     - cribyn_tex
     - global route with repair, early clock subtrees raised to the median by 117 delay buffers (trial, withdrawn)
     - -135.5
     - -20.4
     - -91.8 (scan enable; 2,120 hold buffers after the tree)
     - 0
     - \-
     - \-
     - \-
   * - bank-route-06
     - tex_bank
     - global route with repair; detailed route at 10 threads (see the record for its iterations)
     - +0.70 after the repair (-67.4 once the repaired nets were routed again)
     - 0 after the repair
     - +10.0 (102 hold buffers)
     - 0
     - see the record
     - \-
     - \-

   * - bank-cts-09
     - tex_bank
     - tree of LVT buffers and clock gates, and its repair (registers 282 to 372 ps, mean 320.5, placement estimate)
     - +2.09
     - 0
     - +10.0 (673 hold buffers, hold-count-01)
     - \-
     - \-
     - \-
     - \-
   * - bank-route-07
     - tex_bank
     - global route with repair on bank-cts-09's tree (registers mean 371.7 ps at global-route parasitics); detailed route at 10 threads
     - +0.18 after the repair (-123.4 once the repaired nets were routed again)
     - 0 after the repair
     - +10.0 (134 new hold buffers, 807 in all, hold-count-01)
     - 0
     - see the record
     - \-
     - \-
   * - top-grt-09
     - cribyn_tex
     - global route with repair on LVT trees (top-place-10, top-cts-11; trial on the bank's tree views, bank pins 377 ps ahead)
     - -52.6 (``texel_ready`` into ``u_return.rel_row``; 264 endpoints failing, 179 of them port paths)
     - -2.65
     - -60.4 (scan enable; 5,304 hold buffers after the tree, 5,791 at the global route, hold-count-01)
     - 0
     - \-
     - \-
     - \-

   * - top-route-04
     - cribyn_tex
     - detailed route (5 threads, 10 iterations) and final stage on top-grt-09; sign-off's timing checks only, on the bank's tree views
     - -109.1 at SS (1,021 endpoints); TT and FF pass
     - -19.96
     - -10.4 func FF (4 endpoints); -56.1 shift (scan_en)
     - \-
     - 11 router violations
     - \-
     - \-

   * - bank-route-08
     - tex_bank
     - detailed route ended after iteration 13 (10 threads, 3 h 49 min) on bank-route-07's global route, and final stage
     - -164.7 (flow's final report)
     - -79.5
     - \-
     - \-
     - 38 router violations
     - \-
     - \-
   * - signoff-bank-04
     - tex_bank
     - whole sign-off run on bank-route-08 before its ECO stage: OPEN (routing, lvs, slack, electrical); clocks pass
     - -164.7 func SS (1,544 endpoints); TT +76.7, FF +192.6
     - -79.58
     - +7.4 func FF
     - \-
     - DRC 0; 38 router violations, 6 shorts traced
     - \-
     - \-
   * - top-grt-10
     - cribyn_tex
     - global route with repair on top-place-11 and top-cts-12 (RTL of L3, scan enables split; bank's tree views); the stage's last reroute unfinished
     - -192.8 after the setup repair (315 endpoints); -759.2 before repair
     - -2.75
     - -26.5 after the hold repair
     - 0 after 39 rounds
     - \-
     - \-
     - \-

   * - top-grt-11
     - cribyn_tex
     - global route with repair on top-place-12 and top-cts-13 (register files 20 um east of the bank array; bank's tree views); the stage's hold repair unfinished
     - -3.8 after the setup repair (5 endpoints); -279.3 before repair
     - -0.01
     - \-
     - 0 after 14 rounds
     - \-
     - \-
     - \-

   * - bank-eco-05
     - tex_bank
     - ECO stage by threshold swaps alone on bank-route-08 (3,509 cells swapped, no route); final stage, final views, clock report
     - -95.8 func SS (596 endpoints); TT +122.3, FF +192.6
     - -16.91
     - +6.7 func FF
     - \-
     - wires of bank-route-08
     - 27,796 placed, 3,397 SLVT (12.2%)
     - \-

   * - signoff-bank-05
     - tex_bank
     - whole sign-off run on bank-eco-05, without --record: FAIL on the record check alone; OPEN (routing, lvs, slack, electrical)
     - -95.8 func SS (596 endpoints); TT +122.3, FF +192.6
     - -16.91
     - +6.7 func FF
     - \-
     - DRC 0; 11 routing-check items (7 shorts), 6 shorts traced; slew 32 pins at SS
     - 22,121 logic
     - \-

   * - bank-eco-06
     - tex_bank
     - ECO stage with swaps, then resizing (162 cells, 353 nets) and a route of the touched nets; stopped in the route's second iteration
     - -23.2 func SS after resizing, before the route (51 endpoints)
     - -0.41
     - -0.5 func FF, before the route
     - \-
     - 12,373 router violations after the first iteration
     - \-
     - \-

   * - bank-eco-07
     - tex_bank
     - ECO stage by threshold swaps, launch clock's path left out (3,496 cells); final stage, final views, clock report
     - -98.7 func SS (657 endpoints); TT +120.3, FF +192.6
     - -19.92
     - +7.4 func FF
     - \-
     - wires of bank-route-08
     - 27,796 placed, 3,394 SLVT (12.2%)
     - \-

   * - signoff-bank-06
     - tex_bank
     - whole sign-off run on bank-eco-07, recorded: OPEN (routing, lvs, slack, electrical)
     - -98.7 func SS (657 endpoints); TT +120.3, FF +192.6
     - -19.92
     - +7.4 func FF
     - \-
     - DRC 0; 11 routing-check items (7 shorts), 6 shorts traced; slew 32 pins at SS; mutants 29 of 30, 20 of 20
     - 22,121 logic
     - \-

   * - top-grt-14
     - cribyn_tex
     - global route with repair and threshold swaps on top-place-13 and top-cts-14 (routed bank's views and abstract, insertion 301.6 ps); top-grt-12 and 13 the same route
     - -134.0 after the setup repair (474 endpoints), -133.7 after the swaps (84); -155.3 before repair; placement -78.4
     - -3.58 after the repair
     - -9.1 after the hold repair, -46.0 after the swaps
     - 0
     - \-
     - \-
     - \-

   * - bank-grt-07
     - tex_bank
     - placement at a density of 0.55, tree and global route with repair rounds on the rerouted nets (variant spread)
     - +40.4 after the rounds; -125.4 before repair; -2.5 after the flow's repair, rerouted
     - \-
     - +10.0
     - 0
     - \-
     - \-
     - 59%

   * - top-grt-16
     - cribyn_tex
     - global route with repair on top-cts-14, no swaps, misses split by class
     - -76.2 after the repair; -103.9 before; -138.8 on a scratch global route of the repaired netlist
     - \-
     - -39.6
     - 0
     - \-
     - \-
     - \-

   * - top-grt-17
     - cribyn_tex
     - synthesis to global route with the output buffer's gates on registered state and repair rounds, stopped in the first round; both changes undone
     - -73.7 after the setup repair (1,702 endpoints), -133.2 after one round; -165.7 before repair
     - -61.1 after the setup repair
     - \-
     - 0
     - \-
     - \-
     - \-

   * - bank-route-09
     - tex_bank
     - detailed route of bank-grt-07 (10 threads, 2 h 18 min), final stage, ECO stage by swaps (4 cells)
     - +6.6 SS before and after the ECO stage; TT +153.1, FF +217.7
     - 0
     - +8.0 FF
     - \-
     - 0 router violations after iteration 11
     - 27,974 placed
     - 59%

   * - signoff-bank-07
     - tex_bank
     - whole sign-off run on bank-route-09, recorded: FAIL on three stale pending rows (removed), OPEN on slew
     - +6.6 func SS; TT +153.6, FF +217.7
     - 0
     - +8.0 func FF
     - \-
     - DRC 0; routing check and metal trace 0 shorts, 0 opens; slew 28 pins at SS (scan_en into tag gates); mutants 29 of 30, 20 of 20
     - 22,121 logic
     - \-

   * - bank-eco-08
     - tex_bank
     - ECO stage with buffering on bank-route-09 (3 buffers, 6 nets), stopped in its detailed route
     - +6.6 SS before the route
     - 0
     - +8.0 FF
     - \-
     - 7,373 router violations after iteration 0, 7,107 after iteration 1
     - \-
     - \-

   * - top-grt-18
     - cribyn_tex
     - synthesis to global route on bank-route-09's views and abstract (insertion 305.3 ps)
     - -20.0 after the repair (18 endpoints); -110.5 before; placement +0.3; tree -29.8
     - \-
     - -9.6 after the repair (71 hold buffers)
     - 0
     - \-
     - \-
     - \-

   * - bank-grt-08
     - tex_bank
     - global route of bank-route-09's tree with a slew margin of 20% (variant slew), no detailed route
     - +40.4 after the rounds; -4.8 after the flow's repair, rerouted
     - \-
     - +10.0
     - 0
     - \-
     - \-
     - \-

   * - signoff-bank-08
     - tex_bank
     - make signoff from an empty build folder at 85fd6cc, bank stages to the end (route 1 h 41 min at 12 threads, 0 violations after iteration 12), then a whole sign-off run, recorded: OPEN on slew
     - +16.6 func SS; TT +158.7, FF +218.6
     - 0
     - +6.6 func FF
     - 0
     - DRC 0; routing check and metal trace 0 shorts, 0 opens; slew 9 pins at SS on one INVx6 net; mutants 29 of 30, 20 of 20
     - 22,121 logic
     - \-

   * - top-grt-19
     - cribyn_tex
     - trial top, synthesis to global route on the bank's placed and tree views (insertion 305 ps), three threads; the input ports' first stages read
     - -55.7 after the repair (45 endpoints, 20 lsu_in); -239.9 before
     - \-
     - -11.4 (4,735 hold instances)
     - 0
     - \-
     - 68,185
     - \-

   * - top-grt-20
     - cribyn_tex
     - top-grt-19's placement with the pass-through flops on edge trees of their own (TOP_STRIP_TREES=1)
     - -98.5 after the repair (105 endpoints, no lsu_in); -251.0 before
     - \-
     - -15.5 (4,190 hold instances)
     - 0
     - \-
     - 67,591
     - \-

   * - top-grt-21
     - cribyn_tex
     - top-grt-20's tree, global route with slew repaired again after the hold repair
     - -53.6 after the repair (70 endpoints, no output buffer gate)
     - \-
     - -27.9
     - 0
     - \-
     - \-
     - \-

   * - top-grt-22
     - cribyn_tex
     - as top-grt-21, with hold repaired once more after the second slew repair
     - -53.6 after the repair (70 endpoints)
     - \-
     - +9.4 (4,238 hold instances)
     - 0
     - \-
     - 67,698
     - \-

   * - top-grt-23
     - cribyn_tex
     - top-grt-19's placement, tree and global route with both repairs twice, edge trees off (variant nostrip)
     - -55.6 after the repair (80 endpoints, 53 lsu_in)
     - \-
     - -5.2 (4,775 hold instances)
     - 0
     - \-
     - 68,239
     - \-

   * - bank-grt-09
     - tex_bank
     - global route of signoff-bank-08's tree with a 30% slew margin and its detailed route
     - +8.7 after the hold repair; +40.3 after the rounds
     - \-
     - +10.0
     - 0
     - 88 after iteration 6, 2 after iteration 13 (west column)
     - \-
     - \-

   * - signoff-bank-09
     - tex_bank
     - bank-grt-09's route (2 h 39 min at 12 threads, 2 violations after iteration 13), ECO swaps, whole sign-off run, recorded: FAIL on routing (one M3 spacing) and on the slew row that no longer fails (removed)
     - +2.2 func SS after the ECO stage (-32.2 before); TT +168.0, FF +232.4
     - 0
     - +7.6 func FF
     - 0
     - DRC 0; metal trace 0 shorts, 0 opens; routing check 1 violation; slew 0 pins over
     - \-
     - \-

   * - bank-eco-10
     - tex_bank
     - ECO stage on signoff-bank-09's route with its two violating nets cleared and routed again; the router routed the whole bank again and was stopped in its iteration 0
     - +2.2 after the swaps
     - 0
     - +7.6 FF
     - \-
     - 2,579 at 30% of iteration 0
     - \-
     - \-

   * - top-grt-24
     - cribyn_tex
     - tree and global route of the closing run's placed top on signoff-bank-09's views, edge trees on (TOP_STRIP_TREES=1)
     - -137.4 after the repairs (front-end gate enables 214 to 244 ps early); -177.1 after the tree's repair
     - -14.12
     - -17.2 (3,677 hold buffers after the tree)
     - 0
     - \-
     - \-
     - \-

   * - top-grt-25
     - cribyn_tex
     - as top-grt-24 without edge trees (variant nostrip)
     - -105.0 after the repairs (miss table, a NAND2x1 at 335.8 ps slew); -49.2 after the first setup repair; -101.1 after the tree's repair
     - -3.26
     - -7.3 (3,873 hold buffers after the tree)
     - 0
     - \-
     - \-
     - \-

   * - top-grt-26
     - cribyn_tex
     - top-grt-25's tree, the global route's repair with setup rounds after the last hold repair; the second round stopped the global router (GRT-0229)
     - -50.3 after the first closing round (-105.0 before it)
     - \-
     - -17.2
     - \-
     - \-
     - \-
     - \-

   * - top-grt-27
     - cribyn_tex
     - as top-grt-26 with one closing round, then the hold repair
     - -50.3 after the repairs (59 endpoints)
     - \-
     - -19.8 (lsu_in into lsu_stage1)
     - 0
     - \-
     - \-
     - \-

   * - bank-route-11
     - tex_bank
     - bank-grt-09's global route routed again to iteration 20 (8 threads, 4 h 14 min); the same counts as bank-grt-09 to iteration 13
     - \-
     - \-
     - \-
     - 0
     - 2 after iteration 13, 1 after iteration 20 (M3, VSS against net4388)
     - \-
     - \-

   * - signoff-bank-10
     - tex_bank
     - bank-route-11 after the ECO stage's swaps (64 cells), whole sign-off run, recorded: OPEN on routing only (pending row)
     - +2.3 func SS (-32.1 before the swaps); TT +168.0, FF +232.3
     - 0
     - +7.6 func FF
     - 0
     - DRC 0 (258 rules); metal trace 0 shorts, 0 opens; routing check 1 violation; slew 0 pins over
     - \-
     - \-

   * - top-route-05
     - cribyn_tex
     - detailed route of top-grt-27 (2 h 23 min at 11 threads, 10 iterations) and final stage
     - \-
     - \-
     - \-
     - \-
     - 35,706 after iteration 0, 707 after 3, 1 after 9 (M4 end-of-line keep-out)
     - \-
     - \-

   * - signoff-top-02
     - cribyn_tex
     - top-route-05's final top, no ECO stage, whole sign-off run, recorded: FAIL only on three pending rows that no longer fail (removed); open on slack, clocks, slew, drop, routing, levels
     - -82.1 func SS (181 endpoints)
     - -2.76
     - -37.8 func FF
     - 0
     - routing 1; metal trace 0 shorts, 0 opens; DRC clean on 174 windows
     - \-
     - \-

   * - bank-grt-06
     - tex_bank
     - global route with M2/M3 adjustments 0.45/0.35, stopped before its repair
     - \-
     - \-
     - \-
     - 145 cells (104 vertical) after 25 extra iterations, not converging
     - \-
     - \-
     - \-

   * - top-place-14
     - cribyn_tex
     - synthesis (top-synth-04) and placement of the mended RTL on the routed bank's abstract and final views (bank-eco-11)
     - -4.85 (after the placement repair)
     - -0.03
     - \-
     - \-
     - \-
     - \-
     - 74% (with banks and macros)

   * - top-cts-17
     - cribyn_tex
     - tree on top-place-14, bank pins 304.7 ps ahead, repair of 30% of the misses
     - -92.4 (output buffer gate enables from u_bank2/tap_valid)
     - -8.99
     - -24.9
     - \-
     - \-
     - \-
     - \-

   * - top-grt-36
     - cribyn_tex
     - global route and repairs; the closing setup round stopped the global router (GRT-0228, edge usage 65535)
     - -28.0 after the second slew repair
     - \-
     - -22.1
     - 0
     - \-
     - \-
     - \-

   * - top-grt-37
     - cribyn_tex
     - as top-grt-36, the closing round repairing before its reroute (commit 9fa5b9e)
     - -22.5 (36 endpoints, all port paths)
     - -0.37
     - -22.1 (lsu_in into lsu_stage1)
     - 0
     - \-
     - \-
     - \-

   * - top-grt-38
     - cribyn_tex
     - as top-grt-37 without the closing round (variant noclose, fallback)
     - -30.4
     - \-
     - -22.1
     - 0
     - \-
     - \-
     - \-

   * - top-route-06
     - cribyn_tex
     - detailed route of top-grt-37 (4 h 2 min at 14 threads, 10 iterations) and final stage (top-final-06)
     - -62.97 (flow's final report)
     - -4.54
     - \-
     - \-
     - 34,459 after iteration 0, 727 after 3, 0 after 9
     - 59,944 placed
     - 75%

   * - top-eco-02
     - cribyn_tex
     - threshold swaps on top-route-06 (779 cells; SLVT 3.6%)
     - -43.9 (14 misses at SS)
     - -0.33
     - \-
     - \-
     - \-
     - \-
     - \-

   * - signoff-top-03
     - cribyn_tex
     - top-eco-02's final top, whole sign-off run, recorded: FAIL only on three pending rows that no longer fail (routing, ir, levels; removed); open on slack, clocks, electrical
     - -43.9 func SS (25 endpoints)
     - -0.35
     - -36.8 func FF (508 endpoints)
     - 0
     - DRC 0 (174 windows); metal trace passes; routing 0; drop 1.68%
     - 132,380 over both levels
     - 75.3%

   * - signoff-top-04
     - cribyn_tex
     - signoff-top-03's databases against the SDCs that hold the banks' input pins to 320 ps (commit 5fa1ee5): OPEN, every miss under a pending row; electrical now 726 slew pins at SS, worst u_bank0/fill_data[159] 945.4 ps
     - -43.9 func SS (25 endpoints)
     - -0.35
     - -36.8 func FF (508 endpoints)
     - 0
     - DRC 0; metal trace passes; routing 0; drop 1.68%
     - 132,380 over both levels
     - 75.3%

   * - top-route-07
     - cribyn_tex
     - detailed route of rebuild-03's global route with the current clock edits (2 h 34 min at 12 threads, 10 iterations) and final stage (top-final-07)
     - -57.9 (flow's final report)
     - -2.45
     - \-
     - \-
     - 34,847 after iteration 0, 849 after 3, 0 after 9
     - 62,715 placed
     - \-

   * - top-eco-04
     - cribyn_tex
     - threshold swaps on top-route-07 (512 cells; SLVT 3.0% of logic cells)
     - -41.6 (23 misses at SS)
     - -0.36
     - -36.1 (FF, the stage's own figure)
     - \-
     - \-
     - 62,715 placed
     - 75.9% (checks-03)

   * - signoff-top-05
     - cribyn_tex
     - top-eco-04's final top, whole sign-off run, recorded: FAIL only on the three record rows that no longer fail (removed); equivalence, grid, gate simulation, power and the drop pass; open on slack, clocks (port-register skew 53.2 ps at SS, 107 of 2,791 over), electrical (9 slew pins at SS)
     - -41.6 func SS (23 endpoints)
     - -0.36
     - -34.8 func FF (201 endpoints)
     - 0
     - DRC 0 (174 windows); metal trace 0 shorts, 0 opens; routing 0; drop 1.69%
     - 132,380 over both levels
     - 76.2%

   * - signoff-top-06
     - cribyn_tex
     - the same databases after the record rows were removed: SIGNOFF OPEN, 27 passed, record 18 of 18; open on slack, clocks, electrical, each under its pending row
     - -41.6 func SS (23 endpoints)
     - -0.36
     - -34.8 func FF (201 endpoints)
     - 0
     - as signoff-top-05
     - 132,380 over both levels
     - 76.2%


Rebuild: ``rebuild-01`` and ``rebuild-02`` (both levels rebuilt from the committed files on a new machine through the bank's and the top's trees; the repair lines equal bank-cts-08 and top-cts-09); ``rebuild-03`` (the bank rebuilt on another new machine through its ECO stage and final views, its route's counts equal to bank-route-13's; signoff-bank-13 reads SIGNOFF PASS with signoff-bank-12's figures; the top on its final views through the global route with the current clock edits: -35.3 ps setup, -17.7 ps hold, 0 overflow, no port register more than 45.5 ps from the mean, at the global route's parasitics; edits-top-01, sign-off's equivalence, grid and gate simulation passing on that top right after the edits). ``top-route-07`` (that top routed with 0 violations, its ECO stage top-eco-04, and signoff-top-05 with ``--record``: equivalence, the grid, gate simulation, power and the drop pass; the record's rows removed, signoff-top-06 then SIGNOFF OPEN with every miss under a pending row). ``checks-03`` (the own checks on those final netlists: utilization, cell audit, floorplan check and the bank's scan flush pass; the top's scan flush fails on three same-edge captures in chain 6 in its zero-delay simulation, flat timing fails at -168.9 ps setup at SS behind ``u_bank0/fill_data[34]`` and -44.6 ps hold at FF, the clock report fails on both levels).

Function runs: ``bench-01`` (first bench run on the integrated RTL), ``mutants-01`` (reference runs on the Yosys-read RTL) and ``function-02`` (``make function THREADS=2`` on the RTL of commit ff580a2, after both RTL changes of the second pass: bench 11 of 11, lines 99.77%, branches 99.67%, mutants 30 of 30 and 19 of 20 control, the same survivor as before). Also ``mutants-02`` (the bank's mutation step with the victim order and the refill after an invalidate: 29 of 30 and 20 of 20, one survivor that no test at the top's ports can show). ``function-03`` (the register port mended against a tex_clk reset: ``+test=regreset`` failed 135 of 282 cases before and none after; bench 9 of 9, lines 99.35%, branches 99.39%, mutants 30 of 30 and 18 of 20), with ``bank-function-03`` (the bank's list now the top's nine runs: 100% lines and branches, 28 of 30 and 20 of 20) ``function-04`` (the sector sweep's third lookup: 30 of 30 and 19 of 20) and ``bank-function-04`` (the victim order over every set: 29 of 30 and 20 of 20). Clock edits at the top's global route: ``top-grt-40`` (leaves and gates of late port registers hung nearer the root, on top-cts-17's tree: none of 2,792 port registers more than 45.5 ps from the mean at the global route's parasitics; setup -76.1 ps after a fresh route at the stage's end that no repair followed; with top-eco-03, the same edits in the ECO stage, whose route proved a full route, and top-grt-39, a crash at the first slew leaf); ``top-grt-42`` (the edits held to each pin's clock gate, on a trial top placed on the placed bank's views: on its tree the edits of commit a672e01 changed the gating of 5 of 8,976 clock pins, and sign-off's equivalence failed on those 5 registers; the current edits changed none, and equivalence and the grid passed on the global route's database right after them). Own checks: ``checks-01`` (four-state reset check, scan shift through the placed top with its banks) and ``checks-02`` (on signoff-top-03's final netlists: scan flush passes on both levels; flat timing fails, -201.9 ps setup at SS on the bank's first stage behind an input pin at 701 ps of slew, which the banks' views carry no limit for, and -52.2 ps hold at FF on ``lsu_in``; the clock report's 91 ps over every sink fails on both levels; utilization, cell audit and the top's floorplan check pass). Bank: ``bank-route-13`` (the bank's route from the same global route, counts equal to bank-route-11's to 1 marker after iteration 20; the ECO stage removed the supply via stack at it, bank-eco-11, and signoff-bank-11 passed every check but the pending row of that marker, which was removed). Trials of the mended RTL's top: ``top-grt-28`` (placed on the placed bank's abstract, tree on the bank's tree views: setup -1.8 ps and hold -5.9 ps after the global route's repairs; at that stage 501 port registers more than 45 ps after the registers' mean; with edge trees, top-grt-30, 157, and -83.0 ps after the tree on the front end; pads and moves of late port registers tested on the trees with placement parasitics). ``top-grt-34`` (the moves and pads through the global route's repairs, once EST-0104 was found to be the estimator's marks on nets edited by odb, which only an estimate from placement clears: setup -3.2 ps, hold -7.1 ps, 82 port registers more than 45.5 ps late and none early, congestion left by the incremental routes; with top-grt-33, whose closing reroute stopped on that congestion). Reports: ``top-ir-02`` (the top's drop at the banks on an estimate from a placed trial top: each bank pin's current is drawn at the middle of its strap, and the grid now centres an M6 pair there and doubles M6 over the register files, 2.84% and 2.92% before, 0.98% and 1.19% after), ``top-skew-01`` (the top's global-route misses split into clock skew and data path), ``hold-count-01`` (hold buffers counted in the databases, against the resizer's own line). Trials: ``top-eco-01`` (the top's ECO stage on a copy of top-route-04, stopped in its detailed route), ``bank-eco-04`` (the bank's ECO stage on bank-route-08: -19.1 ps at SS after its repair, 16,104 violations after its route's first iteration, stopped).

.. Records: bank-place-01, bank-place-02, bank-route-01, bank-place-03, bank-cts-02, top-place-02, top-cts-01, top-place-01, bench-01, mutants-01, bank-cts-03, top-cts-02, bank-cts-04, bank-cts-05, top-cts-03, top-cts-04, bank-route-02, top-route-01, checks-01, signoff-bank-01, top-route-02, bank-eco-01, signoff-bank-02, bank-eco-02, top-skew-01, top-route-03, bank-eco-03, signoff-bank-03, signoff-top-01, bank-cts-06, top-cts-05, bank-cts-07, top-place-04, top-ir-01, top-cts-06, top-grt-04, bank-route-03, synth-01, bank-cts-08, top-cts-07, top-cts-08, top-cts-09, bank-route-05, top-grt-05, rebuild-01, bank-grt-06, rebuild-02, top-grt-06, top-grt-07, top-grt-08, bank-route-06, bank-cts-09, bank-route-07, top-grt-09, top-route-04, hold-count-01, top-eco-01, bank-route-08, signoff-bank-04, top-grt-10, bank-eco-04, top-grt-11, bank-eco-05, signoff-bank-05, bank-eco-06, mutants-02, bank-eco-07, signoff-bank-06, top-grt-14, bank-grt-07, top-grt-16, top-grt-17, bank-route-09, signoff-bank-07, bank-eco-08, top-grt-18, bank-grt-08, signoff-bank-08, top-grt-19, top-grt-20, top-grt-21, top-grt-22, top-grt-23, bank-grt-09, signoff-bank-09, bank-eco-10, top-grt-24 (with top-grt-25, top-grt-26 and top-grt-27), bank-route-11 (with signoff-bank-10), top-route-05 (with signoff-top-02), function-03 (with bank-function-03 and function-04), top-ir-02, top-grt-28 (with top-place-05, top-cts-15, top-grt-29, top-cts-16, top-grt-30, top-grt-31 and top-grt-32), top-grt-34 (with top-grt-33), bank-route-13 (with bank-eco-11, signoff-bank-11 and signoff-bank-12), top-route-06 (with top-synth-04, top-place-14, top-cts-17, top-grt-36, top-grt-37, top-grt-38, top-final-06, top-eco-02 and signoff-top-03), checks-02, signoff-top-04, top-grt-40 (with top-eco-03 and top-grt-39), top-grt-42, rebuild-03 (with signoff-bank-13), top-route-07 (with top-final-07, top-eco-04, signoff-top-05 and signoff-top-06), checks-03.

