VARIANT ?= base
TOP := lpm_slice
MACROS := fakeram_256x64 fakeram7_64x256 fakeram7_256x256 fakeram7_2048x39

# speed grade: empty for the 1.0 GHz line, 1250 for the 1.25 GHz grade, which
# has its own design description, functional constraints and build folder
GRADE ?=
# derivative: 16k builds lpm_slice_16k in its one outline, with its own design
# description and build folder and the constraints of the 1.0 GHz line
DERIVATIVE ?=
ifneq ($(DERIVATIVE),)
override VARIANT := base
TOP := lpm_slice_$(DERIVATIVE)
BUILD := build/$(DERIVATIVE)
DESIGN := design_$(DERIVATIVE).json
FUNC_SDC ?= constraints/func.sdc
PICTURE := runs/$(DERIVATIVE)
else ifeq ($(GRADE),)
BUILD := build/$(VARIANT)
DESIGN := design.json
FUNC_SDC ?= constraints/func.sdc
PICTURE := runs/$(VARIANT)
else
BUILD := build/$(GRADE)/$(VARIANT)
DESIGN := design_$(GRADE).json
FUNC_SDC ?= constraints/func_$(GRADE).sdc
PICTURE := runs/$(VARIANT)_$(GRADE)
endif
SHIFT_SDC ?= constraints/shift.sdc

# sources: the design description's list, else packages first
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL)),)
PACKAGES := $(wildcard rtl/*_pkg.sv)
RTL := $(filter rtl/lpm_pkg.sv,$(PACKAGES)) $(filter-out rtl/lpm_pkg.sv,$(PACKAGES)) \
	$(filter-out $(PACKAGES),$(wildcard rtl/*.sv))
endif

include tools/tools.mk

# KLayout merges the GDS
GDS_CMD = FLOW_HOME=$(FLOW_HOME) klayout -zz
GDS_VERSION = klayout -v

FLOW_COMMON := flow/config.tcl flow/variant/$(VARIANT).tcl $(FUNC_SDC) tools/tools.mk Makefile
FLOORPLAN_INPUTS := flow/floorplan.tcl flow/floorplan_procs.tcl flow/arrangement/$(TOP).tcl flow/scan_swap.tcl \
	flow/power_grid.tcl flow/checks.tcl flow/settings/floorplan.tcl
PLACE_INPUTS := flow/place.tcl flow/scan_stitch.tcl flow/clock_source.tcl flow/place_spares.tcl flow/spares.tcl \
	flow/settings/spares.tcl flow/variant/strip.tcl flow/checks.tcl flow/settings/floorplan.tcl flow/settings/place.tcl \
	flow/settings/route.tcl
CTS_INPUTS := flow/cts.tcl flow/timing.tcl flow/checks.tcl flow/settings/place.tcl flow/settings/cts.tcl \
	flow/settings/route.tcl tools/pnr_hooks.tcl $(SHIFT_SDC)
ROUTE_INPUTS := flow/route.tcl flow/timing.tcl flow/checks.tcl flow/settings/place.tcl flow/settings/cts.tcl \
	flow/settings/route.tcl tools/pnr_hooks.tcl $(SHIFT_SDC)
ECO_INPUTS := flow/eco.tcl flow/extract.tcl flow/timing.tcl flow/checks.tcl flow/settings/place.tcl flow/settings/cts.tcl \
	flow/settings/route.tcl flow/settings/eco.tcl tools/pnr_hooks.tcl $(SHIFT_SDC)

.PHONY: all synth floorplan ci-flow place picture cts route eco gds routed-picture spares-picture clock-report clean FORCE
.DELETE_ON_ERROR:

all: gds picture routed-picture

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
ci-flow: $(BUILD)/global.odb
place: $(BUILD)/placed.odb
picture: $(PICTURE)_placed.png
cts: $(BUILD)/cts.odb
route: $(BUILD)/routed.odb
eco: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
routed-picture: $(PICTURE)_routed.png

# a stage runs again when the content of its inputs changes, not their dates,
# since every checkout lays the files anew: each sum file holds the hash of the
# inputs and the tool version, and is rewritten only when that hash changes
define content_sum
	@mkdir -p $(@D)
	@{ $(2); sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(basename $(@F)): inputs changed"; fi
endef

define run_stage
	$(3) $(PNR_CMD) $(2) > $(BUILD)/$(1).log 2>&1 || { tail -40 $(BUILD)/$(1).log; exit 1; }
endef

$(BUILD)/synth.sum: FORCE
	$(call content_sum,$(RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION); echo $(RTL))

$(BUILD)/synth.v: $(BUILD)/synth.sum
	$(SYNTH_CMD) > $(BUILD)/synth.log 2>&1 || { tail -40 $(BUILD)/synth.log; exit 1; }
	@cat $(BUILD)/synth_cells.rpt

$(BUILD)/floorplan.sum: $(BUILD)/synth.v FORCE
	$(call content_sum,$< $(FLOORPLAN_INPUTS) $(FLOW_COMMON),$(PNR_VERSION))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sum
	$(call run_stage,floorplan,flow/floorplan.tcl)
	@cat $(BUILD)/outline.rpt

$(BUILD)/global.sum: $(BUILD)/floorplan.odb FORCE
	$(call content_sum,$< $(PLACE_INPUTS) $(FLOW_COMMON),$(PNR_VERSION))

$(BUILD)/global.odb: $(BUILD)/global.sum
	$(call run_stage,global,flow/place.tcl,PLACE_STOP=global)

$(BUILD)/placed.sum: $(BUILD)/floorplan.odb FORCE
	$(call content_sum,$< $(PLACE_INPUTS) $(FLOW_COMMON),$(PNR_VERSION))

$(BUILD)/placed.odb: $(BUILD)/placed.sum
	$(call run_stage,place,flow/place.tcl)
	@grep -E "^(tns|wns)" $(BUILD)/place.log

$(BUILD)/picture.sum: $(BUILD)/placed.odb FORCE
	$(call content_sum,$(BUILD)/placed.def flow/picture.tcl flow/config.tcl tools/tools.mk,$(PNR_VERSION))

$(PICTURE)_placed.png: $(BUILD)/picture.sum
	PICTURE_DEF=$(BUILD)/placed.def PICTURE_OUT=$@ $(PICTURE_CMD) flow/picture.tcl > $(BUILD)/picture.log 2>&1 \
		|| { tail -20 $(BUILD)/picture.log; exit 1; }

$(BUILD)/cts.sum: $(BUILD)/placed.odb FORCE
	$(call content_sum,$< $(CTS_INPUTS) $(FLOW_COMMON),$(PNR_VERSION))

$(BUILD)/cts.odb: $(BUILD)/cts.sum
	$(call run_stage,cts,flow/cts.tcl)
	@cat $(BUILD)/cts_timing.rpt

$(BUILD)/route.sum: $(BUILD)/cts.odb FORCE
	$(call content_sum,$< $(ROUTE_INPUTS) $(FLOW_COMMON),$(PNR_VERSION))

$(BUILD)/routed.odb: $(BUILD)/route.sum
	$(call run_stage,route,flow/route.tcl)
	@cat $(BUILD)/repaired_timing.rpt

$(BUILD)/eco.sum: $(BUILD)/routed.odb FORCE
	$(call content_sum,$< $(ECO_INPUTS) $(FLOW_COMMON),$(PNR_VERSION))

# the final DEF, netlist and parasitics come with the database after the ECO
$(BUILD)/final.odb: $(BUILD)/eco.sum
	$(call run_stage,eco,flow/eco.tcl)
	@grep "^eco:" $(BUILD)/eco.log
	@cat $(BUILD)/final_timing.rpt

$(BUILD)/gds.sum: $(BUILD)/final.odb FORCE
	$(call content_sum,$(BUILD)/final.def flow/stream_gds.py,$(GDS_VERSION))

$(BUILD)/final.gds: $(BUILD)/gds.sum
	$(GDS_CMD) -rd design=$(TOP) -rd def_file=$(BUILD)/final.def -rd gds_file=$@ -r flow/stream_gds.py \
		> $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }

$(BUILD)/routed_picture.sum: $(BUILD)/final.odb FORCE
	$(call content_sum,$(BUILD)/final.def flow/picture.tcl flow/config.tcl tools/tools.mk,$(PNR_VERSION))

$(PICTURE)_routed.png: $(BUILD)/routed_picture.sum
	PICTURE_DEF=$(BUILD)/final.def PICTURE_OUT=$@ PICTURE_ROUTING=1 $(PICTURE_CMD) flow/picture.tcl \
		> $(BUILD)/routed_picture.log 2>&1 || { tail -20 $(BUILD)/routed_picture.log; exit 1; }

# the final layout's cells, with the spare cells in the highlight colour
spares-picture: $(PICTURE)_spares.png

$(PICTURE)_spares.png: $(BUILD)/routed_picture.sum
	awk '/^COMPONENTS / { cells = 1 } /^END COMPONENTS/ { cells = 0 } cells && $$1 == "-" && $$2 ~ /^spare_/ { print $$2 }' \
		$(BUILD)/final.def > $(BUILD)/picture_spares.txt
	PICTURE_DEF=$(BUILD)/final.def PICTURE_OUT=$@ PICTURE_HIGHLIGHT=$(BUILD)/picture_spares.txt $(PICTURE_CMD) flow/picture.tcl \
		> $(BUILD)/spares_picture.log 2>&1 || { tail -20 $(BUILD)/spares_picture.log; exit 1; }

# skew and insertion delay of each clock on the routed layout, and port
# registers against the mean arrival
clock-report: $(BUILD)/final.odb
	CLOCK_DEF=$(BUILD)/final.def CLOCK_PARASITICS=extract CLOCK_REPORT=$(BUILD)/clocks.rpt \
		$(CLOCK_REPORT_CMD) scripts/report_clocks.tcl > $(BUILD)/clocks.log 2>&1 || { tail -30 $(BUILD)/clocks.log; exit 1; }
	@cat $(BUILD)/clocks.rpt

clean:
	rm -rf $(BUILD)

-include mk/*.mk
