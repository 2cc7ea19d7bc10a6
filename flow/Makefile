REPOSITORY := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 4

CELLS := $(REPOSITORY)/build/cells
BANK_WORK := $(REPOSITORY)/build/tex_bank
BANK_RESULTS := $(BANK_WORK)/results/asap7/tex_bank/base

.PHONY: top-report bank-report cells bank-synth bank-floorplan bank-place bank-cts bank-route bank-final bank-audit bank-clean \
        bank-eco bank-views bank-cts-views bank-final-views top-eco top-synth top-floorplan top-place top-cts top-cts-repair top-grt top-route top-final top-clean top-skew-split

# the approved list is derived from the installed kit at every build
cells:
	tclsh $(REPOSITORY)/scripts/cell_list.tcl $(FLOW_HOME)/platforms/asap7 $(CELLS)

# The platform overwrites DONT_USE_CELLS, so it is passed on the command line.
# The platform's own congestion bans (*x1p*, *xp*) are kept beside the removed
# cells. They also bar the hold buffers (HB*), which the hold repair steps
# free for themselves: left free everywhere, port buffering took HB3xp67.
DONT_USE = $(shell cat $(CELLS)/removed.txt) *x1p*_ASAP7* *xp*_ASAP7*

# Synthesis maps to RVT and LVT only. ABC alone filled the 25% SLVT share,
# which then left timing repair no room.
SYNTH_DONT_USE = $(DONT_USE) *_ASAP7_75t_SL

# the flow's own makefile is not safe to run in parallel, so it always gets -j1
BANK_MAKE = $(MAKE) -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(REPOSITORY)/flow/tex_bank/config.mk \
  WORK_HOME=$(BANK_WORK) FLOW_VARIANT=base NUM_CORES=$(NUM_CORES)

bank-synth: cells
	$(BANK_MAKE) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth

bank-floorplan: bank-synth
	$(BANK_MAKE) DONT_USE_CELLS="$(DONT_USE)" floorplan

bank-place: bank-floorplan
	$(BANK_MAKE) DONT_USE_CELLS="$(DONT_USE)" place

# As at the top, the stages after placement run by the flow's do- targets,
# each behind the file it writes, so that an edit to a floorplan input does
# not restart a bank whose later stages are in progress.
bank-cts: $(BANK_RESULTS)/4_cts.odb

# a placed bank that is there is taken as it stands; bank-place redoes what
# the flow finds out of date
$(BANK_RESULTS)/3_place.odb:
	$(MAKE) bank-place

$(BANK_RESULTS)/4_cts.odb: $(BANK_RESULTS)/3_place.odb
	$(BANK_MAKE) DONT_USE_CELLS="$(DONT_USE)" do-cts
	$(BANK_MAKE) DONT_USE_CELLS="$(DONT_USE)" RUN_SCRIPT=$(REPOSITORY)/flow/tex_bank/cts_repair.tcl \
	  RUN_LOG_NAME_STEM=4_2_cts_repair run

# the repair after global routing takes the worst 30% of the misses, which
# bounds its run time; the last misses are left to the ECO stage.
# Detailed routing took 23 minutes a round at four threads with 4,400
# violations left after three rounds (run bank-route-02), so the route runs
# at twelve threads unless other runs share the machine.
BANK_ROUTE_CORES ?= 12
# The detailed route of bank-route-07 (10 threads) left 38 violations after
# iteration 13 (3 h 40 min) and 34 after iterations 14 and 15 (40 more
# minutes), and its iteration 16 had run 41 minutes when the session ended.
# The detailed route of bank-grt-09 (12 threads) went from 13 violations
# after iteration 12 to 2 after iteration 13 (4 to 14 minutes an iteration
# from iteration 8 on), and was ended there. Routing the two nets again in
# the ECO stage is no cheaper: the router routes the whole bank again
# (bank-eco-10: 2,579 violations at 30% of its iteration 0 after two nets
# had lost their wires). So the route runs on to iteration 20, where an
# iteration with few violations costs a few minutes.
BANK_DRT_END_ITERATION ?= 20
bank-route: bank-cts $(BANK_RESULTS)/5_route.odb

# The routed bank's scan_en wires into the tag clock gates came out up to 13%
# over the slew limit that the global route's estimate had met (signoff-bank-07),
# and a routed ECO took up the bank (bank-eco-08), so the repair at the global
# route over-fixes slew by 20% (bank-grt-08: 60 buffers in 33 nets against 7
# in 4; the worst SE net went from 86 pins on a BUFx5 to 38 on a BUFx16f).
# With that margin the scan_en pins passed, and one logic net (an INVx6 into
# 26 OAI21 pins) came out 24% over its estimate, at 331.3 ps (signoff-bank-08),
# so the margin is 30%.
BANK_GRT_SLEW_MARGIN ?= 30
$(BANK_RESULTS)/5_1_grt.odb: $(BANK_RESULTS)/4_cts.odb $(REPOSITORY)/flow/tex_bank/pre_grt.tcl \
  $(REPOSITORY)/flow/tex_bank/post_grt.tcl $(REPOSITORY)/flow/common/report_skew_split.tcl
	$(BANK_MAKE) NUM_CORES=$(BANK_ROUTE_CORES) DONT_USE_CELLS="$(DONT_USE)" TNS_END_PERCENT=30 \
	  SLEW_MARGIN=$(BANK_GRT_SLEW_MARGIN) do-grt

$(BANK_RESULTS)/5_route.odb: $(BANK_RESULTS)/5_1_grt.odb
	$(BANK_MAKE) NUM_CORES=$(BANK_ROUTE_CORES) DETAILED_ROUTE_END_ITERATION=$(BANK_DRT_END_ITERATION) \
	  DONT_USE_CELLS="$(DONT_USE)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

bank-final: bank-route $(BANK_RESULTS)/6_final.gds

$(BANK_RESULTS)/6_final.odb: $(BANK_RESULTS)/5_route.odb
	$(BANK_MAKE) DONT_USE_CELLS="$(DONT_USE)" do-finish

$(BANK_RESULTS)/6_final.gds: $(BANK_RESULTS)/6_final.odb
	$(BANK_MAKE) DONT_USE_CELLS="$(DONT_USE)" do-gds

bank-audit: cells
	tclsh $(REPOSITORY)/scripts/cell_audit.tcl -approved $(CELLS)/approved.txt \
	  tex_bank=$(BANK_RESULTS)/1_2_yosys.v
	CELL_AUDIT_ARGS="-approved $(CELLS)/approved.txt tex_bank=$(lastword $(sort $(wildcard $(BANK_RESULTS)/[2-6]_*.odb)))" \
	  openroad -no_init -no_splash -exit $(REPOSITORY)/scripts/cell_audit.tcl

bank-clean:
	rm -rf $(BANK_WORK)

# bank views for the top, one openroad session a corner
VIEWS := $(REPOSITORY)/build/tex_bank_views
VIEWS_MAKE = $(MAKE) -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(REPOSITORY)/flow/tex_bank/config.mk \
  WORK_HOME=$(VIEWS) FLOW_VARIANT=views NUM_CORES=$(NUM_CORES) \
  RUN_SCRIPT=$(REPOSITORY)/flow/cribyn_tex/bank_views.tcl \
  BANK_ODB=$(BANK_RESULTS)/3_place.odb VIEWS_DIR=$(VIEWS)

# The views follow the bank's placed database, not its make target, so that
# top runs never restart a bank run in progress.
bank-views: $(VIEWS)/tex_bank_slow.lib $(VIEWS)/tex_bank_fast.lib $(VIEWS)/tex_bank_typical.lib

$(VIEWS)/tex_bank_slow.lib: $(BANK_RESULTS)/3_place.odb
	$(VIEWS_MAKE) CORNERS=slow RUN_LOG_NAME_STEM=views_slow run

$(VIEWS)/tex_bank_fast.lib: $(BANK_RESULTS)/3_place.odb
	$(VIEWS_MAKE) CORNERS=fast RUN_LOG_NAME_STEM=views_fast run

$(VIEWS)/tex_bank_typical.lib: $(BANK_RESULTS)/3_place.odb
	$(VIEWS_MAKE) CORNERS=typical RUN_LOG_NAME_STEM=views_typical run

# ECO stage on the routed bank (flow/tex_bank/eco.tcl): the base variant's
# final database and extraction in, the eco variant's 6_1_fill.odb out, which
# the flow's final stage and GDS merge take as they stand. It repairs by
# threshold swaps, which keep the route's wires, and can route again the nets
# that the route's violations name. A supply via stack whose pad the route
# left a marker against is removed (flow/common/supply_stack_trim.tcl). The
# final stage extracts again. The bank
# is signed off, and its final views are written, from the eco variant.
BANK_ECO_RESULTS := $(BANK_WORK)/results/asap7/tex_bank/eco
BANK_ECO_MAKE = $(MAKE) -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(REPOSITORY)/flow/tex_bank/config.mk \
  WORK_HOME=$(BANK_WORK) FLOW_VARIANT=eco NUM_CORES=6 DONT_USE_CELLS="$(DONT_USE)"

bank-eco: $(BANK_ECO_RESULTS)/6_final.gds

# The SLVT share is held at 20% against the specification's 25%.
# The resizing step's route took up the bank again (bank-eco-06: 162 cells,
# 353 nets, 12,373 violations after the router's first iteration), so the
# stage swaps thresholds alone unless BANK_ECO_SIZE=1.
BANK_ECO_SIZE ?= 0
# The route's own violations go in too, and are routed again in up to
# BANK_ECO_DRC_ROUNDS rounds (flow/common/drc_reroute.tcl). Each round is a
# route of the whole bank (bank-eco-10), so none by default.
BANK_ECO_DRC_ROUNDS ?= 0
$(BANK_ECO_RESULTS)/6_1_fill.odb: $(BANK_RESULTS)/6_final.odb $(REPOSITORY)/flow/tex_bank/eco.tcl \
  $(REPOSITORY)/flow/common/vt_swap.tcl $(REPOSITORY)/flow/common/drc_reroute.tcl \
  $(REPOSITORY)/flow/common/supply_stack_trim.tcl
	mkdir -p $(BANK_ECO_RESULTS)
	$(BANK_ECO_MAKE) CORNERS="slow typical fast" \
	  ECO_IN_ODB=$(BANK_RESULTS)/6_final.odb ECO_IN_SPEF=$(BANK_RESULTS)/6_final.spef \
	  ECO_IN_DRC=$(BANK_WORK)/reports/asap7/tex_bank/base/5_route_drc.rpt \
	  ECO_DRC_ROUNDS=$(BANK_ECO_DRC_ROUNDS) \
	  ECO_HOLD_MARGIN=5 ECO_SLVT_SHARE=0.20 ECO_REMOVED_CELLS=$(CELLS)/removed.txt \
	  ECO_SIZE=$(BANK_ECO_SIZE) ECO_DRT_END_ITERATION=15 \
	  RUN_SCRIPT=$(REPOSITORY)/flow/tex_bank/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run

$(BANK_ECO_RESULTS)/6_final.gds: $(BANK_ECO_RESULTS)/6_1_fill.odb
	cp $(BANK_ECO_RESULTS)/6_1_fill.sdc $(BANK_ECO_RESULTS)/6_final.sdc
	$(BANK_ECO_MAKE) do-6_report do-gds

# ECO stage on the routed top (flow/cribyn_tex/eco.tcl), in rounds as the
# bank's, into the top's eco variant. The base route's router report goes in
# as well, so that its violations are routed again in the first round. A
# trial may name another work folder (TOP_ECO_WORK) whose base results hold a
# copy of the routed top, and the bank views of the top's tree
# (TOP_TREE_VIEWS). The typical corner is the ECO's own, so its Liberty list
# is given here and expanded by the flow's make.
TOP_ECO_WORK ?= $(REPOSITORY)/build/cribyn_tex
TOP_ECO_BASE := $(TOP_ECO_WORK)/results/asap7/cribyn_tex/base
TOP_ECO_RESULTS := $(TOP_ECO_WORK)/results/asap7/cribyn_tex/eco
TOP_ECO_CORES ?= 3
# Threshold swaps alone by default: a route of the changes took up the whole
# top in top-eco-01.
TOP_ECO_ROUNDS ?= 0
# Each round of routing the violations again is a route of the whole top,
# as at the bank (bank-eco-10), so none by default.
TOP_ECO_DRC_ROUNDS ?= 0
TOP_ECO_TNS_PERCENT ?= 30
# Clock edits of the first round (flow/cribyn_tex/clock_edits.tcl), off when
# empty: late port registers' leaves and gates hung nearer the root when
# their registers are more than TOP_ECO_RETAP_MARGIN ps after the mean (late
# rise at SS), aimed at the mean plus TOP_ECO_RETAP_OFFSET; register clock
# pins over TOP_ECO_CLOCK_SLEW ps of slew at SS on leaves of their own.
TOP_ECO_RETAP_MARGIN ?=
TOP_ECO_RETAP_OFFSET ?= 0
TOP_ECO_CLOCK_SLEW ?=
TOP_ECO_MAKE = $(MAKE) -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(REPOSITORY)/flow/cribyn_tex/config.mk \
  WORK_HOME=$(TOP_ECO_WORK) FLOW_VARIANT=eco NUM_CORES=$(TOP_ECO_CORES) \
  BANK_VIEWS=$(TOP_TREE_VIEWS) DONT_USE_CELLS="$(DONT_USE)"

top-eco: $(TOP_ECO_RESULTS)/6_final.gds

$(TOP_ECO_RESULTS)/6_1_fill.odb: $(TOP_ECO_BASE)/6_final.odb $(REPOSITORY)/flow/cribyn_tex/eco.tcl \
  $(REPOSITORY)/flow/common/vt_swap.tcl $(REPOSITORY)/flow/common/drc_reroute.tcl \
  $(REPOSITORY)/flow/cribyn_tex/clock_edits.tcl
	mkdir -p $(TOP_ECO_RESULTS)
	$(TOP_ECO_MAKE) CORNERS="slow typical fast" \
	  'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(MEMORY_LIBS) $$(BANK_VIEWS)/tex_bank_typical.lib' \
	  ECO_IN_ODB=$(TOP_ECO_BASE)/6_final.odb ECO_IN_SPEF=$(TOP_ECO_BASE)/6_final.spef \
	  ECO_IN_DRC=$(TOP_ECO_WORK)/reports/asap7/cribyn_tex/base/5_route_drc.rpt \
	  ECO_HOLD_MARGIN=10 ECO_ROUNDS=$(TOP_ECO_ROUNDS) ECO_DRC_ROUNDS=$(TOP_ECO_DRC_ROUNDS) \
	  ECO_SLVT_SHARE=0.20 ECO_REMOVED_CELLS=$(CELLS)/removed.txt \
	  ECO_DRT_END_ITERATION=$(TOP_DRT_END_ITERATION) ECO_TNS_PERCENT=$(TOP_ECO_TNS_PERCENT) \
	  ECO_RETAP_MARGIN=$(TOP_ECO_RETAP_MARGIN) ECO_RETAP_OFFSET=$(TOP_ECO_RETAP_OFFSET) \
	  ECO_CLOCK_SLEW=$(TOP_ECO_CLOCK_SLEW) \
	  RUN_SCRIPT=$(REPOSITORY)/flow/cribyn_tex/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run

$(TOP_ECO_RESULTS)/6_final.odb: $(TOP_ECO_RESULTS)/6_1_fill.odb
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(TOP_ECO_MAKE) do-6_report

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/6_final.odb $(BANK_ECO_RESULTS)/6_final.gds
	$(TOP_ECO_MAKE) do-gds

# views of the routed bank, with its clock tree, for the top's tree and sign-off
FINAL_VIEWS := $(REPOSITORY)/build/tex_bank_final_views
FINAL_VIEWS_MAKE = $(MAKE) -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(REPOSITORY)/flow/tex_bank/config.mk \
  WORK_HOME=$(FINAL_VIEWS) FLOW_VARIANT=views NUM_CORES=$(NUM_CORES) \
  RUN_SCRIPT=$(REPOSITORY)/flow/cribyn_tex/bank_views.tcl \
  BANK_ODB=$(BANK_ECO_RESULTS)/6_final.odb BANK_SPEF=$(BANK_ECO_RESULTS)/6_final.spef VIEWS_DIR=$(FINAL_VIEWS)

bank-final-views: $(FINAL_VIEWS)/tex_bank_slow.lib $(FINAL_VIEWS)/tex_bank_fast.lib $(FINAL_VIEWS)/tex_bank_typical.lib

$(FINAL_VIEWS)/tex_bank_%.lib: $(BANK_ECO_RESULTS)/6_final.gds
	$(FINAL_VIEWS_MAKE) CORNERS=$* RUN_LOG_NAME_STEM=views_$* run

# views of the bank's built tree, before its repair, with placement
# parasitics, so that the top's tree is built against the bank's own
# insertion delay before the bank is repaired and routed. The file appears
# early in bank-cts; the top's tree may start once it is there.
CTS_VIEWS := $(REPOSITORY)/build/tex_bank_cts_views
CTS_VIEWS_MAKE = $(MAKE) -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(REPOSITORY)/flow/tex_bank/config.mk \
  WORK_HOME=$(CTS_VIEWS) FLOW_VARIANT=views NUM_CORES=$(NUM_CORES) \
  RUN_SCRIPT=$(REPOSITORY)/flow/cribyn_tex/bank_views.tcl \
  BANK_ODB=$(BANK_RESULTS)/4_1_cts_tree.odb BANK_TREE=1 VIEWS_DIR=$(CTS_VIEWS)

bank-cts-views: $(CTS_VIEWS)/tex_bank_slow.lib $(CTS_VIEWS)/tex_bank_fast.lib $(CTS_VIEWS)/tex_bank_typical.lib

$(CTS_VIEWS)/tex_bank_%.lib: $(BANK_RESULTS)/4_1_cts_tree.odb
	$(CTS_VIEWS_MAKE) CORNERS=$* RUN_LOG_NAME_STEM=views_$* run

# top level
TOP_WORK := $(REPOSITORY)/build/cribyn_tex
# A trial of the stages after placement may run as another variant, whose
# results folder holds a copy of base's stages 1 to 3.
TOP_VARIANT ?= base
TOP_RESULTS := $(TOP_WORK)/results/asap7/cribyn_tex/$(TOP_VARIANT)

# The top is floorplanned and placed on the abstract of the routed bank
# (bank-final-views), which sign-off's macros check holds the layout to; the
# placed bank's abstract has no SLVT implant and fewer routing layers in its
# obstructions (signoff-top-01). CI synthesizes the top on the placed bank's
# views (TOP_PLAN_VIEWS=$(VIEWS)), so that it needs no routed bank.
TOP_PLAN_VIEWS ?= $(FINAL_VIEWS)
# threads of the top's synthesis, floorplan and placement
TOP_CORES ?= 6
TOP_MAKE = $(MAKE) -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(REPOSITORY)/flow/cribyn_tex/config.mk \
  WORK_HOME=$(TOP_WORK) FLOW_VARIANT=base NUM_CORES=$(TOP_CORES) BANK_VIEWS=$(TOP_PLAN_VIEWS)

top-synth: cells $(TOP_PLAN_VIEWS)/tex_bank_slow.lib $(TOP_PLAN_VIEWS)/tex_bank_fast.lib \
  $(TOP_PLAN_VIEWS)/tex_bank_typical.lib
	$(TOP_MAKE) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth

top-floorplan: top-synth
	$(TOP_MAKE) DONT_USE_CELLS="$(DONT_USE)" floorplan

# The flow's own make redoes a stage when its input database is newer, not
# when a hook script changed, so the placement's hooks are hashed: a change
# removes the placed databases from global placement on, and the flow then
# places again.
TOP_PLACE_HOOKS = $(addprefix $(REPOSITORY)/flow/cribyn_tex/,post_global_place.tcl pass_through.tcl \
  bank_inputs.tcl scan_stitch.tcl place_repair.tcl)
TOP_BASE_RESULTS := $(TOP_WORK)/results/asap7/cribyn_tex/base

top-place: top-floorplan
	sum=$$(cat $(TOP_PLACE_HOOKS) | sha1sum | cut -c1-40); \
	if [ -f $(TOP_BASE_RESULTS)/3_3_place_gp.odb ] && [ "$$(cat $(TOP_WORK)/place_hooks.sha1 2>/dev/null)" != "$$sum" ]; then \
	  echo "placement hooks changed: the top is placed again"; \
	  rm -f $(TOP_BASE_RESULTS)/3_3_place_gp.odb $(TOP_BASE_RESULTS)/3_4_place_resized.odb \
	    $(TOP_BASE_RESULTS)/3_5_place_dp.odb $(TOP_BASE_RESULTS)/3_place.odb $(TOP_BASE_RESULTS)/3_place.sdc; \
	fi
	$(TOP_MAKE) DONT_USE_CELLS="$(DONT_USE)" place
	cat $(TOP_PLACE_HOOKS) | sha1sum | cut -c1-40 > $(TOP_WORK)/place_hooks.sha1
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(TOP_RESULTS)/3_place.odb PICTURE_PNG=$(TOP_WORK)/place_small.png \
	  openroad -gui -no_splash $(REPOSITORY)/flow/cribyn_tex/picture.tcl

top-clean:
	rm -rf $(TOP_WORK)

# From its tree on, the top reads the bank's views with the bank's own tree
# in their arcs (bank-cts-views): the placed views count from an ideal clock
# at the bank pin, so that a bank pin hung ahead of the top's flops by the
# bank's insertion made every path into a bank look that much late and every
# path out of one that much early (run top-cts-02). The tree and global
# route take four threads beside other runs, detailed routing eight.
#
# The top is laid out on the routed bank's views (bank-final-views), and
# its bank pins are hung ahead of its flops by the mean register arrival of
# the routed bank at the slow corner, which the bank's clock report gives
# (scripts/clock_report.tcl on the eco variant with its extraction). The
# views' own clock tree path is not that mean: in the first pass it gave 177
# to 267 ps, while the clock-to-output arcs put the output flops at 340 ps.
# A trial may give TOP_TREE_VIEWS=$(CTS_VIEWS) and BANK_INSERTION_PS by hand.
BANK_CLOCK_LOG := $(REPOSITORY)/build/checks/bank_clock/tex_bank_slow.log
$(BANK_CLOCK_LOG): $(BANK_ECO_RESULTS)/6_final.gds
	mkdir -p $(@D)
	CLOCK_REPORT_ARGS="-odb $(BANK_ECO_RESULTS)/6_final.odb -spef $(BANK_ECO_RESULTS)/6_final.spef \
	  -sdc $(REPOSITORY)/flow/tex_bank/func.sdc -corner slow -skew 100000" \
	  openroad -no_init -no_splash -threads 2 -exit $(REPOSITORY)/scripts/clock_report.tcl > $@
TOP_TREE_VIEWS ?= $(FINAL_VIEWS)
TOP_TREE_INPUTS = $(TOP_TREE_VIEWS)/tex_bank_slow.lib $(TOP_TREE_VIEWS)/tex_bank_fast.lib \
  $(if $(filter $(FINAL_VIEWS),$(TOP_TREE_VIEWS)),$(BANK_CLOCK_LOG))
BANK_INSERTION_PS ?= $(shell sed -n 's/^clock_report: tex_clk slow registers [0-9]* min [^ ]* mean \([^ ]*\) .*/\1/p' $(BANK_CLOCK_LOG))
TOP_TREE_MAKE = $(MAKE) -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(REPOSITORY)/flow/cribyn_tex/config.mk \
  WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(TOP_VARIANT) BANK_VIEWS=$(TOP_TREE_VIEWS)

# The views of a later stage are newer than the top's synthesis, which the
# stock stage targets would then redo. The stages after placement are run by
# the flow's do- targets, which take the previous stage's result as it
# stands, each behind the file it writes.
#
# As at the bank, the repair after the tree takes the worst 30% of the
# misses, which bounds its run time.
top-cts: $(TOP_RESULTS)/4_cts.odb

$(TOP_RESULTS)/3_place.odb:
	$(MAKE) top-place

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_TREE_INPUTS)
	test -n "$(BANK_INSERTION_PS)"
	$(TOP_TREE_MAKE) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" TNS_END_PERCENT=30 \
	  BANK_INSERTION_PS=$(BANK_INSERTION_PS) do-cts
	$(TOP_TREE_MAKE) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" TNS_END_PERCENT=30 \
	  RUN_SCRIPT=$(REPOSITORY)/flow/cribyn_tex/cts_repair.tcl RUN_LOG_NAME_STEM=4_2_cts_repair run

# the repair alone, on the tree as built (4_1_cts.odb), when only the repair
# changed
top-cts-repair:
	$(TOP_TREE_MAKE) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" TNS_END_PERCENT=30 \
	  RUN_SCRIPT=$(REPOSITORY)/flow/cribyn_tex/cts_repair.tcl RUN_LOG_NAME_STEM=4_2_cts_repair run

# The global route is its own step, judged before the detailed route starts.
# The repair at this stage (grt_repair.tcl) takes the worst 30% of the misses.
TOP_GRT_CORES ?= 8
top-grt: top-cts $(TOP_RESULTS)/5_1_grt.odb

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(REPOSITORY)/flow/cribyn_tex/pre_grt.tcl \
  $(REPOSITORY)/flow/cribyn_tex/bank_route_abstract.tcl $(REPOSITORY)/flow/cribyn_tex/bank_route_liberty.tcl \
  $(REPOSITORY)/flow/cribyn_tex/fastroute.tcl $(REPOSITORY)/flow/cribyn_tex/grt_repair.tcl \
  $(REPOSITORY)/flow/cribyn_tex/port_pads.tcl $(REPOSITORY)/flow/cribyn_tex/clock_edits.tcl \
  $(REPOSITORY)/flow/cribyn_tex/func.sdc $(REPOSITORY)/flow/common/report_skew_split.tcl
	$(TOP_TREE_MAKE) NUM_CORES=$(TOP_GRT_CORES) DONT_USE_CELLS="$(DONT_USE)" TNS_END_PERCENT=30 do-grt

top-route: top-grt $(TOP_RESULTS)/5_route.odb

# The detailed route of top-route-02 took 3 h 10 min for its first four
# iterations at 8 threads and then spent 8 to 20 minutes an iteration in one
# worker at the fill buffer's pin edge (569 violations at iteration 13).
# The route is ended after TOP_DRT_END_ITERATION iterations, at
# TOP_ROUTE_CORES threads, and what is left is reported and signed off as it
# stands. In make signoff the route has the machine to itself but for the
# bank's sign-off run, so it takes twelve threads (top-route-04 took 3 h 46 min
# at five). The kit has no antenna diode cell (GRT-0246 at the global route), so
# the flow's repair after the detailed route could only route again; it is
# skipped and the antenna check reports what the route left.
TOP_ROUTE_CORES ?= 12
TOP_DRT_END_ITERATION ?= 10
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_TREE_MAKE) NUM_CORES=$(TOP_ROUTE_CORES) DETAILED_ROUTE_END_ITERATION=$(TOP_DRT_END_ITERATION) \
	  SKIP_ANTENNA_REPAIR_POST_DRT=1 DONT_USE_CELLS="$(DONT_USE)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-final: top-route $(TOP_RESULTS)/6_final.gds

# The final stage (extraction, netlist, reports) needs only the routed top;
# the GDS merge takes the bank's layout after its ECO rounds as well.
$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb
	$(TOP_TREE_MAKE) NUM_CORES=4 DONT_USE_CELLS="$(DONT_USE)" do-finish

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(BANK_ECO_RESULTS)/6_final.gds
	$(TOP_TREE_MAKE) NUM_CORES=4 DONT_USE_CELLS="$(DONT_USE)" do-gds

# each failing setup path split into clock skew and data path (a report; it
# decides nothing), on the top's global-route database unless REPORT_DB names
# another stage
top-skew-split:
	$(TOP_TREE_MAKE) NUM_CORES=1 DONT_USE_CELLS="$(DONT_USE)" RUN_SCRIPT=$(REPOSITORY)/flow/common/report_skew_split.tcl \
	  RUN_LOG_NAME_STEM=skew_split run

# placed timing, size and vt mix, read from the flow's own environment
bank-report:
	$(BANK_MAKE) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(REPOSITORY)/flow/common/report_placed.tcl RUN_LOG_NAME_STEM=report_placed

top-report:
	$(TOP_MAKE) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(REPOSITORY)/flow/common/report_placed.tcl RUN_LOG_NAME_STEM=report_placed
