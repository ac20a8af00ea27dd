# The ECO of release 1.1 starts from the final layouts of release 1.0, which
# make rebuilds from the frozen sources. The sums are those of the final DEFs
# of release 1.0's release run, and any other start stops the ECO.
RELEASE_1_0_SUMS := eco/release_1.0.md5

.PHONY: release-1.0-check release-1.0-check-bad

release-1.0-check:
	md5sum --check --strict $(RELEASE_1_0_SUMS)

# one outline, before its ECO
release-1.0-check-%:
	grep " build/$*/final.def$$" $(RELEASE_1_0_SUMS) | md5sum --check --strict

# the check must refuse a base layout with one cell moved by one unit
release-1.0-check-bad:
	@mkdir -p build/cases
	awk -f tests/cases/start_moved.awk build/base/final.def > build/cases/start_moved.def
	! cmp -s build/base/final.def build/cases/start_moved.def
	sed 's|build/base/final.def|build/cases/start_moved.def|' $(RELEASE_1_0_SUMS) > build/cases/start_moved.md5
	! md5sum --check --strict build/cases/start_moved.md5

# Own checks of the release 1.1 layouts, on the ECO's layouts and the patched
# sources as they stand. A check must never remake a 1.0 stage, so the 1.0
# files that a shared rule names are given to make as old (-o).
LAYOUT_1_1 = $(RELEASE_1_1)/$(VARIANT)
RTL_1_1 = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SOURCE)/design.json"))["files"]))')

# the bench files of the patched copy
BENCH_1_1 = SRAM_MODELS="$(addprefix $(ECO_SOURCE)/,$(SRAM_MODELS))" ICG_MODEL=$(ECO_SOURCE)/$(ICG_MODEL) \
	XCHECK_TB=$(ECO_SOURCE)/$(XCHECK_TB) SCAN_SOURCES="$(addprefix $(ECO_SOURCE)/,$(SCAN_SOURCES))"

.PHONY: own-checks-1.1 own-checks-1.1-both clock-report-1.1 clock-cells-1.1 pins-kept-1.1 pins-kept-1.1-bad \
	eq-final eq-final-1.1 eq-final-1.1-bad views-1.1

own-checks-1.1: own-checks-1.1-base own-checks-1.1-strip own-checks-1.1-both

own-checks-1.1-%:
	status=0; \
	$(MAKE) scan-shift VARIANT=$* SCAN_DEF=$(RELEASE_1_1)/$*/final.def SCAN_TABLE=$(RELEASE_1_1)/$*/scan_chains.tsv \
	  SIM_DIR=$(RELEASE_1_1)/$*/sim $(BENCH_1_1) || status=1; \
	$(MAKE) check-floorplan VARIANT=$* PLACED_DEF=$(RELEASE_1_1)/$*/final.def || status=1; \
	$(MAKE) clock-report-1.1 VARIANT=$* || status=1; \
	$(MAKE) vt-check VARIANT=$* VT_NETLIST=$(RELEASE_1_1)/$*/final.v || status=1; \
	$(MAKE) clock-cells-1.1 VARIANT=$* || status=1; \
	$(MAKE) pins-kept-1.1 VARIANT=$* || status=1; \
	$(MAKE) eq-final-1.1 VARIANT=$* || status=1; \
	exit $$status

own-checks-1.1-both:
	status=0; \
	$(MAKE) xcheck VARIANT=base RTL="$(RTL_1_1)" SYNTH_NETLIST=$(ECO_SYNTH)/synth.v \
	  SCAN_DEF=$(RELEASE_1_1)/base/final.def SCAN_TABLE=$(RELEASE_1_1)/base/scan_chains.tsv \
	  SIM_DIR=$(RELEASE_1_1)/base/sim $(BENCH_1_1) || status=1; \
	$(MAKE) compare-pins STRIP_LAYOUTS=$(RELEASE_1_1) STRIP_STAGE=final || status=1; \
	$(MAKE) eq-strip STRIP_LAYOUTS=$(RELEASE_1_1) STRIP_STAGE=final || status=1; \
	$(MAKE) views-1.1 || status=1; \
	$(MAKE) frozen-except-check || status=1; \
	$(MAKE) bank-check-1.1 || status=1; \
	exit $$status

# the bank clock-gate check with the 1.1 RTL and testbench
.PHONY: bank-check-1.1

bank-check-1.1:
	$(MAKE) bank-check RTL="$(RTL_1_1)" BANK_DESIGN=$(ECO_SOURCE)/design.json \
	  BANK_BENCH="$(ECO_SOURCE)/model/lpm_model_pkg.sv $(ECO_SOURCE)/tb/lpm_slice_tb.sv" BANK_DIR=$(RELEASE_1_1)/bank

# The Makefile's clock report would bring the 1.0 stages up to date first, so
# the script is called here on the ECO's DEF.
clock-report-1.1:
	CLOCK_DEF=$(LAYOUT_1_1)/final.def CLOCK_PARASITICS=extract CLOCK_REPORT=$(LAYOUT_1_1)/clocks.rpt \
		$(CLOCK_REPORT_CMD) scripts/report_clocks.tcl > $(LAYOUT_1_1)/clocks.log 2>&1 \
		|| { tail -30 $(LAYOUT_1_1)/clocks.log; exit 1; }
	@cat $(LAYOUT_1_1)/clocks.rpt

clock-cells-1.1:
	@mkdir -p $(LAYOUT_1_1)/checks
	$(FLOW_ENV) CLOCK_CELLS_DEF=$(LAYOUT_1_1)/final.def $(CLOCK_CELLS_CHECK) > $(LAYOUT_1_1)/checks/clock_cells.log 2>&1 \
		|| { grep -v "^\[" $(LAYOUT_1_1)/checks/clock_cells.log | tail -20; exit 1; }
	@grep "^clock cells:" $(LAYOUT_1_1)/checks/clock_cells.log

# The ECO keeps the die and every pin of its 1.0 layout, south pins
# included, so the die area and pin sections of the two DEFs must match line
# for line.
PINS_1_0 = build/$(VARIANT)/final.def
PINS_1_1 = $(LAYOUT_1_1)/final.def
PINS_DIR = $(LAYOUT_1_1)/checks
PIN_SECTION = sed -n -e '/^DIEAREA /p' -e '/^PINS /,/^END PINS/p' -e '/^END PINS/q'

pins-kept-1.1:
	@mkdir -p $(PINS_DIR)
	$(PIN_SECTION) $(PINS_1_0) > $(PINS_DIR)/pins_1.0.def
	$(PIN_SECTION) $(PINS_1_1) > $(PINS_DIR)/pins_1.1.def
	@grep -q "^DIEAREA " $(PINS_DIR)/pins_1.0.def && grep -q "^PINS [1-9]" $(PINS_DIR)/pins_1.0.def \
		|| { echo "MISS no die area or pins in $(PINS_1_0)"; exit 1; }
	@diff $(PINS_DIR)/pins_1.0.def $(PINS_DIR)/pins_1.1.def > $(PINS_DIR)/pins_kept.diff \
		|| { head -20 $(PINS_DIR)/pins_kept.diff; echo "MISS pins or die of $(PINS_1_1) differ from $(PINS_1_0)"; exit 1; }
	@echo "pins kept: die and $$(awk '$$1 == "PINS" { print $$2 }' $(PINS_DIR)/pins_1.0.def) pins of $(PINS_1_0) unchanged in $(PINS_1_1)"

# the check must refuse a west pin moved, an east pin on another layer and
# two south pins that trade places
PINS_BAD_DIR = build/cases/pins_kept_$(VARIANT)

pins-kept-1.1-bad:
	@mkdir -p $(PINS_BAD_DIR)
	$(PIN_SECTION) $(PINS_1_1) | awk -f tests/cases/pins_moved.awk > $(PINS_BAD_DIR)/moved.def
	! $(MAKE) pins-kept-1.1 PINS_1_1=$(PINS_BAD_DIR)/moved.def PINS_DIR=$(PINS_BAD_DIR) > $(PINS_BAD_DIR)/check.log 2>&1
	grep "^MISS pins or die of $(PINS_BAD_DIR)/moved.def differ" $(PINS_BAD_DIR)/check.log
	test $$(grep -c "^>" $(PINS_BAD_DIR)/pins_kept.diff) -eq 4

# Final netlists against the RTL of their release. These proofs cover the
# compare points that the sign-off's rtl check leaves to random cycles. Only
# the final DEF is read, and the placement and synthesis files that the eq
# rule names are not brought up to date.
EQ_FINAL = -o $(BUILD)/global.odb -o $(BUILD)/synth.v EQ_DEF=$(BUILD)/final.def EQ_DIR=$(BUILD)/eq_final
EQ_FINAL_1_1 = -o $(BUILD)/global.odb -o $(BUILD)/synth.v EQ_DEF=$(LAYOUT_1_1)/final.def EQ_DIR=$(LAYOUT_1_1)/eq_final \
	EQ_STAGES=$(ECO_SYNTH)/stages RTL="$(RTL_1_1)"

eq-final:
	$(MAKE) eq $(EQ_FINAL)

eq-final-1.1:
	$(MAKE) eq $(EQ_FINAL_1_1)

# The 1.1 proof must fail on the 1.0 final netlist, whose ERRLOG reads 0 in
# the tag and update bits.
EQ_FINAL_BAD_DIR = $(LAYOUT_1_1)/eq_final_bad

eq-final-1.1-bad:
	$(MAKE) eq-inputs $(EQ_FINAL_1_1) EQ_DEF=$(BUILD)/final.def EQ_DIR=$(EQ_FINAL_BAD_DIR)
	$(call eq_job,$(EQ_FINAL_BAD_DIR),$(ECO_SYNTH)/stages)
	status=0; ( $(call eq_run,$(EQ_FINAL_BAD_DIR)) ) || status=$$?; test $$status -eq $(EQ_NOT_EQUIVALENT)
	for bit in 19 20 21 22 23 24 25 26 27; do \
	  $(call eq_difference_at,$(EQ_FINAL_BAD_DIR),s_axi_rdata[$$bit]) && exit 0; \
	done; \
	exit 1

# hand-off views of both 1.1 outlines, each checked, and the abstracts' fixed
# edges, from the ECO's GDS as it stands
views-1.1:
	$(MAKE) -o $(RELEASE_1_1)/base/final.gds views views-check VARIANT=base VIEW_BUILD=$(RELEASE_1_1)/base
	$(MAKE) -o $(RELEASE_1_1)/strip/final.gds views views-check VARIANT=strip VIEW_BUILD=$(RELEASE_1_1)/strip
	$(PIN_COMPARE) $(RELEASE_1_1)/base/views/$(TOP).lef $(RELEASE_1_1)/strip/views/$(TOP).lef 0 $(STRIP_DEPTH) \
		> $(RELEASE_1_1)/strip/views/compare_pins.rpt 2>&1 || { cat $(RELEASE_1_1)/strip/views/compare_pins.rpt; exit 1; }
	@cat $(RELEASE_1_1)/strip/views/compare_pins.rpt

# The sign-off's frozen exceptions are committed per outline and must be
# those that the current netlist change gives.
FROZEN_EXCEPT_WRITE = python3 eco/write_frozen_except.py

.PHONY: frozen-except-check frozen-except-check-bad

frozen-except-check:
	for outline in $(SIGNOFF_OUTLINES); do \
	  $(FROZEN_EXCEPT_WRITE) $$outline $(RELEASE_1_1)/$$outline/netlist_change.rpt \
	    | cmp -s - signoff/lpm_slice_eco_$$outline.toml \
	    || { echo "MISS frozen exceptions of $$outline differ from its netlist change"; exit 1; }; \
	done
	@echo "frozen exceptions of $(SIGNOFF_OUTLINES) match their netlist changes"

# the check must refuse a netlist change that removes one more cell
frozen-except-check-bad:
	@mkdir -p build/cases
	awk -f tests/cases/removed_one_more.awk $(RELEASE_1_1)/base/netlist_change.rpt > build/cases/netlist_change.rpt
	! cmp -s $(RELEASE_1_1)/base/netlist_change.rpt build/cases/netlist_change.rpt
	! { $(FROZEN_EXCEPT_WRITE) base build/cases/netlist_change.rpt | cmp -s - signoff/lpm_slice_eco_base.toml; }
