include tools/strip_eq.mk

STRIP_BASE_FLOORPLAN := build/base/floorplan.def

# the strip floorplan takes its pins from the base floorplan, so it is made
# again whenever that changes
ifeq ($(VARIANT)$(GRADE),strip)
$(BUILD)/floorplan.sum: private FLOORPLAN_INPUTS += $(STRIP_BASE_FLOORPLAN)
$(BUILD)/floorplan.sum: $(STRIP_BASE_FLOORPLAN)

$(STRIP_BASE_FLOORPLAN): FORCE
	$(MAKE) --no-print-directory floorplan VARIANT=base BUILD=build/base
endif

# layouts compared, placed ones until the routed ones exist
STRIP_STAGE ?= placed
# folder of both outlines, another for an ECO
STRIP_LAYOUTS ?= build
STRIP_BASE_DEF = $(STRIP_LAYOUTS)/base/$(STRIP_STAGE).def
STRIP_DEF = $(STRIP_LAYOUTS)/strip/$(STRIP_STAGE).def
PIN_COMPARE = tclsh scripts/compare_pins.tcl

.PHONY: compare-pins compare-pins-bad eq-strip eq-strip-bad

compare-pins:
	$(PIN_COMPARE) $(STRIP_BASE_DEF) $(STRIP_DEF) > $(STRIP_LAYOUTS)/strip/compare_pins_$(STRIP_STAGE).rpt 2>&1 \
		|| { cat $(STRIP_LAYOUTS)/strip/compare_pins_$(STRIP_STAGE).rpt; exit 1; }
	@cat $(STRIP_LAYOUTS)/strip/compare_pins_$(STRIP_STAGE).rpt

# the comparison must refuse a moved west pin, an east pin on another layer
# and two south pins that trade places
compare-pins-bad:
	@mkdir -p build/cases
	awk -f tests/cases/pins_moved.awk $(STRIP_DEF) > build/cases/pins_moved.def
	! cmp -s $(STRIP_DEF) build/cases/pins_moved.def
	! $(PIN_COMPARE) $(STRIP_BASE_DEF) build/cases/pins_moved.def > build/cases/pins_moved.log 2>&1
	grep "^MISS key_valid (west) moved" build/cases/pins_moved.log
	grep "^MISS res_valid (east) is on M4 in the strip, on M6 in the base" build/cases/pins_moved.log
	grep "^MISS south order differs" build/cases/pins_moved.log

# Functional mode only: the chains are stitched apart in each layout, so the
# scan outputs come off both netlists.
STRIP_EQ_DIR := $(STRIP_LAYOUTS)/strip/eq_base

eq-strip:
	rm -rf $(STRIP_EQ_DIR)
	mkdir -p $(STRIP_EQ_DIR)/in
	for variant in base strip; do \
		$(FLOW_ENV) NETLIST_DEF=$(STRIP_LAYOUTS)/$$variant/$(STRIP_STAGE).def NETLIST_OUT=$(STRIP_EQ_DIR)/$$variant.v \
			$(LAYOUT_SCRIPT_CMD) scripts/write_netlist.tcl > $(STRIP_EQ_DIR)/$$variant.log 2>&1 \
			|| { tail -20 $(STRIP_EQ_DIR)/$$variant.log; exit 1; }; \
		awk -v port=$(SCAN_OUTPUT) -f scripts/drop_output.awk $(STRIP_EQ_DIR)/$$variant.v \
			> $(STRIP_EQ_DIR)/in/$$variant.v || exit 1; \
	done
	$(call eq_netlists_job,$(STRIP_EQ_DIR))
	$(call eq_run,$(STRIP_EQ_DIR))

# the proof must fail on a strip netlist that swaps res_next_hop[0] and [1]
STRIP_EQ_BAD_DIR := $(STRIP_LAYOUTS)/strip/eq_base_bad

eq-strip-bad: eq-strip
	rm -rf $(STRIP_EQ_BAD_DIR)
	mkdir -p $(STRIP_EQ_BAD_DIR)/in
	cp $(STRIP_EQ_DIR)/in/base.v $(STRIP_EQ_BAD_DIR)/in/
	sed -f tests/cases/eq_next_hop_swap.sed $(STRIP_EQ_DIR)/in/strip.v > $(STRIP_EQ_BAD_DIR)/in/strip.v
	! cmp -s $(STRIP_EQ_DIR)/in/strip.v $(STRIP_EQ_BAD_DIR)/in/strip.v
	$(call eq_netlists_job,$(STRIP_EQ_BAD_DIR))
	status=0; ( $(call eq_run,$(STRIP_EQ_BAD_DIR)) ) || status=$$?; test $$status -eq $(EQ_NOT_EQUIVALENT)
	$(call eq_difference_at,$(STRIP_EQ_BAD_DIR),res_next_hop[0]) || $(call eq_difference_at,$(STRIP_EQ_BAD_DIR),res_next_hop[1])
