Cribyn-TEX integration
======================

Cribyn-TEX is delivered as the hardened block ``cribyn_tex``, which contains four placed instances (``u_bank0`` to ``u_bank3``) of the hardened partition ``tex_bank``. The die is 272.16 x 304.56 um with a core of 267.84 x 300.24 um, and each bank is 90.72 x 136.08 um (signoff-top-01, signoff-bank-03). The quad port is on the west edge and the texel port on the east edge. The clocks, resets, scan, L2 link and register port are on the north edge, and the pass-through bus enters at the south edge and leaves at the north edge. The ports and their rules are specified in *Cribyn-TEX interface*, and the RTL is frozen (*Cribyn-TEX specification*, section RTL freeze).

The bank ``tex_bank`` is signed off: SIGNOFF PASS in signoff-bank-12 and, rebuilt from an empty build folder, in signoff-bank-13. The top is not: its current layout (top-route-07 after its ECO stage top-eco-04) reads SIGNOFF OPEN in signoff-top-06, on setup (-41.6 ps at SS), hold (-34.8 ps at FF), port-register skew (53.2 ps at SS against 45.5 ps) with clock slew on 2 pins, and slew on 9 pins, each in the sign-off pending list. The sections below give the databases of the first full pass (signoff-bank-03, signoff-top-01) unless a row names a later run, and every figure names the run that made it. The release has not been made, so the figures of the release run will replace them.

Pin order
---------

The pins of both levels are placed from pin-order files, which are deliverables and fixed at RTL freeze. The flow reads them at floorplan through ``flow/cribyn_tex/pins.tcl`` and ``flow/tex_bank/pins.tcl``. Each line of a file is a port, whose bits are placed most significant first, or a range ``name[first:last]`` placed in the written order. Files for the west and east edges run from north to south, and files for the north and south edges run from west to east. The pins of a file are spread evenly between its two end positions, each on the nearest track of its layer, so neighbouring pins differ in spacing by up to one track (M4 and M5 tracks at 0.048 um, M7 tracks at 0.064 um). A line that begins with ``#`` is a comment, and the first line of each file names it as a pin order.

The positions below are those of the databases that signoff-top-01 and signoff-bank-03 judged.

.. list-table:: ``cribyn_tex`` pins
   :header-rows: 1
   :widths: 22 10 8 8 30 22

   * - File
     - Edge
     - Layer
     - Pins
     - Span, first to last entry
     - Mean pitch
   * - ``pins_west.txt``
     - west
     - M4
     - 146
     - y 282.396 um (``quad_valid``) to 22.140 um (``quad_data[0]``)
     - 1.795 um
   * - ``pins_east.txt``
     - east
     - M4
     - 522
     - y 251.436 um (``texel_valid``) to 4.140 um (``texel_data[0]``)
     - 0.475 um
   * - ``pins_north_control.txt``
     - north, west half
     - M5
     - 83
     - x 12.156 um (``scan_in[39]``) to 134.076 um (``tex_clk``)
     - 1.487 um
   * - ``pins_north_link.txt``
     - north, east half
     - M5
     - 382
     - x 138.060 um (``cfg_rst_n``) to 269.004 um (``l2_fill_data[0]``)
     - 0.344 um
   * - ``pins_south.txt``
     - south
     - M7
     - 544
     - x 26.192 um (``lsu_in[0]``) to 217.616 um (``lsu_in[543]``)
     - 0.353 um
   * - ``pins_north_pass.txt``
     - north
     - M7
     - 544
     - x 26.192 um (``lsu_out[0]``) to 217.616 um (``lsu_out[543]``)
     - 0.353 um

The pin script of the top places the i-th pin of ``pins_north_pass.txt`` on the north edge at the x of the i-th pin of ``pins_south.txt``, so that each bit of the pass-through bus runs straight north; the two files must list the same number of pins (the script stops with FLW-0935 otherwise). The texel pins keep south of the fill buffer, and the quad pins keep 20 um from the core's north and south edges.

The floorplan check (``scripts/floorplan_check.tcl``) holds the placed pins to these files: ``make floorplan-check`` on the placed bank (in CI) and ``make floorplan-check-top`` on the top's newest database (in ``make signoff`` on the final one). Each first runs on a database with two neighbouring pins swapped (``lkp_set[4]`` and ``lkp_set[3]`` of the bank, ``lsu_out[7]`` and ``lsu_out[8]`` of the top) and must fail there. On the top it also checks that each ``lsu_out[i]`` stands at the x of ``lsu_in[i]``, that no port is outside the files, the 40 chains, and signal pins up to M7 and supply pins up to M9; the top has no starting-utilization target, so that figure is printed only. On this session's top placement (top-place-08, ``4_cts.odb``) the check passes and fails on its bad input as it should.

.. list-table:: ``tex_bank`` pins
   :header-rows: 1
   :widths: 22 10 8 8 30 22

   * - File
     - Edge
     - Layer
     - Pins
     - Span, first to last entry
     - Mean pitch
   * - ``pins_west.txt``
     - west
     - M4
     - 123
     - y 135.084 um (``scan_in[7]``) to 1.020 um (``lkp_taps[0]``)
     - 1.099 um
   * - ``pins_east.txt``
     - east
     - M4
     - 907
     - y 135.084 um (``fill_valid``) to 1.020 um (``fill_data[0]``)
     - 0.148 um

The bank pins stand 1 um from each die corner, and the bank clock pin ``tex_clk`` is on the west edge.

Clocks
------

The block has two clocks, asynchronous to each other. Both enter on the north edge on M5.

.. list-table::
   :header-rows: 1
   :widths: 14 24 12 12 38

   * - Clock
     - Pin
     - ``func``
     - ``shift``
     - Drives
   * - ``tex_clk``
     - north, x 134.076 um
     - 909 ps
     - 10 ns
     - every register but the cfg_clk side of the register port, the clock gates, the three top macros and the four bank clock pins
   * - ``cfg_clk``
     - north, x 138.444 um
     - 4.0 ns
     - 10 ns
     - the request, handshake state, acknowledge and read-data registers of the register port, its acknowledge and settled synchronizers, and the cfg_clk reset synchronizer

The external delay of every port counts from the mean clock arrival at the registers of the block, not from the clock pin (see Port budgets). The chip clock tree must therefore bring each clock to its pin early by the insertion delay of the block, which the hand-off Liberty carries at the clock pins. The insertion delay of the routed top, as the mean arrival at its own registers, is:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Mean register clock arrival
     - SS
     - TT
     - FF
     - Run
   * - ``tex_clk``
     - 653 ps
     - 496 ps
     - 411 ps
     - signoff-top-01
   * - ``cfg_clk``
     - 86 ps
     - 60 ps
     - 46 ps
     - signoff-top-01

These figures include the delay of the ``BUFx4_ASAP7_75t_R`` that the constraints place at the pin (71.3 ps at SS in top-cts-03). The tree of the first full pass is far from balanced. At SS its skew is 378 ps (signoff-top-01), and the clock report finds the top's registers clocked 454.6 to 941.3 ps after the pin and the banks' registers 657.7 to 1,070.4 ps after it, with the bank's own tree 260.0 to 516.8 ps from the bank pin (``make clock-report`` on the databases of signoff-top-01 and signoff-bank-03). These are the figures of the first full pass, which the release run will replace.

.. list-table:: Timing assumptions
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - setup uncertainty
     - 27 ps on both clocks, in both modes
   * - hold uncertainty
     - 8 ps on both clocks, in both modes
   * - on-chip variation
     - derate 0.95 early and 1.05 late on cells and nets
   * - macros with a typical-only view
     - derate 0.90 early and 1.10 late
   * - corners
     - SS (0.63 V, 100 C), TT and FF, each mode timed at all three, with the single set of RC values of the kit
   * - clock bars
     - registers on port paths within 5% of the period of the mean arrival at every corner (45.5 ps for ``tex_clk``, 200 ps for ``cfg_clk``), register clock slew at most 60 ps at TT

No phase relation between ``tex_clk`` and ``cfg_clk`` is assumed. The register handshake crosses in each direction through a two-flop synchronizer, the words beside it are held stable until the synchronized handshake takes them, and the constraints bound every crossing to one ``tex_clk`` period (909 ps) without a hold check (*Cribyn-TEX specification*, section Clocks and modes).

Resets
------

Each reset pin is active low, asynchronous to the block and synchronized by three flops in its own clock domain. The flops of the block have synchronous resets, so each clock must run while its reset pin is low. The pins may be asserted and released at any time and in any order, and either may be used alone (the four-state check runs both orders, checks-01).

.. list-table::
   :header-rows: 1
   :widths: 14 14 44 28

   * - Reset
     - Low for at least
     - Alone, it
     - First cycle after it
   * - ``tex_rst_n``
     - 4 ``tex_clk`` cycles
     - closes the tex_clk ports after the second edge that samples it low (``quad_ready``, ``texel_valid`` and ``l2_req_valid`` low, fills and credits ignored) and clears the logic at the fourth. It discards every accepted quad without a beat, returns the descriptors to 0, empties the cache and returns the L2 credits to ``L2_CREDITS``. The banks clear two cycles after the top's logic. The pass-through bus is not affected, and a register access that the reset meets is performed again (see below).
     - The ports open after the same edge at which the logic leaves reset, so a quad transfer in that cycle is accepted. The banks leave reset two cycles later, before the first accepted quad reaches them six cycles later.
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - holds ``cfg_ack`` low and clears the request, acknowledge and read-data registers. A register operation that has started completes in the tex_clk domain without an acknowledge. Quad, texel, L2 and pass-through traffic is not affected.
     - A new request is taken once the old operation has finished and the request has been seen low.

The L2 side of the link must be reset together with ``tex_rst_n``, because the block forgets its outstanding requests and must not receive their fills afterwards. A register access that a ``tex_rst_n`` pulse meets before its acknowledge is performed again after the reset and acknowledged only then, unless the pin falls less than one ``cfg_clk`` cycle and four ``tex_clk`` cycles before the acknowledge. A ``tex_rst_n`` pulse while ``cfg_ack`` is high can lower ``cfg_ack`` before ``cfg_req`` falls. The request is then performed and acknowledged again. A register requester that is reset alone while a request is open must drop ``cfg_req`` and wait for ``cfg_ack`` to fall before it starts the next request. *Cribyn-TEX interface*, sections Resets and Requests that meet, gives the outcome at the ports for each case.

Port budgets
------------

The external delay of a port is the share of its clock period that the block leaves to the chip, counted from the mean arrival of that clock at the registers of the block. The minimum delay of every input and output is 0. Inputs are timed as driven by a ``BUFx4_ASAP7_75t_R`` and outputs as driving 5 fF. Sign-off requires a buffer inside the block at each port that switches. The bank meets this (signoff-bank-03), and the routed top lacks the buffer on four scan outputs (signoff-top-01).

.. list-table::
   :header-rows: 1
   :widths: 20 34 12 17 17

   * - Interface
     - Ports
     - Clock
     - ``func``
     - ``shift``
   * - quad request
     - ``quad_valid``, ``quad_ready``, ``quad_data``
     - tex_clk
     - 360 ps
     - 4.0 ns
   * - texel return
     - ``texel_valid``, ``texel_ready``, ``texel_data``
     - tex_clk
     - 360 ps
     - 4.0 ns
   * - L2 link
     - ``l2_req_*``, ``l2_fill_*``
     - tex_clk
     - 500 ps
     - 4.0 ns
   * - pass-through bus
     - ``lsu_in``, ``lsu_out``
     - tex_clk
     - 455 ps
     - 4.0 ns
   * - register port
     - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``
     - cfg_clk
     - 2.0 ns
     - 4.0 ns
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - tex_clk
     - 100 ps, idle (``scan_en`` held low)
     - 4.0 ns
   * - resets
     - ``tex_rst_n``, ``cfg_rst_n``
     - own clock
     - 0, bounded to one period of its clock, no hold check
     - 4.0 ns, bounded to 10 ns

The routed top misses its output budget at SS by up to 90.9 ps on 66 of its 1,180 output endpoints (signoff-top-01). Inside the block, ``tex_bank`` gives the top 30% of the period (273 ps) on ``lkp_set`` and ``lkp_valid``, 40% (364 ps) on its other inputs and 50% (455 ps) on its outputs.

Pass-through bus
----------------

The 544-bit bus of the load-store unit crosses the block in two flop stages, the first in the south strip and the second in the north strip, with one repeater in the horizontal channel between the bank rows. ``lsu_out[i]`` follows ``lsu_in[i]`` exactly two ``tex_clk`` cycles later. The bus has no valid, enable or reset, and it keeps passing data while the block is in reset. Its two stages are scan flops like all others, so while ``scan_en`` is high ``lsu_out`` carries chain data and does not follow ``lsu_in``.

``lsu_in[i]`` stands on the south edge and ``lsu_out[i]`` on the north edge at the same x, both on M7, in the load-store unit's bit order with bit 0 westmost. The bits span x = 26.192 um to 217.616 um over the bank array at a mean pitch of 0.353 um (see Pin order), so the chip routes the bus straight through. Inside, each bit runs north over the banks on M7 (*Cribyn-TEX specification*, section Pass-through bus). Both ends have 455 ps of external delay against ``tex_clk``.

Power
-----

The block has one supply net (``VDD``) and one ground net (``VSS``), with its power pins on the M9 straps of the top grid. The grid below is the one built in the databases of signoff-top-01 and signoff-bank-03.

.. list-table::
   :header-rows: 1
   :widths: 14 18 24 44

   * - Level
     - Layer
     - Width and pitch
     - Use
   * - ``cribyn_tex``
     - M1, M2
     - 0.018 um on each row
     - rails
   * -
     - M5
     - 0.12 um at 2.16 um
     - straps
   * -
     - M6
     - 0.288 um at 8.64 um
     - straps, kept sparse for the signals that cross the banks on M6
   * -
     - M7
     - 0.544 um at 10.8 um
     - straps
   * -
     - M8, M9
     - 1.6 um at 10.8 um
     - mesh, power only, with the M9 straps as power pins
   * - ``tex_bank``
     - M1, M2
     - 0.018 um on each row
     - rails
   * -
     - M5
     - 0.12 um at 5.4 um
     - straps and power pins, reached by the top through M6 vias

The chip grid connects to the M9 straps. The static drop limit of 3% per rail belongs to the block and is shared as 2.0% in the top level and 1.0% in each bank (14 mV and 7 mV of the 0.7 V typical supply). The top's analysis feeds its M9 straps at 90 points per net on a 30 um grid, each on the nearest strap (``make feed-points``, from the top's floorplan, as read by signoff-top-01), which stand for the chip grid. The drop in the chip grid above those points is outside the block's 3%. The analysis takes the workload's activity at TT, each bank at the power of its own run, each 256x128 or 64x256 macro at 3 mW and each 128x64 macro at 1.5 mW.

.. list-table::
   :header-rows: 1
   :widths: 16 28 34 22

   * - Level
     - Power on the workload (TT)
     - Static drop (limit)
     - Run
   * - ``tex_bank``
     - 20.04 mW
     - VDD 0.48% (3.37 mV), VSS 0.33% (2.31 mV), against 1.0%
     - signoff-bank-03
   * - ``cribyn_tex``
     - 52.60 mW
     - VDD 2.16% (15.1 mV, at the dispatch register file), VSS 2.39% (16.7 mV, at a hold buffer in the north-east corner), against 2.0%
     - signoff-top-01

The workload is the sustained testbench run ``+test=workload`` on the final netlist.

Scan
----

Every flop is a scan flop, and the block has 40 chains from ``scan_in[n]`` to ``scan_out[n]``. ``scan_en`` drives the scan enable of every flop and the test enable of every clock gate, so gated flops shift. It must be held low in functional operation, which is how ``func`` is timed.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Chains
     - Contents and length
     - Run
   * - 0 to 7
     - the top's own 9,035 flops, 1,129 or 1,130 each (1,129, 1,130, 1,129, 1,130, 1,129, 1,129, 1,130, 1,129)
     - checks-01, signoff-top-01
   * - 8b to 8b + 7
     - the eight chains of bank b (b = 0 to 3), unchanged through the top, 561 or 562 flops each (562, 562, 562, 561, 561, 561, 561, 561), 4,491 flops a bank
     - signoff-bank-01, signoff-bank-03

The 40 chains hold 26,999 flops (checks-01), and the longest needs 1,130 shift cycles. One chain of the top passes from ``tex_clk`` to ``cfg_clk`` flops through the lockup latch ``scan_lockup`` (``DLLx1_ASAP7_75t_R``), which is open while ``tex_clk`` is low, and ends on the cfg_clk flops at ``scan_out[3]`` (signoff-top-01). No chain ends on the first stage of a synchronizer.

Shift runs at 100 MHz, with both clocks at 10 ns and 4.0 ns of external delay on every port. Both clock pins must be driven from the same tester clock, as the scan flush of the project does. At SS the shift setup slack is +4,701 ps at the top (signoff-top-01) and +4,678 ps in the bank (signoff-bank-03). Shift hold fails as func hold does (see Open items). A shift through all 40 chains of the final netlists, with the banks linked from their own netlist, passes in simulation (``make scan-flush-final`` on the databases of signoff-top-01 and signoff-bank-03).

Macros and timing views
-----------------------

The kit's memory macros have a typical-only timing view and no layout. The kit ships no usable simulation model for the register file or the 64x256 RAM, so the project simulates all three macros with its own models (``sim/``). Every timing figure through a memory macro is an estimate. The slow and fast corners take the typical view with the 10% derate of the constraints (for the data macros, 218 ps clock to output and 50 ps setup become 240 ps and 55 ps at SS).

.. list-table::
   :header-rows: 1
   :widths: 22 20 10 18 30

   * - Macro
     - Place
     - Count
     - Size
     - Timing view
   * - ``fakeram_256x128`` (1RW)
     - two in each bank (``u_mem_low``, ``u_mem_high``)
     - 8
     - 16.72 x 84.0 um
     - kit, typical only (estimate)
   * - ``fakeregfile_128x64`` (1R1W)
     - top, east strip (lane-mask FIFO)
     - 2
     - 8.36 x 33.6 um
     - kit, typical only (estimate)
   * - ``fakeram7_64x256`` (1RW)
     - top, north end of the east strip (fill buffer)
     - 1
     - 33.25 x 46.8 um
     - kit, typical only (estimate)
   * - ``tex_bank``
     - top, 2x2 array, R0 (``u_bank0`` to ``u_bank3``)
     - 4
     - 90.72 x 136.08 um
     - own Liberty at SS, TT and FF from the routed bank with its clock tree (``make -C flow bank-final-views``), estimates on paths through the data macros

The sign-off run of the top in the first full pass read the bank views written from the database of bank-eco-03 (signoff-top-01).

Physical verification
---------------------

The kit has no sign-off decks. The sign-off command runs the flow's KLayout DRC deck, held to the database first, and a metal trace in place of LVS.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - Check
     - Checks
     - Does not check
     - Result
   * - DRC
     - the 258 rules of the deck, except those that stock blocks break too, on 36 windows of 10 um or a fifth of the die, whichever is more
     - the rules that stock blocks break too (counted, not judged), the windows not drawn, the inside of the memory macros
     - 0 markers in the bank on 36 of 140 windows (signoff-bank-03). 85 markers in 8 rules in the top on 174 of 868 windows, all in the hold-buffer wedge at x 228 to 233 um, y 293 to 300 um (signoff-top-01).
   * - metal trace (LVS)
     - the layout of each cell against its library, the metal and vias from every pin, supplies included, for opens, shorts and ports, and each n-well for a tap
     - devices, since none is extracted, the inside of the memory macros, which are black boxes with their pins compared, and at the top the inside of the banks, which the run of the bank traces
     - 0 shorts and 0 opens of 30,993 nets in the bank (signoff-bank-03). 46 shorts (VDD to VSS among them) and 0 opens of 69,038 nets in the top (signoff-top-01).
   * - routing
     - the router's own checker with the technology LEF's rules, and every net routed
     - spacing between supply wires, which is left to DRC
     - one M2 spacing violation in the bank (signoff-bank-03), 663 violations in the top (top-route-03)

Hand-off views
--------------

The views are generated from the final databases and are not committed. ``make handoff`` writes them for each level into ``build/handoff/tex_bank/`` and ``build/handoff/cribyn_tex/``, from the bank's ``eco`` variant and the top's ``base`` variant. It needs the final databases and the routed bank's views, which ``make signoff`` builds (``make -C flow bank-eco bank-final-views top-final``). ``make handoff-tex_bank`` and ``make handoff-cribyn_tex`` write one level each.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - View
     - File
     - Content
   * - GDS
     - ``LEVEL.gds``
     - the merged layout of the final stage, with the bank layout merged into the top. The memory macros stay empty cells, because the kit has no layout for them.
   * - LEF
     - ``LEVEL.lef``
     - abstract with the pins as placed and the layers that the level uses obstructed over its whole area
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model from the routed database and its parasitics with the clock propagated, one corner a session, from ``func`` without port drivers and with no clock source latency, so the clock tree is in the arcs
   * - netlist
     - ``LEVEL.v``, ``LEVEL_pg.v``
     - the final netlist with scan and clock-tree cells, without and with supply pins
   * - SPEF
     - ``LEVEL.spef``
     - the parasitics of the final database, one file for every corner, since the kit has one set of RC values
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints that sign-off reads, written out by the timer with propagated clocks

``make handoff`` wrote all of these from the databases of signoff-bank-03 and signoff-top-01. The views of the release, and the run and commit they come from, follow from the closing ``make signoff``, which has not been made. The pin-order files, the cell-list script (``scripts/cell_list.tcl``) and its per-level audit (``scripts/cell_audit.tcl``) are handed over with the views. On the final netlists of the first full pass the audit finds no instance off the approved list, with an SLVT share of 2.18% in the bank (30,367 cells) and 1.28% in the top (65,513 cells) (signoff-bank-03, signoff-top-01).

Open items
----------

Each item below stands in the sign-off pending list or comes from the project's own checks.

.. list-table::
   :header-rows: 1
   :widths: 18 60 22

   * - Item
     - Figure
     - Run
   * - bank slack
     - Setup in ``func`` is -38.3 ps at SS (25 of 9,399 endpoints, -0.278 ns in all), +123.8 ps at TT and +205.7 ps at FF. Hold is -2.3 ps at SS, -13.4 ps at TT and -20.3 ps at FF (55 endpoints, scan inputs), and shift is alike.
     - signoff-bank-03
   * - bank clocks
     - port-register skew 98.9 ps at SS against 45.5 ps (70 of 1,517 port registers), register clock slew 73.7 ps at TT against 60 ps (28 of 4,491 pins), clock skew 201 ps
     - signoff-bank-03
   * - bank routing
     - one M2 spacing violation between ``g_set[5].g_way[3].u_line.allocate`` and the low data macro at (28.61, 59.44) um
     - signoff-bank-03, bank-eco-03
   * - top slack
     - Before any ECO round, setup in ``func`` is -349.0 ps at SS (2,991 of 20,258 endpoints, -384 ns in all), -51.1 ps at TT and +64.3 ps at FF, with output setup at -90.9 ps at SS. Hold is -206.2 ps at SS, -214.0 ps at TT and -211.2 ps at FF, on scan inputs, and shift is alike.
     - signoff-top-01
   * - top clocks
     - port-register skew 219.0 ps at SS against 45.5 ps (596 of 2,824 port registers), register clock slew 73.8 ps at TT against 60 ps (26 of 9,036 pins), clock skew 378 ps
     - signoff-top-01
   * - top electrical
     - 492 pins over the 320 ps slew limit at SS (worst 947.7 ps), 2 pins over 46.08 fF (worst 55.99 fF), and ``scan_out[0]``, ``scan_out[3]``, ``scan_out[6]`` and ``scan_out[7]`` without a port buffer
     - signoff-top-01
   * - top routing, DRC and metal trace
     - 663 router violations, 85 DRC markers and 46 shorts, all in a 9 x 10 um window at the north end of the east strip packed to 96% with hold buffers
     - top-route-03, signoff-top-01
   * - top static drop
     - VDD 2.16%, VSS 2.39%, against 2.0%
     - signoff-top-01
   * - top macros
     - the top was laid out with the bank's abstract from after its tree, and sign-off reads the routed bank's (11 differences, all obstructions on layers that the router does not use, the pins agree)
     - signoff-top-01
   * - levels
     - no whole run of the bank passes, so the top's levels check cannot pass
     - signoff-top-01
   * - flat timing
     - Across the whole hierarchy in OpenSTA, setup in ``func`` is -366.1 ps slow, -82.7 ps typical and +11.1 ps fast, and hold is -206.2 ps slow, -214.0 ps typical and -211.2 ps fast.
     - ``make flat-timing`` on the databases of signoff-top-01 and signoff-bank-03
   * - clock spread
     - 615.9 ps at slow across the registers of the top and the banks, against 45 ps
     - ``make clock-report`` on the same databases
   * - top size
     - 44,166 logic cells in the final netlist against 34,000 planned, within the 51,000 of the size check
     - signoff-top-01
   * - current flow
     - The current flow builds both levels' clock trees of LVT cells. Its bank reads SIGNOFF PASS (signoff-bank-12, and signoff-bank-13 from an empty build folder): setup +2.3 ps at SS, hold +7.6 ps at FF, port-register skew 36.3 ps at SS, clock slew 48.9 ps, drop 0.51% at 22.89 mW, 0 router violations. Its top, routed on that bank's final views with 0 router violations (top-route-07), passes equivalence, gate simulation, the grid, power (153.2 mW on the workload at TT), the drop (1.69%), DRC, the metal trace and routing, and is open on setup -41.6 ps at SS (23 endpoints), hold -34.8 ps at FF (201 endpoints), port-register skew 53.2 ps at SS (107 of 2,791 port registers over), clock slew 101.3 ps at TT on 2 pins and slew on 9 pins (signoff-top-05, signoff-top-06). RTL changes since the first pass: design review rows L1 to L3 inside the top, and the register port's handling of a tex_clk reset that meets an access (function-03).
     - signoff-bank-12, signoff-bank-13, signoff-top-05, signoff-top-06
   * - hand-off
     - No view of a release exists, because the closing ``make signoff`` from a clean checkout has not been run to its end. ``make handoff-tex_bank`` wrote the bank's views, the netlist with supply pins among them, from the bank of signoff-bank-08.
     - ``make handoff`` as written
