# Both releases of both outlines from a clean checkout to GDS, the sign-off
# command on each layout of the current release, then the project's own
# checks. Every check runs, and any failure fails.
SIGNOFF_OUTLINES := base strip
SIGNOFF_DIR := build/signoff
SIGNOFF_1_1_CONFIG := signoff/lpm_slice_eco.toml
SIGNOFF_1_1_DIR := build/signoff_1.1
SIGNOFF_1_2_CONFIG := signoff/lpm_slice_1.2.toml
SIGNOFF_1_2_DIR := build/signoff_1.2

.PHONY: signoff signoff-rebuild-1.2 signoff-1.0 signoff-1.1 signoff-1.2 signoff-layouts signoff-layouts-1.1 signoff-layouts-1.2 signoff-runs \
	signoff-runs-1.1 signoff-runs-1.2 own-checks own-checks-both vt-check vt-case

# Each ECO starts only from the layouts of the release before it, so a
# failed rebuild, sum or proof stops the run before it. The 1.25 GHz grade
# follows once release 1.2 is rebuilt with its sums and its outline.
signoff:
	$(MAKE) signoff-rebuild-1.2
	$(MAKE) grade-outline-check
	$(MAKE) signoff-layouts-1250
	status=0; \
	$(MAKE) signoff-runs-1.2 || status=1; \
	$(MAKE) -k own-checks-1.2 || status=1; \
	$(MAKE) signoff-runs-1250 || status=1; \
	$(MAKE) -k own-checks-1250 || status=1; \
	exit $$status

# releases 1.0 to 1.2 rebuilt, each checked against its sums
signoff-rebuild-1.2:
	$(MAKE) signoff-layouts
	$(MAKE) release-1.0-check
	$(MAKE) signoff-layouts-1.1
	$(MAKE) release-1.1-check
	$(MAKE) eco12-change
	$(MAKE) eco12-change-eq VARIANT=base
	$(MAKE) eco12-change-eq VARIANT=strip
	$(MAKE) signoff-layouts-1.2
	$(MAKE) release-1.2-check

# release 1.2 alone, with its own configuration
signoff-1.2:
	$(MAKE) signoff-rebuild-1.2
	status=0; \
	$(MAKE) signoff-runs-1.2 || status=1; \
	$(MAKE) -k own-checks-1.2 || status=1; \
	exit $$status

# release 1.1 alone, with its own configuration
signoff-1.1:
	$(MAKE) signoff-layouts
	$(MAKE) release-1.0-check
	$(MAKE) signoff-layouts-1.1
	status=0; \
	$(MAKE) signoff-runs-1.1 || status=1; \
	$(MAKE) -k own-checks-1.1 || status=1; \
	exit $$status

# release 1.0 alone, with its own configuration
signoff-1.0:
	$(MAKE) signoff-layouts
	status=0; \
	$(MAKE) signoff-runs || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

signoff-layouts:
	$(MAKE) gds VARIANT=base
	$(MAKE) gds VARIANT=strip

signoff-layouts-1.1:
	$(MAKE) eco-layout VARIANT=base
	$(MAKE) eco-layout VARIANT=strip

signoff-layouts-1.2:
	$(MAKE) eco12-layout VARIANT=base
	$(MAKE) eco12-layout VARIANT=strip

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

signoff-runs-1.1:
	$(MAKE) signoff-runs SIGNOFF_CONFIG=$(SIGNOFF_1_1_CONFIG) SIGNOFF_DIR=$(SIGNOFF_1_1_DIR)

signoff-runs-1.2:
	$(MAKE) signoff-runs SIGNOFF_CONFIG=$(SIGNOFF_1_2_CONFIG) SIGNOFF_DIR=$(SIGNOFF_1_2_DIR)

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
VT_NETLIST = build/$(VARIANT)/final.v

vt-check:
	python3 scripts/check_vt.py $(VT_NETLIST)

# the check must refuse a netlist with two SLVT cells of three
vt-case:
	! python3 scripts/check_vt.py tests/cases/vt_slvt_heavy.v

# More draws of the DRC windows on one outline of one release, and the
# windows that the whole sign-off's draw and these covered together. For
# releases 1.1 and 1.2 the count also names every window that the ECO
# touched and no draw has covered.
DRC_RELEASE ?= 1.2
DRC_SEEDS := 1 2 3 4

ifeq ($(DRC_RELEASE),1.0)
DRC_CONFIG = signoff/lpm_slice.toml
DRC_LAYOUT = build/$(VARIANT)
DRC_RUN_DIR = $(SIGNOFF_DIR)
DRC_DRAWS_DIR = build/drc_draws
else ifeq ($(DRC_RELEASE),1.1)
DRC_CONFIG = $(SIGNOFF_1_1_CONFIG)
DRC_LAYOUT = $(RELEASE_1_1)/$(VARIANT)
DRC_RUN_DIR = $(SIGNOFF_1_1_DIR)
DRC_DRAWS_DIR = build/drc_draws_1.1
DRC_NEEDED = $(DRC_LAYOUT)/eco_windows.tsv
else ifeq ($(DRC_RELEASE),1250)
DRC_CONFIG = signoff/lpm_slice_1250.toml
DRC_LAYOUT = build/1250/$(VARIANT)
DRC_RUN_DIR = build/signoff_1250
DRC_DRAWS_DIR = build/drc_draws_1250
else
DRC_CONFIG = $(SIGNOFF_1_2_CONFIG)
DRC_LAYOUT = $(RELEASE_1_2)/$(VARIANT)
DRC_RUN_DIR = $(SIGNOFF_1_2_DIR)
DRC_DRAWS_DIR = build/drc_draws_1.2
DRC_NEEDED = $(DRC_LAYOUT)/eco_windows.tsv
endif

# the whole run's draw where it exists, and every draw made so far
DRC_FOLDERS = $(wildcard $(DRC_RUN_DIR)/$(VARIANT)) \
	$(sort $(filter-out %.log,$(wildcard $(DRC_DRAWS_DIR)/$(VARIANT)_seed*)))

.PHONY: drc-draws drc-coverage eco-windows

drc-draws:
	@mkdir -p $(DRC_DRAWS_DIR)
	for seed in $(DRC_SEEDS); do \
	  signoff run $(DRC_CONFIG) -j 4 -D variant=$(VARIANT) --only drc --seed $$seed \
	    --out $(DRC_DRAWS_DIR)/$(VARIANT)_seed$$seed > $(DRC_DRAWS_DIR)/$(VARIANT)_seed$$seed.log 2>&1 || exit 1; \
	done
	$(MAKE) drc-coverage

drc-coverage: $(DRC_NEEDED)
	@test -n "$(strip $(DRC_FOLDERS))" || { echo "no DRC draw of $(DRC_LAYOUT) in $(DRC_RUN_DIR) or $(DRC_DRAWS_DIR)"; exit 1; }
	python3 scripts/drc_windows.py $(if $(DRC_NEEDED),--needed $(DRC_NEEDED)) $(DRC_LAYOUT)/final.def $(DRC_FOLDERS)

# windows of the die that hold a new cell or a rerouted net of the ECO
ECO_WINDOW_LEFS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

eco-windows: $(DRC_NEEDED)

$(RELEASE_1_1)/$(VARIANT)/eco_windows.tsv: build/$(VARIANT)/final.def $(RELEASE_1_1)/$(VARIANT)/final.def
	python3 scripts/eco_windows.py --cells $(RELEASE_1_1)/$(VARIANT)/eco_cells.txt $^ $(ECO_WINDOW_LEFS) > $@

# for 1.2, the windows of the spares that the change put to use and of the
# nets that it routed again
$(RELEASE_1_2)/$(VARIANT)/eco_windows.tsv: $(RELEASE_1_1)/$(VARIANT)/final.def $(RELEASE_1_2)/$(VARIANT)/final.def \
		eco/release_1.2/spare_binding.tsv
	awk -F '\t' '$$3 ~ /^spare_/ { print $$3 }' eco/release_1.2/spare_binding.tsv > $(RELEASE_1_2)/$(VARIANT)/used_spares.txt
	python3 scripts/eco_windows.py --used $(RELEASE_1_2)/$(VARIANT)/used_spares.txt \
		$(RELEASE_1_1)/$(VARIANT)/final.def $(RELEASE_1_2)/$(VARIANT)/final.def $(ECO_WINDOW_LEFS) > $@

# the 1.1 layout with the cells that the ECO added highlighted
.PHONY: eco-picture

eco-picture: $(RELEASE_1_1)/$(VARIANT)/eco_windows.tsv
	PICTURE_DEF=$(RELEASE_1_1)/$(VARIANT)/final.def PICTURE_HIGHLIGHT=$(RELEASE_1_1)/$(VARIANT)/eco_cells.txt \
		PICTURE_OUT=runs/$(VARIANT)_1.1_eco.png $(PICTURE_CMD) flow/picture.tcl \
		> $(RELEASE_1_1)/$(VARIANT)/eco_picture.log 2>&1 || { tail -20 $(RELEASE_1_1)/$(VARIANT)/eco_picture.log; exit 1; }

# the 1.2 layout with the spares that the change put to use highlighted
.PHONY: eco-picture-1.2

eco-picture-1.2: $(RELEASE_1_2)/$(VARIANT)/eco_windows.tsv
	PICTURE_DEF=$(RELEASE_1_2)/$(VARIANT)/final.def PICTURE_HIGHLIGHT=$(RELEASE_1_2)/$(VARIANT)/used_spares.txt \
		PICTURE_OUT=runs/$(VARIANT)_1.2_eco.png $(PICTURE_CMD) flow/picture.tcl \
		> $(RELEASE_1_2)/$(VARIANT)/eco_picture.log 2>&1 || { tail -20 $(RELEASE_1_2)/$(VARIANT)/eco_picture.log; exit 1; }
