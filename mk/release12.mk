# Own checks of the release 1.2 layouts, on the ECO's layouts and the patched
# sources as they stand, through the 1.1 rules with the 1.2 files
LAYOUT_1_2 = $(RELEASE_1_2)/$(VARIANT)
RTL_1_2 = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO12_SOURCE)/design.json"))["files"]))')

BENCH_1_2 = SRAM_MODELS="$(addprefix $(ECO12_SOURCE)/,$(SRAM_MODELS))" ICG_MODEL=$(ECO12_SOURCE)/$(ICG_MODEL) \
	XCHECK_TB=$(ECO12_SOURCE)/$(XCHECK_TB) SCAN_SOURCES="$(addprefix $(ECO12_SOURCE)/,$(SCAN_SOURCES))"

.PHONY: own-checks-1.2 own-checks-1.2-both eq-final-1.2 eq-final-1.2-bad views-1.2 bank-check-1.2

own-checks-1.2: own-checks-1.2-base own-checks-1.2-strip own-checks-1.2-both

own-checks-1.2-%:
	status=0; \
	$(MAKE) scan-shift VARIANT=$* SCAN_DEF=$(RELEASE_1_2)/$*/final.def SCAN_TABLE=$(RELEASE_1_2)/$*/scan_chains.tsv \
	  SIM_DIR=$(RELEASE_1_2)/$*/sim $(BENCH_1_2) || status=1; \
	$(MAKE) check-floorplan VARIANT=$* PLACED_DEF=$(RELEASE_1_2)/$*/final.def || status=1; \
	$(MAKE) clock-report-1.1 VARIANT=$* LAYOUT_1_1=$(RELEASE_1_2)/$* || status=1; \
	$(MAKE) vt-check VARIANT=$* VT_NETLIST=$(RELEASE_1_2)/$*/final.v || status=1; \
	$(MAKE) clock-cells-1.1 VARIANT=$* LAYOUT_1_1=$(RELEASE_1_2)/$* || status=1; \
	$(MAKE) pins-kept-1.1 VARIANT=$* PINS_1_0=$(RELEASE_1_1)/$*/final.def PINS_1_1=$(RELEASE_1_2)/$*/final.def \
	  PINS_DIR=$(RELEASE_1_2)/$*/checks || status=1; \
	$(MAKE) eq-final-1.2 VARIANT=$* || status=1; \
	exit $$status

own-checks-1.2-both:
	status=0; \
	$(MAKE) xcheck VARIANT=base RTL="$(RTL_1_2)" SYNTH_NETLIST=$(ECO12_SYNTH)/synth.v \
	  SCAN_DEF=$(RELEASE_1_2)/base/final.def SCAN_TABLE=$(RELEASE_1_2)/base/scan_chains.tsv \
	  SIM_DIR=$(RELEASE_1_2)/base/sim $(BENCH_1_2) || status=1; \
	$(MAKE) compare-pins STRIP_LAYOUTS=$(RELEASE_1_2) STRIP_STAGE=final || status=1; \
	$(MAKE) eq-strip STRIP_LAYOUTS=$(RELEASE_1_2) STRIP_STAGE=final || status=1; \
	$(MAKE) views-1.2 || status=1; \
	$(MAKE) bank-check-1.2 || status=1; \
	exit $$status

# the final netlist against the 1.2 RTL
EQ_FINAL_1_2 = -o $(BUILD)/global.odb -o $(BUILD)/synth.v EQ_DEF=$(LAYOUT_1_2)/final.def EQ_DIR=$(LAYOUT_1_2)/eq_final \
	EQ_STAGES=$(ECO12_SYNTH)/stages RTL="$(RTL_1_2)"

eq-final-1.2:
	$(MAKE) eq $(EQ_FINAL_1_2)

# The 1.2 proof must fail on the 1.1 final netlist, whose res_error stays low
# for a kind 3 half.
EQ_FINAL_1_2_BAD_DIR = $(LAYOUT_1_2)/eq_final_bad

eq-final-1.2-bad:
	$(MAKE) eq-inputs $(EQ_FINAL_1_2) EQ_DEF=$(RELEASE_1_1)/$(VARIANT)/final.def EQ_DIR=$(EQ_FINAL_1_2_BAD_DIR)
	$(call eq_job,$(EQ_FINAL_1_2_BAD_DIR),$(ECO12_SYNTH)/stages)
	status=0; ( $(call eq_run,$(EQ_FINAL_1_2_BAD_DIR)) ) || status=$$?; test $$status -eq $(EQ_NOT_EQUIVALENT)
	$(call eq_difference_at,$(EQ_FINAL_1_2_BAD_DIR),res_error)

# the bank clock-gate check with the 1.2 RTL and testbench
bank-check-1.2:
	$(MAKE) bank-check RTL="$(RTL_1_2)" BANK_DESIGN=$(ECO12_SOURCE)/design.json \
	  BANK_BENCH="$(ECO12_SOURCE)/model/lpm_model_pkg.sv $(ECO12_SOURCE)/tb/lpm_slice_tb.sv" BANK_DIR=$(RELEASE_1_2)/bank

# hand-off views of both 1.2 outlines, each checked, and the abstracts' fixed
# edges, from the ECO's GDS as it stands
views-1.2:
	$(MAKE) -o $(RELEASE_1_2)/base/final.gds views views-check VARIANT=base VIEW_BUILD=$(RELEASE_1_2)/base
	$(MAKE) -o $(RELEASE_1_2)/strip/final.gds views views-check VARIANT=strip VIEW_BUILD=$(RELEASE_1_2)/strip
	$(PIN_COMPARE) $(RELEASE_1_2)/base/views/$(TOP).lef $(RELEASE_1_2)/strip/views/$(TOP).lef 0 $(STRIP_DEPTH) \
		> $(RELEASE_1_2)/strip/views/compare_pins.rpt 2>&1 || { cat $(RELEASE_1_2)/strip/views/compare_pins.rpt; exit 1; }
	@cat $(RELEASE_1_2)/strip/views/compare_pins.rpt
