# release 1.1: the error log names the lookup, as an ECO on the routed 1.0
# layouts; the frozen sources stay as they are and the change is a patch
RELEASE_1_1 := build/release_1.1
ECO_SOURCE := $(RELEASE_1_1)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SYNTH := $(RELEASE_1_1)/synth

.PHONY: eco-source eco-synth

# the copy is made anew on every call; later stages follow its content
eco-source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model design.json $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	python3 eco/relocate_design.py $(ECO_SOURCE)

eco-synth: eco-source
	$(MAKE) --no-print-directory synth BUILD=$(ECO_SYNTH) \
	  RTL="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SOURCE)/design.json"))["files"]))')"

# release 1.1 layout of one outline: the change, spare cells, scan, routing
# and repair as a stage on its 1.0 database, which is only read
ECO_BUILD := $(RELEASE_1_1)/$(VARIANT)
# the stage repeats exactly only at a fixed thread count
ECO_THREADS := 4
FUNCTIONAL_ECO_INPUTS := $(ECO_BUILD)/netlist_change.tcl flow/functional_eco.tcl flow/spares.tcl flow/extract.tcl \
	flow/timing.tcl flow/checks.tcl flow/settings/place.tcl flow/settings/route.tcl flow/settings/cts.tcl \
	flow/settings/eco.tcl flow/settings/functional_eco.tcl flow/settings/spares.tcl flow/variant/strip.tcl tools/pnr_hooks.tcl $(SHIFT_SDC) \
	mk/eco.mk

.PHONY: eco-layout

eco-layout: $(ECO_BUILD)/final.gds

$(ECO_BUILD)/functional_eco.sum: $(BUILD)/final.odb $(ECO_BUILD)/netlist_change.tcl release-1.0-check-$(VARIANT) FORCE
	$(call content_sum,$< $(FUNCTIONAL_ECO_INPUTS) $(FLOW_COMMON),$(PNR_VERSION); echo threads $(ECO_THREADS))

$(ECO_BUILD)/final.odb: private PNR_THREADS := $(ECO_THREADS)
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/functional_eco.sum
	RELEASE_BUILD=$(ECO_BUILD) $(PNR_CMD) flow/functional_eco.tcl > $(ECO_BUILD)/functional_eco.log 2>&1 \
		|| { tail -40 $(ECO_BUILD)/functional_eco.log; exit 1; }
	@grep -E "^(functional eco|spares):" $(ECO_BUILD)/functional_eco.log | grep -v " near "
	@cat $(ECO_BUILD)/start_timing.rpt $(ECO_BUILD)/final_timing.rpt $(ECO_BUILD)/final_shift_timing.rpt

$(ECO_BUILD)/gds.sum: $(ECO_BUILD)/final.odb FORCE
	$(call content_sum,$(ECO_BUILD)/final.def flow/stream_gds.py,$(GDS_VERSION))

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/gds.sum
	$(GDS_CMD) -rd design=$(TOP) -rd def_file=$(ECO_BUILD)/final.def -rd gds_file=$@ -r flow/stream_gds.py \
		> $(ECO_BUILD)/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/gds.log; exit 1; }
