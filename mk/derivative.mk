# The 16k derivative is built from the sources of release 1.2 with patches of
# its own: a copy of the frozen sources with the 1.1, 1.2 and derivative
# patches, named by design_16k.json.
DERIVATIVE_SOURCE := build/16k/source
DERIVATIVE_PATCHES := $(wildcard derivative/lpm_slice_16k_rtl.patch derivative/lpm_slice_16k_bench.patch \
	derivative/lpm_slice_16k_checks.patch)
DERIVATIVE_CONFIG := signoff/lpm_slice_16k.toml
DERIVATIVE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_16k.json"))["files"]))')

.PHONY: source-16k source-1.2

# the sources of release 1.2 alone, from which the derivative's patches are made
source-1.2:
	rm -rf build/16k/source_1.2 && mkdir -p build/16k/source_1.2
	cp -r rtl tb model design.json build/16k/source_1.2/
	for patch in $(ECO_PATCHES) $(ECO12_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d build/16k/source_1.2 < $$patch || exit 1; \
	done

# The copy is made anew in a folder of its own on every call, and replaces
# the last one only when its content differs. Later stages follow its content.
source-16k:
	@mkdir -p $(dir $(DERIVATIVE_SOURCE))
	copy=$$(mktemp -d $(DERIVATIVE_SOURCE).XXXXXX) && \
	cp -r rtl tb model design.json $$copy/ && \
	for patch in $(ECO_PATCHES) $(ECO12_PATCHES) $(DERIVATIVE_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $$copy < $$patch || { rm -rf $$copy; exit 1; }; \
	done && \
	if diff -r -q $$copy $(DERIVATIVE_SOURCE) > /dev/null 2>&1; then \
	  rm -rf $$copy; \
	else \
	  rm -rf $(DERIVATIVE_SOURCE) && mv $$copy $(DERIVATIVE_SOURCE); \
	fi

ifneq ($(DERIVATIVE),)
$(BUILD)/synth.sum: source-16k
endif

.PHONY: bench-16k

# testbench runs of the derivative's sources
bench-16k: source-16k
	signoff run $(DERIVATIVE_CONFIG) -j 4 --only lock,design,bench --out build/16k/signoff_bench

# Own checks of the derivative's final layout, with the benches of the copy
DERIVATIVE_LAYOUT := build/16k
DERIVATIVE_BENCH = SRAM_MODELS="$(addprefix $(DERIVATIVE_SOURCE)/,$(SRAM_MODELS))" \
	ICG_MODEL=$(DERIVATIVE_SOURCE)/$(ICG_MODEL) XCHECK_TB=$(DERIVATIVE_SOURCE)/$(XCHECK_TB) \
	SCAN_SOURCES="$(addprefix $(DERIVATIVE_SOURCE)/,$(SCAN_SOURCES))"

.PHONY: own-checks-16k eq-final-16k bank-check-16k bank-check-16k-bad bank-check-16k-bad-pair

own-checks-16k:
	status=0; \
	$(MAKE) scan-shift DERIVATIVE=16k SCAN_DEF=$(DERIVATIVE_LAYOUT)/final.def \
	  SCAN_TABLE=$(DERIVATIVE_LAYOUT)/scan_chains.tsv $(DERIVATIVE_BENCH) || status=1; \
	$(MAKE) check-floorplan DERIVATIVE=16k PLACED_DEF=$(DERIVATIVE_LAYOUT)/final.def || status=1; \
	$(MAKE) clock-report DERIVATIVE=16k || status=1; \
	$(MAKE) vt-check VT_NETLIST=$(DERIVATIVE_LAYOUT)/final.v || status=1; \
	$(MAKE) clock-cells DERIVATIVE=16k || status=1; \
	$(MAKE) xcheck DERIVATIVE=16k SCAN_DEF=$(DERIVATIVE_LAYOUT)/final.def \
	  SCAN_TABLE=$(DERIVATIVE_LAYOUT)/scan_chains.tsv $(DERIVATIVE_BENCH) || status=1; \
	$(MAKE) bank-check-16k || status=1; \
	$(MAKE) eq-final-16k || status=1; \
	exit $$status

# the final netlist against the derivative's sources
eq-final-16k:
	$(MAKE) eq DERIVATIVE=16k EQ_DEF=$(DERIVATIVE_LAYOUT)/final.def EQ_DIR=$(DERIVATIVE_LAYOUT)/eq_final

# the bank clock-gate check on the derivative's sources, whose leaf stage
# has a checker for each pair
DERIVATIVE_BANK = DERIVATIVE=16k BANK_DESIGN=design_16k.json BANK_CHECKERS=5 \
	SRAM_MODELS="$(addprefix $(DERIVATIVE_SOURCE)/,$(SRAM_MODELS))" ICG_MODEL=$(DERIVATIVE_SOURCE)/$(ICG_MODEL) \
	BANK_BENCH="$(DERIVATIVE_SOURCE)/model/lpm_model_pkg.sv $(DERIVATIVE_SOURCE)/tb/lpm_slice_tb.sv" \
	BANK_CHECKER=$(DERIVATIVE_SOURCE)/tb/bank/bank_check.sv BANK_DIR=$(DERIVATIVE_LAYOUT)/bank

bank-check-16k: source-16k
	$(MAKE) bank-check $(DERIVATIVE_BANK)

bank-check-16k-bad: source-16k
	$(MAKE) bank-check-bad $(DERIVATIVE_BANK) BANK_BAD_STAGE=$(DERIVATIVE_SOURCE)/rtl/lpm_top_stage.sv

# the check must also fail when pair 0's compare register is loaded for a
# pass to either pair, which changes no port
bank-check-16k-bad-pair: source-16k tests/cases/leaf_pair0_always_loaded.sed
	@mkdir -p $(DERIVATIVE_LAYOUT)/bank/bad_pair
	sed -f tests/cases/leaf_pair0_always_loaded.sed $(DERIVATIVE_SOURCE)/rtl/lpm_leaf_stage.sv \
		> $(DERIVATIVE_LAYOUT)/bank/bad_pair/lpm_leaf_stage.sv
	! cmp -s $(DERIVATIVE_SOURCE)/rtl/lpm_leaf_stage.sv $(DERIVATIVE_LAYOUT)/bank/bad_pair/lpm_leaf_stage.sv
	! $(MAKE) bank-check $(DERIVATIVE_BANK) BANK_DIR=$(DERIVATIVE_LAYOUT)/bank/bad_pair/runs \
		RTL="$(patsubst $(DERIVATIVE_SOURCE)/rtl/lpm_leaf_stage.sv,$(DERIVATIVE_LAYOUT)/bank/bad_pair/lpm_leaf_stage.sv,$(DERIVATIVE_RTL))" \
		> $(DERIVATIVE_LAYOUT)/bank/bad_pair/check.log 2>&1
	grep -m 1 "u_pair0_bank_check: bank clocked at .* with no pass for the stage" $(DERIVATIVE_LAYOUT)/bank/bad_pair/runs/*.log
