TOP_FLOW := $(realpath $(dir $(lastword $(MAKEFILE_LIST))))
REPOSITORY := $(realpath $(TOP_FLOW)/../..)

export PLATFORM = asap7
export DESIGN_NAME = cribyn_tex
export DESIGN_NICKNAME = cribyn_tex
export TOP_FLOW

# Up to placement the bank views are the placed bank's (make bank-views),
# whose arcs count from an ideal clock; from the tree on, the flow's Makefile
# gives the views of the bank after its tree (bank-cts-views).
BANK_VIEWS ?= $(REPOSITORY)/build/tex_bank_views
BANK_LEF = $(BANK_VIEWS)/tex_bank.lef
BANK_SLOW_LIB = $(BANK_VIEWS)/tex_bank_slow.lib
BANK_FAST_LIB = $(BANK_VIEWS)/tex_bank_fast.lib
BANK_GDS ?= $(REPOSITORY)/build/tex_bank/results/asap7/tex_bank/eco/6_final.gds

# synthesis, with tex_bank a black box from its Liberty
BANK_SOURCES = $(REPOSITORY)/rtl/tex_bank.sv $(wildcard $(REPOSITORY)/rtl/bank_*.sv) \
               $(REPOSITORY)/rtl/tex_sram_256x128.sv
export VERILOG_FILES = $(filter-out $(BANK_SOURCES), $(sort $(wildcard $(REPOSITORY)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = tex_bank
export SDC_FILE = $(TOP_FLOW)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 909
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ABC_AREA = 1

# macros
MEMORY_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
MEMORY_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS = $(MEMORY_LEFS) $(BANK_LEF)
export ADDITIONAL_LIBS = $(MEMORY_LIBS) $(BANK_SLOW_LIB)
export ADDITIONAL_GDS = $(BANK_GDS)
# the kit ships no layout for its fake memories
export GDS_ALLOW_EMPTY = fake.*

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(BANK_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(BANK_FAST_LIB)

# floorplan
export DIE_AREA = 0 0 272.160 304.560
export CORE_AREA = 2.160 2.160 270.000 302.400
export TOP_WEST_STRIP = 25.164
export TOP_SOUTH_STRIP = 8.640
export TOP_CHANNEL = 12.0
# The lane-mask register files stand this far east of the bank array, so that
# the east banks' outputs cross to the return path beside them. At 10 um the
# global route needed 39 rounds to clear that gap and setup read -192.8 ps
# after its repair (top-grt-10); at 20 um, 14 rounds and -3.8 ps (top-grt-11).
export TOP_RF_OFFSET = 20.0
export MAX_ROUTING_LAYER = M7
# clock nets on M5 to M7, as the tree's wire estimate assumes
export MIN_CLK_ROUTING_LAYER = M5
export FASTROUTE_TCL = $(TOP_FLOW)/fastroute.tcl
export IO_CONSTRAINTS = $(TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/keepouts.tcl
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# scan: flops swapped before the grid, chains stitched by location
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/../common/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_global_place.tcl

# placement
# Routing overflow at placement lies on M6 over the east banks, where no cell
# can go, so the routability mode only inflates strip cells and diverges.
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 0
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/place_repair.tcl
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# clock tree
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export CLOCK_GATE_SINKS = 24
# The tree's cells are LVT, as in the bank: the tree's insertion delay, with
# the 5% derates on it, is what the port paths miss by (top-grt-07).
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_L
# BUFx24 alone, the tree builder's choice, costs 30 ps a stage unloaded at SS
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
# pass-through flops on balanced trees of their own, one an edge
# (strip_clocks.tcl), with leaves of at most STRIP_LEAF_SINKS flops. On at
# the global route's two repairs, on the bank's placed and tree views,
# top-grt-22 with the edge trees gave -53.6 ps setup and +9.4 ps hold,
# top-grt-23 without them -55.6 ps and -5.2 ps. On the routed bank's views
# (the flow's own), the edge trees read -177.1 ps after the tree's repair and
# -137.4 ps after the global route's (top-grt-24: the front end's skid and
# stage 3 gate enables 214 to 244 ps early against stage4_valid), without
# them -101.1 and -105.0 ps on data paths that repair can reach (top-grt-25),
# so they are off.
export TOP_STRIP_TREES ?= 0
export STRIP_LEAF_SINKS = 17
# Subtrees of at most CLOCK_BALANCE_SINKS sinks brought up to the quantile of
# their mean arrivals by delay buffers (balance_subtrees); 0 leaves the
# builder's balance. On top-cts-07's tree, 40 sinks and 0.9 took the
# registers from 755-904 ps to 786-904 ps for 1,819 buffers and 63 ps more
# mean insertion (a scratch analysis), too little for its cost, so it is off.
export CLOCK_BALANCE_SINKS ?= 0
export CLOCK_BALANCE_QUANTILE ?= 0.9
export TOP_SDC = $(TOP_FLOW)/flow.sdc
# Bank clock pins lead the top's flops by the routed bank's insertion delay.
# Left empty, it is read from the bank view's clock tree path.
export BANK_INSERTION_PS ?=
export BANK_CLOCK_VIEW = $(BANK_SLOW_LIB)

# global route
# The flow's own repair at this stage repairs setup and hold in one call,
# which pads scan_en's trunk; it is off, and post_grt.tcl repairs setup, then
# hold with that trunk held (grt_repair.tcl).
export SKIP_INCREMENTAL_REPAIR = 1
# Port registers more than this many ps before the registers' mean get delay
# buffers ahead of them before the repairs (port_pads.tcl); 0 is off.
export TOP_PORT_PAD_MARGIN ?= 0
# Leaves and gates whose port registers are more than TOP_PORT_TAP_MARGIN ps
# after the registers' mean are hung nearer the root first, aimed at the mean
# plus TOP_PORT_TAP_OFFSET, in up to TOP_PORT_TAP_PASSES passes
# (clock_edits.tcl); a margin of 0 is off. Register clock pins over
# TOP_CLOCK_SLEW ps of slew get leaves of their own; 0 is off.
export TOP_PORT_TAP_MARGIN ?= 20
export TOP_PORT_TAP_OFFSET ?= -20
export TOP_PORT_TAP_PASSES ?= 2
export TOP_CLOCK_SLEW ?= 70
# longest wire, um, in the global route's slew repairs (grt_repair.tcl)
export TOP_MAX_WIRE_LENGTH ?= 150
# The banks are routed over with their M5 obstruction held as the top's own
# (bank_route_abstract.tcl), which gives the global router back the M6 tracks
# over the banks; they take their own cell back after the detailed route.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_grt.tcl
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW)/bank_route_abstract_undo.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/post_grt.tcl
# Repair rounds on the rerouted nets, as in the bank, made the top worse:
# top-grt-17 went from -78.7 to -108.8 ps in its first round's repair and to
# -133.2 ps rerouted, so the top takes none.
export TOP_GRT_ROUNDS = 0
export TOP_GRT_SETUP_MARGIN = 20
# setup rounds after the last hold repair (grt_repair.tcl). In top-grt-26
# the first took setup from -105.0 to -50.3 ps, and the second stopped the
# global router in its first move (GRT-0229, a vertical edge usage of 65535,
# the unsigned count gone below zero), so there is one.
export TOP_GRT_CLOSING_ROUNDS ?= 1
# The east strip beside the register files overflowed by 2,166 after ten
# rounds and was still falling. The route goes on to the detailed router
# with what is left, and the overflow is reported. top-grt-10 still had 26
# overflowing cells there after 30 rounds (1,440, 869, 407, 253, 72 and 21
# in the reports of rounds 5 to 30), and the flow's own incremental route after it stops on
# any overflow (GRT-0116), so the route takes up to 50 rounds.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -allow_congestion -verbose

# final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/layer_rc.tcl
