# both outlines from a clean checkout to GDS, the sign-off command on each,
# then the project's own checks; every step runs, and any failure fails
SIGNOFF_OUTLINES := base strip
SIGNOFF_DIR := build/signoff

.PHONY: signoff signoff-layouts signoff-runs own-checks own-checks-both \
	vt-check vt-case

signoff:
	$(MAKE) signoff-layouts
	status=0; \
	$(MAKE) signoff-runs || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

signoff-layouts:
	$(MAKE) gds VARIANT=base
	$(MAKE) gds VARIANT=strip

# the two outlines side by side, four cores each; SIGNOFF_FLAGS=--record
# writes the figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff-runs:
	@mkdir -p $(dir $(SIGNOFF_DIR))
	status=0; pids=""; \
	for outline in $(SIGNOFF_OUTLINES); do \
	  $(SIGNOFF_RUN) -D variant=$$outline $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$$outline \
	    > $(SIGNOFF_DIR)_$$outline.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do \
	  wait $$pid || status=1; \
	done; \
	for outline in $(SIGNOFF_OUTLINES); do \
	  tail -3 $(SIGNOFF_DIR)_$$outline.log; \
	done; \
	exit $$status

own-checks: own-checks-base own-checks-strip own-checks-both

own-checks-%:
	status=0; \
	$(MAKE) scan-shift VARIANT=$* SCAN_DEF=build/$*/final.def SCAN_TABLE=build/$*/scan_chains.tsv || status=1; \
	$(MAKE) check-floorplan VARIANT=$* PLACED_DEF=build/$*/final.def || status=1; \
	$(MAKE) clock-report VARIANT=$* || status=1; \
	$(MAKE) vt-check VARIANT=$* || status=1; \
	$(MAKE) clock-cells VARIANT=$* || status=1; \
	exit $$status

own-checks-both:
	status=0; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) compare-pins STRIP_STAGE=final || status=1; \
	$(MAKE) eq-strip STRIP_STAGE=final || status=1; \
	$(MAKE) views-both || status=1; \
	exit $$status

# the specification allows at most 32% of the cells in SLVT
vt-check:
	python3 scripts/check_vt.py build/$(VARIANT)/final.v

# the check must refuse a netlist with two SLVT cells of three
vt-case:
	! python3 scripts/check_vt.py tests/cases/vt_slvt_heavy.v

# more draws of the DRC windows on one outline, and the windows that the
# whole sign-off's draw and these covered together
DRC_SEEDS := 1 2 3 4
DRC_DRAWS_DIR := build/drc_draws

.PHONY: drc-draws

drc-draws:
	@mkdir -p $(DRC_DRAWS_DIR)
	for seed in $(DRC_SEEDS); do \
	  $(SIGNOFF_RUN) -D variant=$(VARIANT) --only drc --seed $$seed --out $(DRC_DRAWS_DIR)/$(VARIANT)_seed$$seed \
	    > $(DRC_DRAWS_DIR)/$(VARIANT)_seed$$seed.log 2>&1 || exit 1; \
	done
	python3 scripts/drc_windows.py build/$(VARIANT)/final.def $(SIGNOFF_DIR)/$(VARIANT) \
	  $(addprefix $(DRC_DRAWS_DIR)/$(VARIANT)_seed,$(DRC_SEEDS))
