# Cribyn-TEX

Cribyn-TEX is the texture L1 cache of one GPU streaming multiprocessor. It takes one pixel quad per cycle from the sampler, fetches the 16 bilinear taps of the quad's four lanes from four cache banks, and returns the live lanes' texels to the filter in quad order. Misses go to L2 over a credit-based link, and a quad that misses is replayed from a lane-mask FIFO once its fills have arrived. The block is built in ASAP7 at 1.1 GHz on the yield-approved cell list, as a two-level hierarchy: the bank partition `tex_bank`, hardened once and placed four times (`u_bank0` to `u_bank3`), and the top `cribyn_tex`, which holds the front end, the replay and return path, the miss and fill logic, the register port and a two-stage pass-through bus. Neither level is signed off yet (status below).

![cribyn_tex routed, run top-route-03](runs/top-route-03.png)

The picture is the routed top of run top-route-03: the four banks with the channels between them, the front end in the west strip, the miss and fill logic with the fill buffer at the north of the east strip, the return path and the two lane-mask register files below them. The resizer's hold buffers are orange; the detailed router's 663 remaining violations (black) all lie in the wedge of hold buffers at the north end of the east strip, between the north-east bank and the fill buffer. The placed top is in `runs/top-place-02.png`, the placed bank in `runs/bank-place-02.png`.

**Status: not signed off.** The first full pass routed both levels and judged them with whole `signoff run`s (signoff-bank-03, signoff-top-01), and both failed, mostly on their clock trees and the hold buffers that the trees called for. The second pass rebuilds both levels from synthesis with clock trees to the clock plan of the specification; no level of it has a whole sign-off run yet, so the figures of the targets table are the first pass's unless a row names a run of the second. Since bank-cts-09 and top-grt-09 both levels' trees are built of LVT buffers and clock gates: the bank's registers then read 325 to 454 ps at the global route, mean 371.7 ps (bank-route-07; about 110 ps less than the RVT tree of bank-route-06), and the top, on the bank's tree views, needs 21 hold buffers after its tree instead of 1,804 and reads -52.6 ps after the repair at its global route (TNS -2.65 ns, 264 failing endpoints; top-grt-07 with RVT trees: -86.8 ps, -8.6 ns, 516), its flops at 594 to 718 ps. The worst top path is `texel_ready` into the per-bank `rel_row` copies, which the placer put by the bank pins at the south end of the channel, about 250 um from the input's late select. The bank's detailed route keeps bank-route-06's slow pace (38 violations after 3 h 40 min at 10 threads, 34 after iteration 15; bank-route-07), so its final stage, ECO stage and sign-off run have still not been made in this pass. The top routed in 3 h 46 min at 5 threads to 11 router violations (top-route-04; 663 in the first pass), and sign-off's timing checks on it, with the bank's tree views and no ECO stage, read setup -109.1 ps at SS (1,021 endpoints; TT and FF pass), hold -10.4 ps in func, port-register skew 68.6 ps against 45.5 and 267 pins over the slew limit. Both levels were rebuilt from the committed files on new machines three times with the same placement figures (rebuild-01, rebuild-02, bank-cts-09/top-grt-09). Open items stand in `signoff/pending` and at the end of this page.

## Targets and results

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Throughput, all hits, no conflict | 1.0 cycle per quad | 1.000 | bench `+test=workload`, commit a6e9a4e, sign-off bench check |
| Throughput, one conflict per quad | 2.0 cycles per quad | 1.977 | same |
| Hit latency | at most 12 cycles | 10 | same |
| tex_clk setup, SS 0.63 V 100 C, OCV 5%, 27 ps uncertainty | slack >= 0 | bank: -38.3 ps func SS after two ECO rounds, 25 of 9,399 endpoints (TT +123.8, FF +205.7); top: -349.0 ps func SS routed before any ECO round, 2,991 of 20,258 endpoints, -384 ns in all (TT -51.1, FF +64.3); flat across the hierarchy: -366.1 ps at the slow corner | signoff-bank-03, signoff-top-01, `make flat-timing` |
| Hold, fast corner, 8 ps uncertainty | slack >= 0 | bank: -20.3 ps FF, -13.4 ps TT, -2.3 ps SS, 55 endpoints, on scan inputs; top: -211.2 ps FF, -214.0 ps TT, -206.2 ps SS, on scan inputs, before any ECO round; flat: -211.2 ps at the fast corner | signoff-bank-03, signoff-top-01, `make flat-timing` |
| Clock skew, port registers | within 45.5 ps (5% of the period) of their mean, every corner | bank: -20.6/+37.6 ps at SS on this pass's tree, placement parasitics; 98.9 ps routed in the first pass. Top: 219 ps routed in the first pass; this pass's tree spreads its flops from 689 to 973 ps at the global route | bank-route-03, signoff-bank-03, signoff-top-01, top-grt-04 |
| Cell list, every level | 0 instances off the list | bank: 0 of 30,367; top: 0 of 65,513 (final netlists) | `scripts/cell_audit.tcl` on the final netlists of signoff-bank-03 and signoff-top-01 |
| SLVT share | at most 25% | bank: 2.18%; top: 1.28% (final netlists) | `scripts/cell_audit.tcl` on the final netlists of signoff-bank-03 and signoff-top-01 |
| Bank size | estimate 22,000, limit 44,000 | 23,629 synthesized; 22,121 logic cells in the first pass's final netlist | synth-01, signoff-bank-03 |
| Top size | limit 34,000 (sign-off bar 51,000); the estimate of 17,000 is replaced by a per-unit count in the specification | 46,929 synthesized; 65,513 in the first pass's final netlist with 10,973 hold buffers | synth-01, top-route-03 |
| Partition outline | 1.5:1 at 54% | 90.72 x 136.08 um (core 88.56 x 133.92 um), 60.2% utilisation routed; 47.87% of the core beside the macros (`scripts/utilization.tcl`) | signoff-bank-03 |
| Top outline | near-square, aspect at most 1.15, channels at most 12 um | 272.16 x 304.56 um (1.12), core 267.84 x 300.24 um, channels 11.988 um; 31.05% of the core beside the macros routed (`scripts/utilization.tcl`) | top-place-02, top-route-03 |
| Static IR drop | 2.0% top, 1.0% bank | bank: 0.48% (3.37 mV) at 20.0 mW; top: 2.16% VDD, 2.39% VSS (over) on the first pass's grid, 1.36% and 1.41% with the new grid in a scratch analysis of the same routed top, not yet through the flow or sign-off | signoff-bank-03, signoff-top-01, top-ir-01 |
| Global route overflow | zero | bank: 0 (9 rounds); top: 0 after 18 rounds | bank-route-02, top-route-02 |
| DRC, LVS | clean | bank: DRC 0, LVS (metal traced; the kit has no LVS deck) 0 shorts and 0 opens, and one M2 spacing that the router left; top: the router left 663 violations, and the metal trace finds 46 shorts | signoff-bank-03, signoff-top-01, top-route-03 |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 control; the survivor (`retry` stuck at 0 in the replay engine's wake-up flag) changes only a beat's return cycle after a fill | sign-off function run function-02, RTL of commit ff580a2 |
| Coverage | 90% lines and branches | 99.77% lines (867 of 869), 99.67% branches (299 of 300) | sign-off coverage check, function-02, RTL of commit ff580a2; in CI |
| Scan | eight balanced chains per level | bank 8 x 561/562 flops; top 8 x 1,129/1,130 and the banks' 32 at its ports; all 40 flushed in simulation through the final netlists, banks linked from theirs (26,999 flops) | `make scan-flush-final` on the final netlists of this pass |

Own checks on the final databases of the first pass (bank after its second ECO round, top `base`), each of which first failed on its bad input in the same run: `make flat-timing` (both levels' final netlists and SPEFs in OpenSTA) fails, setup func -366.1 ps slow, +11.1 ps fast, -82.7 ps typical, hold -206.2 / -211.2 / -214.0 ps, shift setup positive; `make clock-report` fails, bank registers 260.0 to 516.8 ps at slow (spread 256.8 ps), top registers 454.6 to 941.3 ps with the banks' registers 657.7 to 1,070.4 ps (spread 615.9 ps); `make scan-flush-final` passes, 8 bank chains and all 40 top chains; `scripts/cell_audit.tcl` and `scripts/utilization.tcl` pass on both levels; `make handoff` wrote both levels' GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode. Not run this pass: `make signoff` from a clean checkout (its stages ran one by one in this and earlier sessions, and their times are in the run records), and the four-state check (`make xcheck`, run in CI on the RTL).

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
| `make -C flow bank-eco` | the scripted ECO stage on the routed bank (`flow/tex_bank/eco.tcl`): scan-output port buffers, then rounds of repair at three corners, incremental route and extraction, so that each round sees its own wires; then the final stage and GDS of the flow variant `eco`, which sign-off and the hand-off read |
| `make -C flow bank-cts-views`, `bank-final-views` | the bank's views with its own tree, from its tree database or from the routed bank, one corner a session |
| `make -C flow top-cts top-grt top-route top-final` | the top's clock tree (bank pins hung by the bank's insertion delay), global route, detailed route and final stage; the banks are routed over with their M5 obstruction held by the top (`flow/cribyn_tex/bank_route_abstract.tcl`) |
| `make -C flow top-skew-split` | a report that splits each failing setup path of the top's global route into clock skew and data path (`flow/common/report_skew_split.tcl`) |
| `make flat-timing clock-report utilization scan-flush-final cell-audit-final` | the own checks on the final databases; all but the scan flush run their bad input first (the scan flush meets its bad input in CI, `make scan-flush`) |
| `make late-select-equiv` | proves the return path with its `texel_ready` decisions split (`tex_late_select`) equivalent to the RTL before the split, and fails on a swapped select |
| `make floorplan-check` | pin sides and pin order, keep-outs, chains and routing layers of the placed bank against its settings and pin-order files; fails first on a database with two pins swapped |
| `make floorplan-check-top` | the same for the top on its newest database: its six pin-order files, each `lsu_out[i]` at the x of `lsu_in[i]`, 40 chains, signal pins to M7 and supply pins to M9; fails first on two swapped pass-through outputs |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode, per level, into `build/handoff` |
| `make signoff` | every level from its sources, `signoff run` on both levels, then the own checks |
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
| `scripts/` | cell list and audit, four-state reset check, scan flush, floorplan check, layout picture |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
| `tests/cases/` | inputs the project wrote for its own checks |

## Closed and open

Closed: the function on the RTL (bench, coverage, mutants), and in the first pass's sign-off runs the equivalence and gate simulation of that pass's netlists, the cell list and SLVT share, the outlines, and the bank's DRC, metal trace and drop. A trial synthesis that stored inverted state failed sign-off's RTL comparison (synth-01) and was withdrawn; the second pass keeps the RTL's polarity. Open, each with its figure in `signoff/pending` and the run records:

- The top's hold repair ends on scan enables (-81.2 ps after the tree in top-cts-11, -60.4 ps at the global route in top-grt-09). These are the flow's own constraint (scan_en is held constant in both sign-off modes). Not verified: the failing enables may hang on nets of scan_en's tree that also drive buffers, which the repair holds, so that no pad can go in front of them.
- The top's clock tree: with LVT trees its flops span 572 to 722 ps after the tree and 594 to 718 ps at the global route (top-cts-11, top-grt-09) against the plan's 91 ps; with RVT trees it was 686 to 891 ps (top-grt-07). The top's flops must be clocked as late as the banks' own registers, so the tree's derates fall on every port path: the pass-through's first stage still carries three HB4xp67 hold pads for the fast corner and misses setup by up to 33.7 ps (top-grt-09).
- The top's setup at the global route, -52.6 ps on 264 endpoints (top-grt-09): `texel_ready` into the per-bank `rel_row` copies at the south end of the channel (-52.6 ps), the front end's `stage2_active[0]` into `stage3_sum` (-42.4 ps, 12 to 29 ps of it skew), `lsu_in` (-33.7 ps), `l2_fill_data` (-24.5 ps). The top has no ECO stage of its own yet.
- The bank's detailed route takes 3 h 40 min at 10 threads to reach a few dozen violations (bank-route-06, bank-route-07), so its final stage, ECO stage, final views and whole sign-off run wait for it. The candidate cause is its routing stack of M2 to M5 only; M6 in the bank (the top then crosses the banks on M7) was not tried.
- The top's routed timing without an ECO stage (top-route-04: setup -109.1 ps at SS, 267 slew pins, 11 router violations), its DRC, metal trace and drop on this pass's grid (1.36% and 1.41% in a scratch analysis, top-ir-01). Sign-off's drop analysis of the top takes the banks at 0 W; with their own power the new grid would read 2.79% and 2.93% (top-ir-01), which no check judges.
- The top laid out on the routed bank's views (the Makefile does so by default; this pass's top runs used the bank's tree views), hand-off views from a closing run, and a clean `make signoff` with release 1.0. The floorplan check now runs on the top too (`make floorplan-check-top`, in `make signoff`) and passes on top-place-08's tree database.
