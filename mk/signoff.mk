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

# one whole sign-off run at a time, since each takes most of the memory
signoff-runs:
	status=0; \
	for outline in $(SIGNOFF_OUTLINES); do \
	  $(SIGNOFF_RUN) -D variant=$$outline --out $(SIGNOFF_DIR)/$$outline || status=1; \
	done; \
	exit $$status

own-checks: own-checks-base own-checks-strip own-checks-both

own-checks-%:
	status=0; \
	$(MAKE) scan-shift VARIANT=$* SCAN_DEF=build/$*/final.def SCAN_TABLE=build/$*/scan_chains.tsv || status=1; \
	$(MAKE) check-floorplan VARIANT=$* PLACED_DEF=build/$*/final.def || status=1; \
	$(MAKE) clock-report VARIANT=$* || status=1; \
	$(MAKE) vt-check VARIANT=$* || status=1; \
	exit $$status

own-checks-both:
	$(MAKE) xcheck
	$(MAKE) compare-pins STRIP_STAGE=final
	$(MAKE) eq-strip STRIP_STAGE=final

# the specification allows at most 32% of the cells in SLVT
vt-check:
	python3 scripts/check_vt.py build/$(VARIANT)/final.v

# the check must refuse a netlist with two SLVT cells of three
vt-case:
	! python3 scripts/check_vt.py tests/cases/vt_slvt_heavy.v
