include tools/checks.mk

SIGNOFF_CONFIG := signoff/lpm_slice.toml
SIGNOFF_RUN := signoff run $(SIGNOFF_CONFIG) -j 4
VARIANT ?= base
PLACED_DEF ?= build/$(VARIANT)/global.def
FLOORPLAN_CHECK = $(LAYOUT_SCRIPT_CMD) scripts/check_floorplan.tcl

.PHONY: bench early check-floorplan floorplan-case ci

bench:
	$(SIGNOFF_RUN) --only lock,design,bench --out build/signoff_bench

early:
	$(SIGNOFF_RUN) -D variant=$(VARIANT) --early $(PLACED_DEF) --out build/$(VARIANT)/early

check-floorplan:
	VARIANT=$(VARIANT) DERIVATIVE=$(DERIVATIVE) TOP=$(TOP) FLOORPLAN_DEF=$(PLACED_DEF) $(FLOORPLAN_CHECK)

# the check must refuse a west pin in the bottom quarter and a turned macro,
# and in the derivative a core off 2:1, a bank B macro with its pins east,
# rows without taps beside a macro and two pins out of release 1.2's order
floorplan-case:
	@mkdir -p build/cases
	! VARIANT=base FLOORPLAN_DEF=tests/cases/floorplan_misses.def $(FLOORPLAN_CHECK) > build/cases/floorplan_misses.log 2>&1
	grep "MISS port key_valid lies .* in the bottom quarter" build/cases/floorplan_misses.log
	grep "MISS macro .* is turned (R90)" build/cases/floorplan_misses.log
	! VARIANT=base DERIVATIVE=16k TOP=lpm_slice_16k FLOORPLAN_DEF=tests/cases/floorplan_16k_misses.def $(FLOORPLAN_CHECK) \
	  > build/cases/floorplan_16k_misses.log 2>&1
	grep "MISS core ratio 1.20, the target is 2:1" build/cases/floorplan_16k_misses.log
	grep "MISS macro u_leaf_stage.u_sram_b0.u_macro has its pins east, not west" build/cases/floorplan_16k_misses.log
	grep "MISS macro u_leaf_stage.u_sram_b1.u_macro leaves 5.00 um of rows to the south core edge" build/cases/floorplan_16k_misses.log
	grep "MISS the west pins leave release 1.2's order at key_vrf.1., where key_vrf.0. stands" build/cases/floorplan_16k_misses.log

# Release 1.0's function and flow, then the 16k derivative's function and
# flow. The checks of the 1.1 and 1.2 RTL and of the 1.25 GHz grade left CI
# for ci-releases to keep it near 20 minutes; the sign-off runs of make
# signoff, signoff-1.1 and signoff-1.2 hold them too.
ci:
	$(SIGNOFF_RUN) --only lock,design,bench,mutants,coverage --out build/ci/signoff
	$(MAKE) ci-flow VARIANT=base
	$(MAKE) eq VARIANT=base
	$(SIGNOFF_RUN) --early build/base/global.def --out build/ci/early
	$(MAKE) check-floorplan VARIANT=base PLACED_DEF=build/base/global.def
	$(MAKE) floorplan-case
	$(MAKE) scan-shift VARIANT=base SCAN_DEF=build/base/global.def
	$(MAKE) xcheck SCAN_DEF=build/base/global.def
	$(MAKE) bank-check VARIANT=base
	$(MAKE) bank-check-bad VARIANT=base
	$(MAKE) ci-16k

.PHONY: ci-releases

ci-releases:
	$(MAKE) ci-1250
	$(MAKE) eco-source
	signoff run signoff/lpm_slice_eco.toml -j 4 --only lock,design,bench,mutants,coverage --out build/ci/signoff_1.1
	$(MAKE) eco12-source
	signoff run signoff/lpm_slice_1.2.toml -j 4 --only lock,design,bench,mutants,coverage --out build/ci/signoff_1.2

GRADE_SIGNOFF_RUN := signoff run signoff/lpm_slice_1250.toml -j 4

.PHONY: ci-1250

ci-1250:
	$(MAKE) grade-source
	$(GRADE_SIGNOFF_RUN) --only lock,design,bench,mutants,coverage --out build/ci/signoff_1250
	$(MAKE) ci-flow GRADE=1250 VARIANT=base
	$(MAKE) ci-flow GRADE=1250 VARIANT=strip
	$(MAKE) eq GRADE=1250 VARIANT=strip
	$(GRADE_SIGNOFF_RUN) -D variant=base --early build/1250/base/global.def --out build/ci/early_1250_base
	$(GRADE_SIGNOFF_RUN) -D variant=strip --early build/1250/strip/global.def --out build/ci/early_1250_strip
	$(MAKE) check-floorplan GRADE=1250 VARIANT=base PLACED_DEF=build/1250/base/global.def
	$(MAKE) check-floorplan GRADE=1250 VARIANT=strip PLACED_DEF=build/1250/strip/global.def

DERIVATIVE_SIGNOFF_RUN := signoff run signoff/lpm_slice_16k.toml -j 4

.PHONY: ci-16k

ci-16k:
	$(MAKE) source-16k
	$(DERIVATIVE_SIGNOFF_RUN) --only lock,design,bench,mutants,coverage --out build/ci/signoff_16k
	$(MAKE) ci-flow DERIVATIVE=16k
	$(MAKE) eq DERIVATIVE=16k
	$(DERIVATIVE_SIGNOFF_RUN) --early build/16k/global.def --out build/ci/early_16k
	$(MAKE) check-floorplan DERIVATIVE=16k PLACED_DEF=build/16k/global.def
