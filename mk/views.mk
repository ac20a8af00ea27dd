# hand-off views of one outline under build/<outline>/views: GDS, LEF,
# Liberty at SS, TT and FF, netlist, SPEF and SDC of both modes
VIEW_BUILD = $(BUILD)
VIEW_DIR = $(VIEW_BUILD)/views
VIEW_SESSIONS := func shift ss tt ff
VIEW_CHECK = $(FLOW_ENV) $(LAYOUT_SCRIPT_CMD) scripts/check_views.tcl

.PHONY: views views-check views-check-bad compare-pins-views compare-pins-views-bad

# Each session is one corner or one mode. VIEW_BUILD can name another
# layout folder, such as an ECO's, which the views script finds by BUILD.
views: $(VIEW_BUILD)/final.gds
	@mkdir -p $(VIEW_DIR)
	grep -v "set_driving_cell" $(FUNC_SDC) > $(VIEW_DIR)/timing_model.sdc
	for session in $(VIEW_SESSIONS); do \
	  VIEW_SESSION=$$session VIEW_SDC=$(VIEW_DIR)/timing_model.sdc $(let BUILD,$(VIEW_BUILD),$(PNR_CMD)) flow/views.tcl \
	    > $(VIEW_DIR)/views_$$session.log 2>&1 || { tail -20 $(VIEW_DIR)/views_$$session.log; exit 1; }; \
	done
	$(GDS_CMD) -rd design=$(TOP) -rd def_file=$(VIEW_BUILD)/final.def -rd gds_in=$(VIEW_BUILD)/final.gds \
		-rd gds_out=$(VIEW_DIR)/$(TOP).gds -r scripts/move_gds.py > $(VIEW_DIR)/gds.log 2>&1 \
		|| { tail -20 $(VIEW_DIR)/gds.log; exit 1; }
	@cat $(VIEW_DIR)/gds.log
	cp $(VIEW_BUILD)/final.v $(VIEW_DIR)/$(TOP).v
	cp $(VIEW_BUILD)/final.spef $(VIEW_DIR)/$(TOP).spef
	@ls $(VIEW_DIR)

# every view against the final DEF of its outline
views-check:
	VIEW_DIR=$(VIEW_DIR) VIEW_DEF=$(VIEW_BUILD)/final.def $(VIEW_CHECK) > $(VIEW_DIR)/check.log 2>&1 \
		|| { grep -E "^(ok|MISS|Error)|misses" $(VIEW_DIR)/check.log; exit 1; }
	@grep -E "^(ok|views)" $(VIEW_DIR)/check.log

# the check must refuse a moved pin and a pin on another layer in the LEF, a
# renamed pin in the fast Liberty and a shift SDC that names a missing port
VIEW_BAD_DIR = build/cases/views_$(VARIANT)

views-check-bad:
	rm -rf $(VIEW_BAD_DIR)
	mkdir -p $(VIEW_BAD_DIR)
	cp $(VIEW_DIR)/$(TOP)_ss.lib $(VIEW_DIR)/$(TOP)_tt.lib $(VIEW_DIR)/$(TOP)_func.sdc $(VIEW_BAD_DIR)/
	awk -f tests/cases/views_lef_moved.awk $(VIEW_DIR)/$(TOP).lef > $(VIEW_BAD_DIR)/$(TOP).lef
	sed -f tests/cases/views_lib_pin_renamed.sed $(VIEW_DIR)/$(TOP)_ff.lib > $(VIEW_BAD_DIR)/$(TOP)_ff.lib
	sed -f tests/cases/views_sdc_unknown_port.sed $(VIEW_DIR)/$(TOP)_shift.sdc > $(VIEW_BAD_DIR)/$(TOP)_shift.sdc
	for view in $(TOP).lef $(TOP)_ff.lib $(TOP)_shift.sdc; do ! cmp -s $(VIEW_DIR)/$$view $(VIEW_BAD_DIR)/$$view || exit 1; done
	! VIEW_DIR=$(VIEW_BAD_DIR) VIEW_DEF=$(VIEW_BUILD)/final.def $(VIEW_CHECK) > $(VIEW_BAD_DIR)/check.log 2>&1
	grep "^MISS LEF: pin key_valid at (0.000 .*) um, at (0.000 .*) in the DEF" $(VIEW_BAD_DIR)/check.log
	grep "^MISS LEF: pin res_valid is on M4, on M6 in the DEF" $(VIEW_BAD_DIR)/check.log
	grep "^MISS Liberty ff: no pin key_ready" $(VIEW_BAD_DIR)/check.log
	grep "^MISS SDC shift: .*key_spare" $(VIEW_BAD_DIR)/check.log
	grep -q "^ok   SDC func: read back without warnings" $(VIEW_BAD_DIR)/check.log

# The pins of the fixed edges, from the two abstracts. The base abstract
# stands at 0 0 and the strip's at the strip depth above it.
STRIP_DEPTH = $(shell awk '$$1 == "set" && $$2 == "strip_depth" { print $$3 }' flow/variant/strip.tcl)

compare-pins-views:
	$(PIN_COMPARE) build/base/views/$(TOP).lef build/strip/views/$(TOP).lef 0 $(STRIP_DEPTH) \
		> build/strip/views/compare_pins.rpt 2>&1 || { cat build/strip/views/compare_pins.rpt; exit 1; }
	@cat build/strip/views/compare_pins.rpt

# the comparison must refuse a moved west pin and an east pin on another layer
# in the strip abstract
compare-pins-views-bad:
	@mkdir -p build/cases
	awk -f tests/cases/views_lef_moved.awk build/strip/views/$(TOP).lef > build/cases/strip_pins_moved.lef
	! cmp -s build/strip/views/$(TOP).lef build/cases/strip_pins_moved.lef
	! $(PIN_COMPARE) build/base/views/$(TOP).lef build/cases/strip_pins_moved.lef 0 $(STRIP_DEPTH) \
		> build/cases/strip_pins_moved.log 2>&1
	grep "^MISS key_valid (west) moved" build/cases/strip_pins_moved.log
	grep "^MISS res_valid (east) is on M4 in the strip, on M6 in the base" build/cases/strip_pins_moved.log

# views of both outlines, each checked, and the abstracts' fixed edges
.PHONY: views-both

views-both:
	$(MAKE) views VARIANT=base
	$(MAKE) views VARIANT=strip
	$(MAKE) views-check VARIANT=base
	$(MAKE) views-check VARIANT=strip
	$(MAKE) compare-pins-views
