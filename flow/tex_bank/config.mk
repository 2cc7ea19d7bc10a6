BANK_FLOW := $(realpath $(dir $(lastword $(MAKEFILE_LIST))))
REPOSITORY := $(realpath $(BANK_FLOW)/../..)

export PLATFORM = asap7
export DESIGN_NAME = tex_bank
export DESIGN_NICKNAME = tex_bank
export BANK_FLOW

# synthesis
export VERILOG_FILES = $(sort $(wildcard $(REPOSITORY)/rtl/bank_*.sv)) \
                       $(REPOSITORY)/rtl/tex_bank.sv \
                       $(REPOSITORY)/rtl/tex_sram_256x128.sv \
                       $(REPOSITORY)/rtl/tex_clock_gate.sv
export SDC_FILE = $(BANK_FLOW)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 909
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
# the flow's area script is the one that maps for delay
export ABC_AREA = 1

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# the typical view is written for the top's power figures only
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export DIE_AREA = 0 0 90.72 136.08
export CORE_AREA = 1.08 1.08 89.64 135.00
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export IO_CONSTRAINTS = $(BANK_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(BANK_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2.16 2.16
export TAPCELL_TCL = $(BANK_FLOW)/tapcell.tcl
export PDN_TCL = $(BANK_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(BANK_FLOW)/../common/scan_swap.tcl

# placement
# The west column (tag array, reference counts, their clock gates) stood at
# 73% cell area in bank-route-08 against 22% south of the macros, and held
# 33 of the route's 38 violations and its slowest worker. The tree, its gate
# buffers and the repairs add about 1,050 um2 after placement, most of it
# there, so placement leaves that room (bank-grt-07: -125.4 ps before the
# global route's repair, against -311.9 at 0.62).
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(BANK_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(BANK_FLOW)/place_repair.tcl
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# clock tree
export PRE_CTS_TCL = $(BANK_FLOW)/pre_cts.tcl
export CLOCK_GATE_SINKS = 12
# The tree's cells are LVT: every picosecond of the bank's insertion delay is
# carried by the top's tree with OCV on it, and the RVT tree of the second
# pass measured 446.8 to 523.2 ps at the global route (bank-route-06).
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_L
# BUFx24 alone, the tree builder's choice, costs 30 ps a stage unloaded at SS
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BANK_FLOW)/post_cts.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = $(BANK_FLOW)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(BANK_FLOW)/post_grt.tcl
export BANK_GRT_SETUP_MARGIN = 40
export BANK_GRT_ROUNDS = 2
export SKIP_BUFFER_REMOVAL = 1
# A first global route of the bank overflowed by 2,876 over the data macros
# (run bank-route-01) and stopped. The route goes on to the detailed router
# with what is left after 30 rounds, and the overflow is reported.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
