BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES := func shift
HANDOFF_THREADS ?= 2

# each level is taken after its ECO stage (flow/tex_bank/eco.tcl,
# flow/cribyn_tex/eco.tcl), the variant that the flow finishes with
level_results = $(BUILD)/$(1)/results/asap7/$(1)/eco

.PHONY: handoff handoff-tex_bank handoff-cribyn_tex signoff scan-flush-final

# views of each level, written from its final database
define HANDOFF_VIEWS_TCL
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

set output $::env(HANDOFF_OUT)
set ::clock_tree_built 1
if {[string match *.lib $output]} {
  # Both levels' constraints set port drivers, which write_timing_model
  # would count into every arc from the clock port, so they are dropped.
  proc set_driving_cell {args} {}
}
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

if {[string match *.sdc $output]} {
  write_sdc $output
} else {
  # the model would otherwise carry the clock's source latency
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name [file rootname [file tail $output]] $output
}
if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
if {[info exists ::env(HANDOFF_PG_NETLIST)]} {
  write_verilog -include_pwr_gnd $::env(HANDOFF_PG_NETLIST)
}
endef

# taken unexpanded, so that the script keeps its own dollar signs
export HANDOFF_VIEWS_TEXT := $(value HANDOFF_VIEWS_TCL)

$(HANDOFF)/views.tcl: mk/handoff.mk
	mkdir -p $(@D)
	printf '%s\n' "$$HANDOFF_VIEWS_TEXT" > $@

# one openroad session for each corner and for each mode, through the flow's own environment
# The top's configuration lists no typical libraries, so they are given here,
# and the top reads the routed bank's views.
handoff_make = $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/$(HANDOFF)/work/$(1) FLOW_VARIANT=handoff NUM_CORES=$(HANDOFF_THREADS) \
  RUN_SCRIPT=$(CURDIR)/$(HANDOFF)/views.tcl \
  $(if $(filter cribyn_tex,$(1)),BANK_VIEWS=$(CURDIR)/$(BUILD)/tex_bank_final_views \
    TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(MEMORY_LIBS) $$(BANK_VIEWS)/tex_bank_typical.lib') \
  HANDOFF_ODB=$(CURDIR)/$(call level_results,$(1))/6_final.odb \
  HANDOFF_SPEF=$(CURDIR)/$(call level_results,$(1))/6_final.spef
define handoff_views
	$(call handoff_make,$(1)) CORNERS=$(2) HANDOFF_SDC=$(CURDIR)/flow/$(1)/func.sdc \
	  HANDOFF_OUT=$(CURDIR)/$(HANDOFF)/$(1)/$(1)_$(2).lib RUN_LOG_NAME_STEM=liberty_$(2) \
	  $(if $(filter slow,$(2)),HANDOFF_LEF=$(CURDIR)/$(HANDOFF)/$(1)/$(1).lef \
	    HANDOFF_PG_NETLIST=$(CURDIR)/$(HANDOFF)/$(1)/$(1)_pg.v) run

endef
define handoff_constraints
	$(call handoff_make,$(1)) CORNERS=slow HANDOFF_SDC=$(CURDIR)/flow/$(1)/$(2).sdc \
	  HANDOFF_OUT=$(CURDIR)/$(HANDOFF)/$(1)/$(1)_$(2).sdc RUN_LOG_NAME_STEM=sdc_$(2) run

endef

handoff: handoff-tex_bank handoff-cribyn_tex

handoff-tex_bank handoff-cribyn_tex: handoff-%: $(HANDOFF)/views.tcl
	rm -rf $(HANDOFF)/$*
	mkdir -p $(HANDOFF)/$*
	cp $(call level_results,$*)/6_final.gds $(HANDOFF)/$*/$*.gds
	cp $(call level_results,$*)/6_final.v $(HANDOFF)/$*/$*.v
	cp $(call level_results,$*)/6_final.spef $(HANDOFF)/$*/$*.spef
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_views,$*,$(corner)))
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_constraints,$*,$(mode)))
	ls -l $(HANDOFF)/$*

# every level from its sources, the sign-off command, then the own checks
signoff:
	$(MAKE) -C flow bank-final
	$(MAKE) -C flow bank-eco
	$(MAKE) -C flow bank-final-views
	$(MAKE) -C flow top-final
	$(MAKE) -C flow top-eco
	signoff run signoff/tex_bank.toml -j $(THREADS) --out $(BUILD)/signoff/tex_bank
	signoff run signoff/cribyn_tex.toml -j $(THREADS) --out $(BUILD)/signoff/cribyn_tex
	$(MAKE) xcheck
	$(MAKE) scan-flush-final
	$(MAKE) flat-timing clock-report utilization cell-audit-final floorplan-check-top

# a shift through every chain of both final netlists: the bank's eight, then
# the top's forty, with the banks linked from their own netlist
scan-flush-final:
	tclsh scripts/scan_flush.tcl -netlist $(call level_results,tex_bank)/6_final.v -top tex_bank -chains 8 \
	  -models sim/fakeram_256x128.v -bound 1024 -work $(BUILD)/checks/scan_flush_bank_final
	tclsh scripts/scan_flush.tcl -netlist $(call level_results,cribyn_tex)/6_final.v -top cribyn_tex -chains 40 \
	  -groups "8 32" -clocks "tex_clk cfg_clk" -bound 2048 -work $(BUILD)/checks/scan_flush_top_final \
	  -models "$(call level_results,tex_bank)/6_final.v sim/fakeram_256x128.v sim/fakeregfile_128x64.v sim/fakeram7_64x256.v"
