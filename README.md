# Cribyn-TEX

Cribyn-TEX is the texture L1 cache of one GPU streaming multiprocessor. It takes one pixel quad per cycle from the sampler, fetches the 16 bilinear taps of the quad's four lanes from four cache banks, and returns the live lanes' texels to the filter in quad order. Misses go to L2 over a credit-based link, and a quad that misses is replayed from a lane-mask FIFO once its fills have arrived. The block is built in ASAP7 at 1.1 GHz on the yield-approved cell list, as a two-level hierarchy: the bank partition `tex_bank`, hardened once and placed four times (`u_bank0` to `u_bank3`), and the top `cribyn_tex`, which holds the front end, the replay and return path, the miss and fill logic, the register port and a two-stage pass-through bus. The bank `tex_bank` reads SIGNOFF PASS (signoff-bank-12, and signoff-bank-13 on the bank rebuilt from an empty build folder); the top is not signed off yet (status below).

![cribyn_tex routed, run top-route-07](runs/top-route-07.png)

The picture is the routed top of run top-route-07 after its ECO stage (top-eco-04), on the routed bank of bank-route-13: the four banks with the channels between them, the front end in the west strip, the miss and fill logic with the fill buffer at the north of the east strip, the return path and the two lane-mask register files below them, coloured by unit. The detailed router left no violation after its ten iterations. The first pass's routed top, with its 663 violations in a wedge of hold buffers, is in `runs/top-route-03.png`, the placed bank in `runs/bank-place-02.png`.

**Status: not signed off.** The top of the current flow was laid out on the routed bank's final views and signed off in signoff-top-05 (record `runs/top-route-07.rst`, global route in `runs/rebuild-03.rst`): global route with the clock edits (setup -35.3 ps, hold -17.7 ps at its own parasitics, 0 overflow, all 2,791 port registers within 45.5 ps of the registers' mean), detailed route (top-route-07, 2 h 34 min at 12 threads, 0 violations after ten iterations), final stage and ECO stage (top-eco-04: 512 threshold swaps, setup at SS from -57.9 to -41.6 ps). signoff-top-05 (`signoff run signoff/cribyn_tex.toml -j 11 --record`) read SIGNOFF FAIL for `cribyn_tex`: 26 checks passed, among them equivalence (9,060 of 9,060 registers), the grid (0 supply pins on no net), gate simulation (18 of 18), power (153.2 mW on the workload at TT), the drop (1.69%, 11.8 mV, against 2%), DRC (0 violations on 174 of 868 windows), the metal trace, routing (0 violations), crossings, structure, bench, coverage and mutants; it failed only on the three pending rows of the record, under which nothing failed any more, and the run renewed `runs/signoff.csv`, so the rows were removed; it is open on setup (-41.6 ps at SS, 23 endpoints, bank outputs into the output buffer's gate enables), hold (-34.8 ps at FF, 201 endpoints, `l2_fill_data` into the fill path's arrival registers), port-register skew (53.2 ps at SS against 45.5, 107 of 2,791 over; within it at TT and FF) with clock slew (101.3 ps at TT on 2 pins), and slew (9 pins over 320 ps at SS, worst `u_bank0/fill_data[34]` at 549.0 ps). The same run without `--record`, after the rows were removed (signoff-top-06), reads SIGNOFF OPEN for `cribyn_tex`: 27 checks passed, record 18 of 18, and every item that does not pass lies under its row of `signoff/pending`.

The top's flow. The top's SDCs hold the banks' input pins to the cells' 320 ps of slew, which the banks' timing views carry no limit for. The global route (`flow/cribyn_tex/grt_repair.tcl`) re-reads the SDC and makes clock edits (`flow/cribyn_tex/clock_edits.tcl`, on by default): each leaf buffer or clock gate whose registers are at least half late port registers, and each other late port register, is hung on an earlier tree net of its own clock gate's domain (the ungated tree for a pin behind no gate), in two passes bounded by the moved registers' setup slack, and register clock pins over 70 ps of slew get a leaf of their own; new tap cells are joined to VDD and VSS as they are made; the stage then routes afresh and repairs slew with repeaters every 150 um. The stage stops if an edit changed any clock pin's gating (FLW-0916) or left a held cell's supply pin on no net (FLW-0919), checks both after each edit and at its end, and writes `5_1_grt_clock_edits.odb` right after the edits; `make clock-edits-check` (in CI) shows both guards stop on bad inputs and pass a good edit. The ECO stage keeps the same guards. Not run: `make signoff` from a clean checkout on the current flow; its stages ran one by one with the Makefile's defaults (rebuild-03, top-route-07).

The bank's RTL is unchanged. On this machine it was rebuilt from an empty build folder with the flow of the last pass, and its stages repeat the earlier runs exactly: the global route's repair lines equal bank-grt-09's, and the detailed route's violation counts equal bank-route-11's in every iteration, to one marker after iteration 20 (bank-route-13, 6 h 32 min at 12 threads, after two routes cut off by the end of a session). The marker was M3 spacing between the VSS pad of the via stack from the M2 rail to the M5 strap at (17.58, 54.00) um and `net4388`, the write data of `tag[22]`; the bank's ECO stage now removes such a stack (`flow/common/supply_stack_trim.tcl`; its rail stays joined to the straps 5.4 um to either side), and did so here (bank-eco-11). Its sign-off run signoff-bank-11 passed every check, routing included (0 violations, 0 shorts, 0 opens), and failed only on the pending row of that marker, which no longer fails and was removed: setup +2.3 ps at SS after the ECO stage's threshold swaps (+168.0 TT, +232.3 FF), hold +7.6 ps at FF, port-register skew 36.3 ps against 45.5, clock slew 48.9 ps against 60, slew and capacitance, the metal trace, DRC (258 rules), the drop (0.51%), bench, gate simulation, equivalence, coverage and mutants. signoff-bank-12, the same run without the row, reads SIGNOFF PASS for `tex_bank`. On the machine of 2026-12-27 the bank was built again from an empty build folder with the Makefile's thread counts: its route's violation counts equal bank-route-13's, its ECO stage's line bank-eco-11's, and signoff-bank-13 reads SIGNOFF PASS with signoff-bank-12's figures (record `runs/rebuild-03.rst`).

The top's first sign-off run of the second pass, with no ECO stage and on the RTL before the mend (signoff-top-02), passed macros, the metal trace, DRC, equivalence, bench, gate simulation, coverage, mutants, power and the constraints checks, and was open on setup (-82.1 ps at SS, 181 endpoints, bank outputs into the output buffer's gate enables first), hold (-37.8 ps at FF on `lsu_in` into `lsu_stage1`), port-register skew (89.6 ps at SS against 45.5), slew (217 pins at SS), the drop (3.20% VDD, 3.36% VSS, peaks over the banks), one routing violation and levels. Figures of the targets table are the first pass's unless a row names a run of the second. Open items stand in `signoff/pending` and at the end of this page.

## Targets and results

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Throughput, all hits, no conflict | 1.0 cycle per quad | 1.000 | bench `+test=workload`, commit a6e9a4e, sign-off bench check |
| Throughput, one conflict per quad | 2.0 cycles per quad | 1.977 | same |
| Hit latency | at most 12 cycles | 10 | same |
| tex_clk setup, SS 0.63 V 100 C, OCV 5%, 27 ps uncertainty | slack >= 0 | bank, second pass, latest: +2.3 ps func SS after the ECO stage's swaps, +168.0 TT, +232.3 FF (signoff-bank-11, as signoff-bank-10); from an empty build folder: +16.6 ps func SS, +158.7 TT, +218.6 FF (signoff-bank-08). Top, current flow, routed after its ECO stage: -41.6 ps func SS, 23 endpoints, +118.0 TT, +175.1 FF (signoff-top-05). Top, third pass, on the mended RTL, routed after its ECO stage: -43.9 ps func SS, 25 endpoints (signoff-top-03). Top, second pass, at the global route on bank-route-09's views: -20.0 ps after the repair (top-grt-18; on earlier bank views -76.2 ps, top-grt-16); routed on the bank's tree views with no ECO stage: -109.1 ps func SS (top-route-04); first pass -349.0 ps; flat across the first pass's hierarchy: -366.1 ps | signoff-top-05, signoff-top-03, signoff-bank-11, signoff-bank-10, signoff-bank-08, signoff-bank-07, top-grt-18, top-grt-16, top-route-04 (timing checks only), signoff-top-01, `make flat-timing` |
| Hold, fast corner, 8 ps uncertainty | slack >= 0 | bank, second pass, latest: +7.6 ps FF, +14.5 TT, +23.6 SS, both modes (signoff-bank-11); from an empty build folder: +6.6 ps FF, +14.9 TT, +24.1 SS (signoff-bank-08). Top, current flow, routed: -34.8 ps func FF, 201 endpoints, -24.7 TT (80), -11.3 SS (24), shift alike (signoff-top-05). Top, third pass, routed: -36.8 ps func FF, 508 endpoints, -23.8 TT (signoff-top-03). Top, second pass: -9.6 ps at the global route after the repair (top-grt-18), -39.6 ps on one scan hop in top-grt-16; routed: -10.4 ps func FF on 4 endpoints, -56.1 ps shift on scan enables (top-route-04); first pass -211.2 ps FF | signoff-top-05, signoff-top-03, signoff-bank-10, signoff-bank-08, top-grt-18, top-grt-16, top-route-04 (timing checks only), signoff-top-01 |
| Clock skew, port registers | within 45.5 ps (5% of the period) of their mean, every corner | bank, second pass, latest: 36.3 ps SS, 29.4 TT, 26.1 FF, none over, clock slew 48.9 ps at TT (signoff-bank-11); from an empty build folder: 36.9 ps SS, 30.1 TT, 26.9 FF, none over (port registers' mean 304.2 ps at SS; clock slew 49.3 ps at TT; signoff-bank-08); top, current flow, routed: 53.2 ps SS (107 of 2,791 over), 43.5 TT, 41.1 FF (none over), clock slew 101.3 ps at TT on 2 pins (signoff-top-05); top, third pass, routed: 102.4 ps SS, 90.9 TT, 82.9 FF (607 of 2,792 over at SS), clock slew 223.8 ps at TT on 14 pins (signoff-top-03); top, second pass, routed on the bank's tree views: 68.6 ps SS (581 of 2,821 over); first pass: bank 98.9 ps, top 219 ps | signoff-top-05, signoff-top-03, signoff-bank-10, signoff-bank-08, signoff-bank-04, top-route-04 (timing checks only), signoff-bank-03, signoff-top-01 |
| Cell list, every level | 0 instances off the list | current flow: bank 0 of 28,124, top 0 of 62,715 (final netlists of signoff-bank-13 and signoff-top-05, checks-03); third pass: top 0 of 59,944 (signoff-top-03); first pass: bank 0 of 30,367, top 0 of 65,513 | `make cell-audit-final` (checks-03, checks-02); `scripts/cell_audit.tcl` on the final netlists of signoff-bank-03 and signoff-top-01 |
| SLVT share | at most 25% | current flow, final netlists: bank 2.15%, top 2.94% (checks-03); third pass: top 3.60% (checks-02); bank, second pass, from an empty build folder: 619 of 28,021 logic cells (2.2%, the ECO stage's own count, signoff-bank-08); after bank-route-08's ECO stage 12.2%; first pass: bank 2.18%, top 1.28% (final netlists) | checks-03, checks-02, signoff-bank-08, bank-eco-07; `scripts/cell_audit.tcl` on the final netlists of signoff-bank-03 and signoff-top-01 |
| Bank size | estimate 22,000, limit 44,000 | 23,629 synthesized; 22,121 logic cells in the first pass's final netlist | synth-01, signoff-bank-03 |
| Top size | limit 34,000 (sign-off bar 51,000); the estimate of 17,000 is replaced by a per-unit count in the specification | 46,929 synthesized; 65,513 in the first pass's final netlist with 10,973 hold buffers | synth-01, top-route-03 |
| Partition outline | 1.5:1 at 54% | 90.72 x 136.08 um (core 88.56 x 133.92 um), 60.2% utilisation routed; 47.87% of the core beside the macros (`scripts/utilization.tcl`) | signoff-bank-03 |
| Top outline | near-square, aspect at most 1.15, channels at most 12 um | 272.16 x 304.56 um (1.12), core 267.84 x 300.24 um, channels 11.988 um; 31.05% of the core beside the macros routed (`scripts/utilization.tcl`) | top-place-02, top-route-03 |
| Static IR drop | 2.0% top, 1.0% bank | bank, second pass, from an empty build folder: 0.25% VDD, 0.51% VSS (3.6 mV) at 22.93 mW (signoff-bank-08); top, current flow, routed: 1.37% VDD (9.58 mV), 1.69% VSS (11.8 mV) at 153.2 mW (signoff-top-05); top, third pass, routed on the new grid: 1.68% (11.8 mV) at 148.6 mW (signoff-top-03); earlier top: 2.16% VDD, 2.39% VSS (over) on the first pass's grid, 1.36% and 1.41% with the new grid in a scratch analysis of the same routed top, not yet through the flow or sign-off | signoff-top-05, signoff-top-03, signoff-bank-08, signoff-top-01, top-ir-01 |
| Global route overflow | zero | bank: 0 (bank-grt-07); top, current flow: 0 on every layer at the stage's closing route, while its congestion report names one gcell at a vertical usage of 30 against 29 (rebuild-03); earlier 0 (top-grt-18, on bank-route-09's views) | bank-grt-07, rebuild-03, top-grt-18 |
| DRC, LVS | clean | bank, second pass, latest: DRC 0 (258 rules), metal trace 0 shorts, 0 opens, routing check 0 violations after the ECO stage removed the via stack at the route's one marker (signoff-bank-11); before it 1 M3 spacing (signoff-bank-10); from an empty build folder: DRC 0 (258 rules), routing check 0 violations, 0 shorts, 0 opens, metal trace 0 shorts, 0 opens (signoff-bank-08; also signoff-bank-07 on bank-route-09); before it 7 shorts from bank-route-08; first pass: DRC 0, 0 shorts, one M2 spacing; top, current flow: DRC 0 (258 rules) on 174 of 868 windows, metal trace 0 shorts, 0 opens, routing check 0 violations (signoff-top-05); top, third pass: DRC 0 on 174 of 868 windows, metal trace passes, routing check 0 violations (signoff-top-03); top, first pass: the router left 663 violations, and the metal trace finds 46 shorts; second pass: 11 router violations (top-route-04), no DRC or trace run | signoff-top-05, signoff-top-03, signoff-bank-11, signoff-bank-10, signoff-bank-08, signoff-bank-07, signoff-bank-03, signoff-top-01, top-route-03, top-route-04 |
| Mutants | 26 of 30, 14 of 20 control | top, on the mended register port: 30 of 30, 19 of 20 control (function-04); the survivor (`retry` stuck at 0 in the replay engine's wake-up flag) changes only a beat's return cycle after a fill, and a PENDING sector stored as INVALID in one bank line, which survived function-03, is caught since the sector sweep's third lookup (commit 6f06018); bank: 29 of 30, 20 of 20 control (bank-function-04), the lookup-queue survivor alone | function-04, function-03, bank-function-04, bank-function-03; before the mend function-02 (30 of 30, 19 of 20) and mutants-02 (bank 29 of 30) |
| Coverage | 90% lines and branches | top: 99.35% lines (917 of 923), 99.39% branches (327 of 329; the two handshake machines' default arms); bank: 100% and 100% | sign-off coverage check, function-03 and bank-function-03, RTL of commit 9bba143; in CI |
| Scan | eight balanced chains per level | bank 8 x 561/562 flops; top 8 x 1,132/1,133 and the banks' 32 at its ports (traced through the netlist). Flush in simulation through the current flow's final netlists (checks-03): the bank's 8 chains pass; the top fails, chain 6 shifting in 1,130 cycles for its 1,133 flops, on three hops where the zero-delay simulation captures the predecessor's new value on the same edge (listed below); through signoff-top-03's netlists all 40 passed (27,024 flops, checks-02); first pass 26,999 | `make scan-flush-final` (checks-03, checks-02) |

Own checks on the current flow's final databases (signoff-top-05's top and signoff-bank-13's bank; record `runs/checks-03.rst`), each of which but the scan flush first failed on its bad input in the same run: `make scan-flush-final` passes the bank's 8 chains and fails the top (chain 6 shifts in 1,130 cycles for 1,133 flops: three hops, two of them QN wired to SI between flops on one gated leaf of the skid buffer, take the predecessor's new value on the same edge in the zero-delay simulation; sign-off's shift mode adds no hold miss to the functional mode's at any corner, and a probe with 10 ps on the flop models' outputs read every chain at its traced length); `make flat-timing` (both levels' final netlists and SPEFs in OpenSTA) fails, setup func -168.9 ps slow, +169.8 fast, +38.8 typical, hold -16.1 / -44.6 / -33.0 ps, shift the same holds: the worst setup is `fill_data[34]` into `u_bank0`, whose first cell takes 482.1 ps behind the input pin that sign-off reads at 549.0 ps of slew, and the next paths into the banks read about -83 ps; `make clock-report` fails on both levels against its own 91 ps over every sink (bank 106.1 ps slow, 77.2 fast; top 241.8 and 141.6); `make utilization` (top 33.70% beside the macros), `make cell-audit-final` and `make floorplan-check-top` pass. On the third pass's databases (checks-02) the scan flush passed on both levels and flat timing read -201.9 ps setup at SS. `make handoff` wrote both levels' GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode in the first pass and has not run since. Not run on the current flow: `make signoff` from a clean checkout (its stages ran one by one with the Makefile's defaults; their times are in the run records), and the four-state check (`make xcheck`, run in CI on the RTL).

Placement and clock-tree figures use placement parasitics, global-route figures global-route parasitics; none is a sign-off figure. The data macros have a typical-only timing view, so every timing figure that includes them is an estimate.

## Tools

The project needs the installed sign-off command `signoff`, which judges every level (`signoff help`), and OpenROAD-flow-scripts with OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog and KLayout. `make model` needs rumur (Debian package `rumur`).

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI entry: installs its Debian packages, then `make ci` |
| `make ci` | testbench and mutants through `signoff`, bank flow through placement, the own checks, early sign-off of both levels |
| `make sim TEST=workload` | one testbench run in Verilator |
| `make model` | the two Murphi models (outside CI) |
| `make -C flow bank-place`, `make -C flow bank-report` | bank synthesis to placement, and its placed timing |
| `make -C flow bank-views top-place top-report` | the bank's timing views and abstract, the top through placement, and its placed timing |
| `make -C flow bank-cts bank-route bank-final` | the bank's clock tree, route and final stage (GDS, netlist, SPEF) |
| `make -C flow bank-eco` | the scripted ECO stage on the routed bank (`flow/tex_bank/eco.tcl`): threshold swaps at three corners, which keep every wire; with `BANK_ECO_SIZE=1` also buffering and resizing with a route of the changed nets, and with `BANK_ECO_DRC_ROUNDS` above 0 the route's violating nets routed again (`flow/common/drc_reroute.tcl`; the router then routes the whole bank again, bank-eco-10); the supply via stack removed where the route left a marker between its M3 or M4 pad and a signal wire (`flow/common/supply_stack_trim.tcl`); then the final stage and GDS of the flow variant `eco`, which sign-off and the hand-off read |
| `make -C flow bank-cts-views`, `bank-final-views` | the bank's views with its own tree, from its tree database or from the routed bank, one corner a session |
| `make -C flow top-cts top-grt top-route top-final` | the top's clock tree (bank pins hung by the bank's insertion delay), global route, detailed route and final stage; the banks are routed over with their M5 obstruction held by the top (`flow/cribyn_tex/bank_route_abstract.tcl`) |
| `make -C flow top-eco` | the scripted ECO stage on the routed top (`flow/cribyn_tex/eco.tcl`): threshold swaps, which keep every wire (the default, `TOP_ECO_ROUNDS=0`); with rounds, a trim of hold buffers on setup misses, repairs at three corners, a route of the changes with the banks' routing cell, extraction, into the flow variant `eco`; with `TOP_ECO_RETAP_MARGIN`, the clock edits of `flow/cribyn_tex/clock_edits.tcl` in a first round of their own. Its detailed route proved a full route of the top (top-eco-01, top-eco-03) |
| `make -C flow top-skew-split` | a report that splits each failing setup path of the top's global route into clock skew and data path (`flow/common/report_skew_split.tcl`) |
| `make flat-timing clock-report utilization scan-flush-final cell-audit-final` | the own checks on the final databases; all but the scan flush run their bad input first (the scan flush meets its bad input in CI, `make scan-flush`) |
| `make supply-stack-trim` | the bank ECO stage's removal of a supply via stack at a router marker (`flow/common/supply_stack_trim.tcl`) on the placed bank's grid; fails first on markers it must leave and on a report it cannot read |
| `make clock-edits-check` | the clock edits' guards on the placed bank (`tests/cases/clock_edits_gating.tcl`): a register behind a clock gate hung on `tex_clk` and a held cell whose supply pins are on no net must each stop the run (FLW-0916, FLW-0919); a leaf within a gate's domain passes. In `make checks`, so in CI |
| `make late-select-equiv` | proves the return path with its `texel_ready` decisions split (`tex_late_select`) equivalent to the RTL before the split, and fails on a swapped select |
| `make floorplan-check` | pin sides and pin order, keep-outs, chains and routing layers of the placed bank against its settings and pin-order files; fails first on a database with two pins swapped |
| `make floorplan-check-top` | the same for the top on its newest database: its six pin-order files, each `lsu_out[i]` at the x of `lsu_in[i]`, 40 chains, signal pins to M7 and supply pins to M9; fails first on two swapped pass-through outputs |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode, per level, into `build/handoff` |
| `make signoff` | every level from its sources with both ECO stages (`bank-eco`, `top-eco`), `signoff run` on both levels, then the own checks; sign-off, the own checks on final databases and `make handoff` read each level's `eco` variant |
| `make feed-points` | regenerates the top's feed points (`signoff/cribyn_tex.feed.toml`) from its floorplan |

`build/` holds every generated file and is not committed.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; wrappers `tex_sram_256x128`, `tex_rf_128x64`, `tex_sram_64x256`, `tex_clock_gate`, `tex_late_select`, `tex_sync`, `tex_reset_sync` |
| `sim/` | own simulation models of the three macros, the clock gate and the AO21 of `tex_late_select` |
| `tb/` | the self-checking testbench and the reference model |
| `model/` | Murphi models of the miss, fill and replay messages and of the lookup pipeline |
| `flow/` | ORFS configurations, constraints by mode and the floorplan, pin, power-grid, scan and repair scripts, per level |
| `scripts/` | cell list and audit, four-state reset check, scan flush, floorplan check, layout picture, hold-buffer count |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
| `tests/cases/` | inputs the project wrote for its own checks |

## Closed and open

Closed: the function on the RTL (bench, coverage, mutants), and in the first pass's sign-off runs the equivalence and gate simulation of that pass's netlists, the cell list and SLVT share, the outlines, and the bank's DRC, metal trace and drop. In the second pass, on the bank built from an empty build folder (signoff-bank-08, as on bank-route-09 in signoff-bank-07, and again, but for one routing violation, in signoff-bank-10; on bank-route-13 after its ECO stage removed the via stack at that violation, signoff-bank-11 passed every check, routing included, and failed only on the pending row of the removed violation): setup and hold at every corner in both modes, the clock tree (port-register skew and clock slew at every corner), routing and the metal trace (0 shorts, 0 opens), DRC, the drop, and the bench, gate simulation, equivalence, coverage and mutants. A trial synthesis that stored inverted state failed sign-off's RTL comparison (synth-01) and was withdrawn; the second pass keeps the RTL's polarity. Open, each with its figure in `signoff/pending` and the run records:

- The register port against a tex_clk reset (function-03): the cfg_clk side learns of a reset through a synchronizer, so a `tex_rst_n` fall less than one cfg_clk cycle and four tex_clk cycles before `cfg_ack` would rise can still let it rise, while the tex_clk logic is in reset, for the access performed before the reset. The interface states this window. No synchronous design removes it, since the reset may begin at any moment; the RTL author's directed bench found such rises only for falls 2.4 to 6.2 ns before the rise, and `+test=regreset`, whose falls come 0 to 14 ns after the request, at least 10 ns before any acknowledge, never meets it. Also stated and not changed: a requester that drops `cfg_req` after `cfg_ack` has fallen for a reset but before it rises again cannot tell whether the repeated write was performed.
- The banks' input pins: 9 over the cells' 320 ps of slew at SS on the current flow's routed top (signoff-top-05; worst `u_bank0/fill_data[34]` 549.0 ps, then `_48565_/B` 449.3 ps), 5 at TT and 5 at FF, against 726 on the layout of signoff-top-03, which was made before the top's SDCs held them (signoff-top-04).
- The flat timing of both levels (-168.9 ps setup at SS behind `u_bank0/fill_data[34]`, -44.6 ps hold at FF) and the clock report's 91 ps over every sink fail on both levels (checks-03); the clock report's limit is the project's own, stricter than sign-off's port-register skew.
- The top's scan flush (checks-03): chain 6 shifts in 1,130 cycles for its 1,133 flops in the zero-delay simulation, at `u_front.u_skid.out_data[73]` to `out_data[54]`, `out_data[49]` to `out_data[70]` (each pair on one gated leaf, QN wired to SI) and `u_front.stage2_row[23]` to `stage2_row_offset[7]`; a probe outside the check, with 10 ps on the flop models' outputs, read all 40 chains at their traced lengths (chain 6 at 1,133); the check itself is unchanged and still fails.
- The top of the current flow, laid out on the routed bank of bank-route-13 (rebuild-03, top-route-07, top-eco-04, signoff-top-05): setup -41.6 ps at SS (23 endpoints, -0.36 ns in all, `u_bank2/res_data` into the output buffer's gate enables), hold -34.8 ps at FF (201 endpoints; -24.7 ps on 80 at TT, -11.3 ps on 24 at SS; `l2_fill_data` into `u_miss.u_fill.arrive_data`), port-register skew 53.2 ps at SS (107 of 2,791 over, worst `u_return.u_output.g_entry[0].beat[448]`), clock slew 101.3 ps at TT on 2 clock pins (worst `u_miss.u_queue.address[26][30]`), and slew on 9 pins. The ECO stage ran its threshold swaps only (`TOP_ECO_ROUNDS=0`).
- The top's grid: with an M6 pair centred on each bank and M6 doubled over the register files, sign-off reads 1.69% (11.8 mV, VSS) on the current flow's routed top (signoff-top-05) and 1.68% on the third pass's (signoff-top-03), against 3.20% and 3.36% on the grid before (signoff-top-02); it passes the 2% limit.
- The top's global route on the routed bank's views (signoff-bank-09's): -50.3 ps setup on 59 endpoints and -19.8 ps hold after the repairs, no overflow (top-grt-27). Left: 25 `l2_fill_data` and 16 `lsu_in` port paths (worst -38.1 ps), 15 output-buffer gate enables from `u_bank2/tap_valid` (worst -50.3 ps), and hold on `lsu_in` into `lsu_stage1`. With edge trees the front end's gate enables stood 214 to 244 ps early against `stage4_valid` (top-grt-24). A second closing setup round stops the global router (GRT-0229, an edge usage of 65535; top-grt-26). Earlier, on bank-route-09's views, -20.0 ps (top-grt-18).
- The top's port registers on the mended RTL (top-grt-28): 2,793, of which 501 were more than 45 ps after the registers' mean and 308 more than 25 ps before it at the trial's global route. The edge trees put the pass-through edges at the mean but left 157 late at the global route and -83.0 ps of setup after the tree on the front end's skid gate and `stage3` sums, which had met only with later capturing clocks (top-grt-30). `flow/cribyn_tex/port_pads.tcl` pads early port registers at the global route (`TOP_PORT_PAD_MARGIN`) and hangs late ones on higher tree nets (`TOP_PORT_TAP_MARGIN`); both are off by default. The repair after them stopped with EST-0104 (top-grt-30 to top-grt-32) because the estimator keeps the nets that an odb edit touched marked invalid until an estimate from placement clears them; the stage now makes one after the edits. On the top's own tree the moves and pads then went through the global route's repairs, to setup -3.2 ps and hold -7.1 ps, with 82 of 2,793 port registers more than 45.5 ps late (at most 63 ps) and none early, against 501 late without them (top-grt-34). Its incremental routes left congestion, which they write no report of. The moves now run in passes, so that registers that a long tap branch left late move again (34 late with placement parasitics after two passes); with three passes at the global route (top-grt-35, stopped in its repairs) 54 stayed late, but the latest at 88 ps, and the registers' mean rose by 11 ps as the taps loaded the tree's upper nets, so the spread is not settled. With the options on, the stage now ends with a fresh route of every net, since the incremental routes left congestion that a fresh route of the same netlist does not (a scratch route of top-grt-34's database: 0 overflow); no stage has run that yet. Earlier: the port budgets count from a reference register near the mean, with 5% derates on about 450 to 600 ps of tree that a port register does not share with it. The pass-through flops hang on tree leaves fed from 70 to 120 um away, which put the south edge 64 ps after the mean at SS and spread the top's port registers over 201.5 ps (top-grt-19, placement parasitics); the hold repair then puts two or three HB4xp67 on each input (about 118 ps each at SS, 40 at FF), and those paths miss setup. Edge trees of their own (`TOP_STRIP_TREES=1`) take the edges to 3 ps of spread and clear the class (top-grt-20); the registers at the other ports still spread 554.8 to 708.4 ps, so the port-register skew needs the same treatment beyond the two edges.
- The top's ECO stage swaps thresholds alone by default (`TOP_ECO_ROUNDS=0`), since a repair with a route of its changes took up the whole top again (top-eco-01); on top-route-06 it took setup at SS from -63.0 to -43.9 ps (top-eco-02), and no cell on the 14 paths left had a faster threshold to take.
- The top's scan enables: 3,149 hung on held nets of scan_en's tree, which the hold repair could not pad (top-cts-12's tree); the flow now splits them off first, and at top-grt-10's global route the hold repair no longer ends on them. Not yet routed or signed off.
- One of the bank's 30 mutants survives the bench: bit 17 of the lookup queue's second entry inverted, which changes only a live read that the top never takes, so no test at the top's ports can catch it (Specification, Verification plan). Only a bench of the bank alone could see it. The mended register port moved both levels' draws, and two new survivors came up. A PENDING sector stored as INVALID in one line (function-03) is now caught by a third lookup in the sector sweep (function-04). One set's pseudo-LRU bits written to another set (bank-function-03) fail `+test=misses` on hand-mutated copies since the victim order runs over every set (commit 173f2ae), and the bank's mutation check then read 29 of 30 and 20 of 20 (bank-function-04).
- The nine bench runs took 30.5 to 39.9 s together at commit 173f2ae on this machine, depending on its load, against the 40 s that sign-off asks for.
- The top's sign-off items above (signoff-top-02), its ECO stage on this route, the drop on the new grid (top-ir-02), hand-off views from a closing run, and a clean `make signoff` with release 1.0.
