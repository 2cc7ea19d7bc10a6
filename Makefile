SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4
TEST ?= workload
export TERM := xterm
export TMPDIR := /tmp

BANK_RESULTS := $(BUILD)/tex_bank/results/asap7/tex_bank/base
TOP_RESULTS := $(BUILD)/cribyn_tex/results/asap7/cribyn_tex/base

.PHONY: all lint sim bench function model bank-place bank top-place checks \
        xcheck scan-flush floorplan-check placed-check cell-audit early flow-ci ci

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

scan-flush:
	tclsh scripts/scan_flush.tcl -netlist tests/cases/scan_good_netlist.v -top scan_toy -chains 2 -work $(BUILD)/checks/scan_flush_good
	! tclsh scripts/scan_flush.tcl -netlist tests/cases/scan_broken_netlist.v -top scan_toy -chains 2 -work $(BUILD)/checks/scan_flush_broken
	tclsh scripts/scan_flush.tcl -odb $(BANK_RESULTS)/3_place.odb -top tex_bank -chains 8 \
	  -models sim/fakeram_256x128.v -bound 1024 -work $(BUILD)/checks/scan_flush_bank

floorplan-check:
	FLOORPLAN_CHECK_ARGS="-odb $(BANK_RESULTS)/3_place.odb -config flow/tex_bank/config.mk \
	  -pins {west flow/tex_bank/pins_west.txt east flow/tex_bank/pins_east.txt} -chains 8 -max_layer M5 \
	  -macro_master fakeram_256x128" openroad -no_init -no_splash -exit scripts/floorplan_check.tcl
	! FLOORPLAN_CHECK_ARGS="-odb $(BANK_RESULTS)/3_place.odb -config tests/cases/floorplan_bad_config.mk \
	  -pins {west flow/tex_bank/pins_west.txt east flow/tex_bank/pins_east.txt} -chains 8 -max_layer M5 \
	  -macro_master fakeram_256x128" openroad -no_init -no_splash -exit scripts/floorplan_check.tcl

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

checks: xcheck scan-flush floorplan-check placed-check cell-audit

# constraints and taps before routing
early:
	signoff run signoff/tex_bank.toml --early $(BANK_RESULTS)/3_place.odb -j $(THREADS) --out $(BUILD)/signoff/tex_bank.early
	signoff run signoff/cribyn_tex.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(THREADS) --out $(BUILD)/signoff/cribyn_tex.early

# flow to placement of the bank, then the top's synthesis behind it
flow-ci:
	$(MAKE) -C flow bank-place
	$(MAKE) -C flow top-synth

# the testbench runs beside the flow, then the checks that need its databases
ci:
	$(MAKE) -j 2 function flow-ci
	$(MAKE) checks early
