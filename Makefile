SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4
TEST ?= workload
export TERM := xterm
export TMPDIR := /tmp

BANK_RESULTS := $(BUILD)/tex_bank/results/asap7/tex_bank/base
# the routed bank after its ECO round (flow/tex_bank/eco.tcl), for the checks
# on final databases
BANK_FINAL_RESULTS := $(BUILD)/tex_bank/results/asap7/tex_bank/eco
TOP_RESULTS := $(BUILD)/cribyn_tex/results/asap7/cribyn_tex/base
# the routed top after its ECO stage (flow/cribyn_tex/eco.tcl), for the checks
# on final databases
TOP_FINAL_RESULTS := $(BUILD)/cribyn_tex/results/asap7/cribyn_tex/eco

.PHONY: cell-audit-final all lint sim bench function model bank-place bank top-place checks \
        xcheck late-select-equiv scan-flush floorplan-check floorplan-check-top placed-check cell-audit supply-stack-trim early flow-ci ci \
        flat-timing clock-report utilization feed-points clock-edits-check

all: lint bench

# rtl
lint:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-DECLFILENAME -Wno-SYNCASYNCNET \
	  -Isim rtl/*.sv sim/*.v --top-module cribyn_tex

sim:
	mkdir -p $(BUILD)/sim
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --Mdir $(BUILD)/sim/obj \
	  --top-module cribyn_tex_tb -o bench rtl/*.sv sim/*.v tb/tex_ref_model.sv tb/cribyn_tex_tb.sv
	$(BUILD)/sim/obj/bench +test=$(TEST) +period_ns=0.909

# testbench, coverage and mutants as signed off
bench:
	signoff run signoff/cribyn_tex.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench

function:
	signoff run signoff/cribyn_tex.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function

# protocol models, outside ci
model:
	$(MAKE) -C model

# flow
bank-place:
	$(MAKE) -C flow bank-place

bank:
	$(MAKE) -C flow bank-final

# own checks
xcheck:
	scripts/xcheck.sh
	! scripts/xcheck.sh -p tests/cases/xcheck_read_entry_no_reset.patch -o $(BUILD)/checks/xcheck_bad

# the texel_ready decisions split by tex_late_select against the RTL before
# the split, and once against the RTL with the completion's base and term
# swapped (written here by sed), which must fail
late-select-equiv:
	scripts/late_select_equiv.sh $(BUILD)/checks/late_select
	mkdir -p $(BUILD)/checks/late_select_bad
	sed -e 's/    .term (complete_term),/    .term (complete_base),/' -e 's/    .base (complete_base),/    .base (complete_term),/' \
	  rtl/tex_replay_return.sv > $(BUILD)/checks/late_select_bad/tex_replay_return.sv
	! cmp -s rtl/tex_replay_return.sv $(BUILD)/checks/late_select_bad/tex_replay_return.sv
	! scripts/late_select_equiv.sh $(BUILD)/checks/late_select_bad/tex_replay_return.sv $(BUILD)/checks/late_select_bad

scan-flush:
	tclsh scripts/scan_flush.tcl -netlist tests/cases/scan_good_netlist.v -top scan_toy -chains 2 -work $(BUILD)/checks/scan_flush_good
	! tclsh scripts/scan_flush.tcl -netlist tests/cases/scan_broken_netlist.v -top scan_toy -chains 2 -work $(BUILD)/checks/scan_flush_broken
	tclsh scripts/scan_flush.tcl -odb $(BANK_RESULTS)/3_place.odb -top tex_bank -chains 8 \
	  -models sim/fakeram_256x128.v -bound 1024 -work $(BUILD)/checks/scan_flush_bank

floorplan-check:
	mkdir -p $(BUILD)/checks/floorplan
	SWAP_PINS_ARGS="$(BANK_RESULTS)/3_place.odb $(BUILD)/checks/floorplan/swapped.odb" \
	  openroad -no_init -no_splash -exit tests/cases/floorplan_swap_pins.tcl
	! FLOORPLAN_CHECK_ARGS="-odb $(BUILD)/checks/floorplan/swapped.odb -area_odb $(BANK_RESULTS)/2_1_floorplan.odb \
	  -config flow/tex_bank/config.mk -pins {west flow/tex_bank/pins_west.txt east flow/tex_bank/pins_east.txt} \
	  -chains 8 -max_layer M5 -macro_master fakeram_256x128" openroad -no_init -no_splash -exit scripts/floorplan_check.tcl
	FLOORPLAN_CHECK_ARGS="-odb $(BANK_RESULTS)/3_place.odb -config flow/tex_bank/config.mk \
	  -pins {west flow/tex_bank/pins_west.txt east flow/tex_bank/pins_east.txt} -chains 8 -max_layer M5 \
	  -macro_master fakeram_256x128" openroad -no_init -no_splash -exit scripts/floorplan_check.tcl
	! FLOORPLAN_CHECK_ARGS="-odb $(BANK_RESULTS)/3_place.odb -config tests/cases/floorplan_bad_config.mk \
	  -pins {west flow/tex_bank/pins_west.txt east flow/tex_bank/pins_east.txt} -chains 8 -max_layer M5 \
	  -macro_master fakeram_256x128" openroad -no_init -no_splash -exit scripts/floorplan_check.tcl

# The top's pins against its pin-order files, on its newest placed or final
# database; the bad input swaps two neighbouring pass-through outputs.
TOP_FLOORPLAN_CHECK_ARGS = -config flow/cribyn_tex/config.mk \
  -pins {west flow/cribyn_tex/pins_west.txt east flow/cribyn_tex/pins_east.txt \
    north flow/cribyn_tex/pins_north_control.txt north flow/cribyn_tex/pins_north_link.txt \
    north flow/cribyn_tex/pins_north_pass.txt south flow/cribyn_tex/pins_south.txt} \
  -same_x {lsu_in lsu_out} -chains 40 -max_layer M7 -max_power_layer M9 \
  -aspect 1.121 -aspect_tolerance 1 -utilization none -halo {1.08 1.08}

floorplan-check-top:
	mkdir -p $(BUILD)/checks/floorplan_top
	SWAP_PINS_ARGS="$(call newest_database,$(TOP_FINAL_RESULTS)) $(BUILD)/checks/floorplan_top/swapped.odb lsu_out[7] lsu_out[8]" \
	  openroad -no_init -no_splash -exit tests/cases/floorplan_swap_pins.tcl
	! FLOORPLAN_CHECK_ARGS="-odb $(BUILD)/checks/floorplan_top/swapped.odb -area_odb $(TOP_RESULTS)/2_1_floorplan.odb \
	  $(TOP_FLOORPLAN_CHECK_ARGS)" openroad -no_init -no_splash -exit scripts/floorplan_check.tcl
	FLOORPLAN_CHECK_ARGS="-odb $(call newest_database,$(TOP_FINAL_RESULTS)) -area_odb $(TOP_RESULTS)/2_1_floorplan.odb \
	  $(TOP_FLOORPLAN_CHECK_ARGS)" openroad -no_init -no_splash -exit scripts/floorplan_check.tcl

placed-check:
	PLACED_CHECK_ODB=$(BANK_RESULTS)/3_place.odb openroad -no_init -no_splash -exit scripts/placed_check.tcl
	mkdir -p $(BUILD)/checks/placed
	MOVE_MACRO_ARGS="$(BANK_RESULTS)/3_place.odb $(BUILD)/checks/placed/moved.odb" \
	  openroad -no_init -no_splash -exit tests/cases/floorplan_move_macro.tcl
	! PLACED_CHECK_ODB=$(BUILD)/checks/placed/moved.odb openroad -no_init -no_splash -exit scripts/placed_check.tcl
	UNPOWER_ARGS="$(BANK_RESULTS)/3_place.odb $(BUILD)/checks/placed/unpowered.odb" \
	  openroad -no_init -no_splash -exit tests/cases/placed_unpowered_cell.tcl
	! PLACED_CHECK_ODB=$(BUILD)/checks/placed/unpowered.odb openroad -no_init -no_splash -exit scripts/placed_check.tcl

cell-audit:
	$(MAKE) -C flow bank-audit
	! tclsh scripts/cell_audit.tcl -approved $(BUILD)/cells/approved.txt tex_bank=tests/cases/cell_bad_netlist.v
	! tclsh scripts/cell_audit.tcl -approved $(BUILD)/cells/approved.txt tex_bank=tests/cases/cell_slvt_netlist.v

# the approved list from the installed kit, then both levels' final netlists
cell-audit-final:
	$(MAKE) -C flow cells
	! tclsh scripts/cell_audit.tcl -approved $(BUILD)/cells/approved.txt tex_bank=tests/cases/cell_bad_netlist.v
	! tclsh scripts/cell_audit.tcl -approved $(BUILD)/cells/approved.txt tex_bank=tests/cases/cell_slvt_netlist.v
	tclsh scripts/cell_audit.tcl -approved $(BUILD)/cells/approved.txt \
	  tex_bank=$(BANK_FINAL_RESULTS)/6_final.v cribyn_tex=$(TOP_FINAL_RESULTS)/6_final.v

# the ECO stage's removal of supply via stacks at router markers, on the
# placed bank's grid
supply-stack-trim:
	SUPPLY_STACK_TRIM_ARGS="$(BANK_RESULTS)/3_place.odb $(BUILD)/checks/supply_stack_trim" \
	  openroad -no_init -no_splash -exit tests/cases/supply_stack_trim.tcl

# the clock edits' guards (flow/cribyn_tex/clock_edits.tcl) on the placed
# bank: a register hung from behind its clock gate onto tex_clk, and a held
# cell with its supply pins on no net, must each stop the run; edits within
# a gate's domain pass
clock-edits-check:
	! CLOCK_EDITS_CASE=moved CLOCK_EDITS_ARGS=$(BANK_RESULTS)/3_place.odb \
	  openroad -no_init -no_splash -exit tests/cases/clock_edits_gating.tcl
	! CLOCK_EDITS_CASE=unjoined CLOCK_EDITS_ARGS=$(BANK_RESULTS)/3_place.odb \
	  openroad -no_init -no_splash -exit tests/cases/clock_edits_gating.tcl
	CLOCK_EDITS_CASE=kept CLOCK_EDITS_ARGS=$(BANK_RESULTS)/3_place.odb \
	  openroad -no_init -no_splash -exit tests/cases/clock_edits_gating.tcl

checks: xcheck late-select-equiv scan-flush floorplan-check placed-check cell-audit supply-stack-trim clock-edits-check

# constraints and taps before routing
early:
	signoff run signoff/tex_bank.toml --early $(BANK_RESULTS)/3_place.odb -j $(THREADS) --out $(BUILD)/signoff/tex_bank.early
	signoff run signoff/cribyn_tex.toml --early $(TOP_RESULTS)/1_2_yosys.v -D BANK_VIEWS=$(BUILD)/tex_bank_views -j $(THREADS) --out $(BUILD)/signoff/cribyn_tex.early

# flow to placement of the bank, then the top's synthesis behind it
flow-ci:
	$(MAKE) -C flow bank-place
	$(MAKE) -C flow top-synth TOP_PLAN_VIEWS=$(CURDIR)/$(BUILD)/tex_bank_views

# the testbench runs beside the flow, then the checks that need its databases
ci:
	$(MAKE) -j 2 function flow-ci
	$(MAKE) checks early

# timing across the hierarchy, each mode at each corner
FLAT_TIMING_RUN = sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl
FLAT_TIMING_NETLISTS = -top_netlist $(TOP_FINAL_RESULTS)/6_final.v -bank_netlist $(BANK_FINAL_RESULTS)/6_final.v

flat-timing:
	! FLAT_TIMING_ARGS="$(FLAT_TIMING_NETLISTS) -top_spef $(TOP_FINAL_RESULTS)/6_final.spef \
	  -bank_spef tests/cases/flat_bank_one_net.spef -sdc flow/cribyn_tex/func.sdc -corner slow" $(FLAT_TIMING_RUN)
	status=0; \
	for mode in func shift; do for corner in slow fast typical; do \
	  FLAT_TIMING_ARGS="$(FLAT_TIMING_NETLISTS) -top_spef $(TOP_FINAL_RESULTS)/6_final.spef \
	    -bank_spef $(BANK_FINAL_RESULTS)/6_final.spef -sdc flow/cribyn_tex/$$mode.sdc -corner $$corner" \
	    $(FLAT_TIMING_RUN) || status=1; \
	done; done; exit $$status

# clock trees, the bank's first, so that the top adds its insertion delay
CLOCK_SKEW ?= 91
CLOCK_REPORT_RUN = openroad -no_init -no_splash -threads 2 -exit scripts/clock_report.tcl
tree_database = $(lastword $(wildcard $(1)/4_cts.odb $(1)/6_final.odb))
tree_parasitics = $(if $(wildcard $(1)/6_final.odb),-spef $(1)/6_final.spef)

clock-report:
	mkdir -p $(BUILD)/checks/clock_report
	SINK_ON_PORT_ARGS="$(call tree_database,$(BANK_FINAL_RESULTS)) $(BUILD)/checks/clock_report/sink_on_port.odb" \
	  openroad -no_init -no_splash -exit tests/cases/clock_sink_on_port.tcl
	! CLOCK_REPORT_ARGS="-odb $(BUILD)/checks/clock_report/sink_on_port.odb -sdc flow/tex_bank/func.sdc \
	  -corner slow -skew 100000" $(CLOCK_REPORT_RUN)
	set -o pipefail; status=0; \
	for corner in slow fast; do \
	  CLOCK_REPORT_ARGS="-odb $(call tree_database,$(BANK_FINAL_RESULTS)) $(call tree_parasitics,$(BANK_FINAL_RESULTS)) \
	    -sdc flow/tex_bank/func.sdc -corner $$corner -skew $(CLOCK_SKEW)" \
	    $(CLOCK_REPORT_RUN) | tee $(BUILD)/checks/clock_report/tex_bank_$$corner.log || status=1; \
	  CLOCK_REPORT_ARGS="-odb $(call tree_database,$(TOP_FINAL_RESULTS)) $(call tree_parasitics,$(TOP_FINAL_RESULTS)) \
	    -sdc flow/cribyn_tex/func.sdc -corner $$corner -libs build/tex_bank_final_views/tex_bank_$$corner.lib \
	    -bank_insertion $(BUILD)/checks/clock_report/tex_bank_$$corner.log -skew $(CLOCK_SKEW)" \
	    $(CLOCK_REPORT_RUN) || status=1; \
	done; exit $$status

# area of the newest placed or final database of each level
UTILIZATION_LIMIT ?= 70
UTILIZATION_RUN = openroad -no_init -no_splash -threads 2 -exit scripts/utilization.tcl
newest_database = $(lastword $(sort $(wildcard $(1)/[3-6]_*.odb)))

utilization:
	mkdir -p $(BUILD)/checks/utilization
	UNPLACE_ARGS="$(call newest_database,$(BANK_FINAL_RESULTS)) $(BUILD)/checks/utilization/unplaced.odb" \
	  openroad -no_init -no_splash -exit tests/cases/util_unplaced_cell.tcl
	! UTILIZATION_ARGS="-odb $(BUILD)/checks/utilization/unplaced.odb -max 100" $(UTILIZATION_RUN)
	UTILIZATION_ARGS="-odb $(call newest_database,$(BANK_FINAL_RESULTS)) -max $(UTILIZATION_LIMIT)" $(UTILIZATION_RUN)
	UTILIZATION_ARGS="-odb $(call newest_database,$(TOP_FINAL_RESULTS)) -max $(UTILIZATION_LIMIT)" $(UTILIZATION_RUN)

include mk/handoff.mk

# the top's feed points for the static drop, generated from its floorplan
# into a committed file (signoff/cribyn_tex.feed.toml)
feed-points:
	FEED_POINTS_ARGS="$(TOP_RESULTS)/2_floorplan.odb M9 30 signoff/cribyn_tex.feed.toml" \
	  openroad -no_init -no_splash -exit scripts/feed_points.tcl
