# Cribyn-TEX

Cribyn-TEX is the texture L1 cache of one GPU streaming multiprocessor. It takes one pixel quad per cycle from the sampler, fetches the 16 bilinear taps of the quad's four lanes from four cache banks, and returns the live lanes' texels to the filter in quad order. Misses go to L2 over a credit-based link, and a quad that misses is replayed from a lane-mask FIFO once its fills have arrived. The block is built in ASAP7 at 1.1 GHz on the yield-approved cell list, as a two-level hierarchy: the bank partition `tex_bank`, hardened once and placed four times (`u_bank0` to `u_bank3`), and the top `cribyn_tex`, which holds the front end, the replay and return path, the miss and fill logic, the register port and a two-stage pass-through bus.

![cribyn_tex placed, run top-place-02](runs/top-place-02.png)

The picture is the placed top of run top-place-02: the four banks with the channels between them, the front end in the west strip, the miss and fill logic with the fill buffer at the north of the east strip, the return path and the two lane-mask register files below them. The placed bank is in `runs/bank-place-02.png`.

**Status: not signed off.** The RTL, testbench and protocol models are in place, and the first full pass through both levels is under way but not finished. The bank is routed, has had an ECO round, and has had its second whole sign-off run (signoff-bank-02): it fails on setup (-13.9 ps at SS, 17 endpoints), hold (-25.4 ps at FF, on scan inputs), register clock slew (130 ps on 67 pins) and port-register skew (80 ps), and on one M2 short that the router left, while DRC, drop (0.48%), equivalence, gate simulation, structure and electrical pass. A second ECO round for the short, hold and slew was running at the end of the session (bank-eco-02). The top's global route now converges with no overflow (top-route-02: the global router had been losing half of M6 over the banks to the bank abstract's M5 obstruction); its detailed route was still running, so the top has no routed database and no sign-off run. RTL freeze is not declared. Open items stand in `signoff/pending` and below.

![cribyn_tex global route congestion at round 5, run top-route-02](runs/top-route-02-congestion.png)

The picture is the top during its global route (round 5 of top-route-02, 4,078 overflow, banks and macros blue, cells coloured by unit, overflowing global-route cells red): with the banks' M5 obstruction held by the top, what is left lies on the column of the two lane-mask register files in the east strip, and the route ended with no overflow after 18 rounds. Round 25 of top-route-01, before the fix, is in `runs/top-route-01-congestion.png`.

## Targets and results

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Throughput, all hits, no conflict | 1.0 cycle per quad | 1.000 | bench `+test=workload`, commit a6e9a4e, sign-off bench check |
| Throughput, one conflict per quad | 2.0 cycles per quad | 1.977 | same |
| Hit latency | at most 12 cycles | 10 | same |
| tex_clk setup, SS 0.63 V 100 C, OCV 5%, 27 ps uncertainty | slack >= 0 | bank: -13.9 ps routed after one ECO round, 17 endpoints (sign-off; -27.7 ps before it); top: -126.8 ps after the tree, -309.0 ps at global route without repair | signoff-bank-02, signoff-bank-01, top-cts-03, top-route-02 |
| Hold, fast corner, 8 ps uncertainty | slack >= 0 | bank: -25.4 ps FF, -14.0 ps TT, -2.9 ps SS routed after one ECO round, all on scan inputs (sign-off); top: -15.5 ps after the tree (7,552 hold buffers), -195.9 ps at global route without repair | signoff-bank-02, top-cts-03, top-route-02 |
| Cell list, every level | 0 instances off the list | bank: 0 of 30,205 (final netlist after the ECO round); top: not run after placement | bank-eco-01 (`scripts/cell_audit.tcl`) |
| SLVT share | at most 25% | bank: 2.08% (final netlist after the ECO round); top: 0.06% placed | bank-eco-01, top-place-02 |
| Bank size | estimate 22,000, limit 44,000 | 23,585 synthesized, 29,580 cells after repair at global route | bank-place-02, bank-route-02 |
| Top size | estimate 17,000, limit 34,000 | 46,936 synthesized, 65,513 cells after the tree (over the limit, open) | top-place-02, top-route-01 |
| Partition outline | 1.5:1 at 54% | 90.72 x 136.08 um, 55% placed, 60% at global route | bank-cts-04, bank-route-02 |
| Top outline | near-square, aspect at most 1.15, channels at most 12 um | 272.16 x 304.56 um (1.12), channels 11.988 um; 74% of the free core placed | top-place-02, top-cts-02 |
| Static IR drop | 2.0% top, 1.0% bank | bank: 0.48% (3.37 mV) at 20.0 mW; top: not measured | signoff-bank-02 |
| Global route overflow | zero | bank: 0 (9 rounds); top: 0 after 18 rounds | bank-route-02, top-route-02 |
| DRC, LVS | clean | bank: DRC 0 (36 windows drawn); the router left 2 violations after the ECO round, and LVS (metal traced; the kit has no LVS deck) fails on the one short among them; top: detailed route not finished | signoff-bank-02, top-route-02 |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 control; the survivor changes only a beat's return cycle after a fill | sign-off function run, commit 0814cf5 |
| Coverage | 90% lines and branches | 99.8% lines, 99.7% branches | sign-off coverage check, commit 3508819; in CI |
| Scan | eight balanced chains per level | bank 8 x 561/562 flops, flushed in simulation (placed); top 8 x 1,129/1,130 and the banks' 32 at its ports, all 40 flushed in simulation with the banks linked (placed netlists, 26,999 flops) | bank-place-03 (`make scan-flush`), top-place netlist of this session |

Not yet run, because the top has no final database: `signoff run` on the top, flat timing, the top's clock report on routed parasitics, the top's cell audit and final scan shift, the hand-off views and `make signoff` from a clean checkout. On the bank's database after its first ECO round the utilization report (47.65% of the core beside the macros), the cell audit and the scan shift of the final netlist pass, and the clock report fails its 45 ps bound (registers 260 to 493 ps at the slow corner); the top's utilization report on its global-route database passes (31.05% of the core beside the macros) (bank-eco-01, top-route-02). Each of the own checks has failed on its bad input in an earlier run (see the specification's list of checks).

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
| `make -C flow bank-eco` | the scripted ECO round on the routed bank (`flow/tex_bank/eco.tcl`: clock buffers on slow clock nets, scan-output port buffers, repair at three corners, incremental route), then its final stage and GDS, as the flow variant `eco`, which sign-off and the hand-off read |
| `make -C flow bank-cts-views`, `bank-final-views` | the bank's views with its own tree, from its tree database or from the routed bank, one corner a session |
| `make -C flow top-cts top-grt top-route top-final` | the top's clock tree (bank pins hung by the bank's insertion delay), global route, detailed route and final stage; the banks are routed over with their M5 obstruction held by the top (`flow/cribyn_tex/bank_route_abstract.tcl`) |
| `make flat-timing clock-report utilization scan-flush-final` | the own checks on the final databases; the first three run their bad input first |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode, per level, into `build/handoff` |
| `make signoff` | every level from its sources, `signoff run` on both levels, then the own checks |
| `make feed-points` | regenerates the top's feed points (`signoff/cribyn_tex.feed.toml`) from its floorplan |

`build/` holds every generated file and is not committed.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; wrappers `tex_sram_256x128`, `tex_rf_128x64`, `tex_sram_64x256`, `tex_clock_gate`, `tex_sync`, `tex_reset_sync` |
| `sim/` | own simulation models of the three macros and the clock gate |
| `tb/` | the self-checking testbench and the reference model |
| `model/` | Murphi models of the miss, fill and replay messages and of the lookup pipeline |
| `flow/` | ORFS configurations, constraints by mode and the floorplan, pin, power-grid, scan and repair scripts, per level |
| `scripts/` | cell list and audit, four-state reset check, scan flush, floorplan check, layout picture |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
| `tests/cases/` | inputs the project wrote for its own checks |
