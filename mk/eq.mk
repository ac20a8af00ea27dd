include tools/eq.mk

EQ_DIR := $(BUILD)/eq
EQ_BAD_DIR := $(BUILD)/eq_bad
EQ_DEF := $(BUILD)/global.def
EQ_STAGES := $(BUILD)/stages
SCAN_OUTPUT := scan_out

.PHONY: eq eq-bad eq-inputs

# The inputs are made anew on every call, so a proof never rests on a stale
# reference or netlist. The checker wants them one folder below its own. The
# scan outputs come off both sides, since the chains are stitched in layout.
eq-inputs: $(BUILD)/global.odb $(BUILD)/synth.v
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(FLOW_ENV) NETLIST_DEF=$(EQ_DEF) NETLIST_OUT=$(EQ_DIR)/global.v $(LAYOUT_SCRIPT_CMD) \
		scripts/write_netlist.tcl > $(EQ_DIR)/netlist.log 2>&1 || { tail -20 $(EQ_DIR)/netlist.log; exit 1; }
	awk -v port=$(SCAN_OUTPUT) -f scripts/drop_output.awk $(EQ_DIR)/global.v > $(EQ_DIR)/in/netlist.v
	$(call eq_reference,$(EQ_DIR)/in/reference.v,$(SCAN_OUTPUT)) > $(EQ_DIR)/reference.log 2>&1 \
		|| { tail -20 $(EQ_DIR)/reference.log; exit 1; }
	test -d $(EQ_STAGES)

# placed netlist against the RTL
eq: eq-inputs
	$(call eq_job,$(EQ_DIR),$(EQ_STAGES))
	$(call eq_run,$(EQ_DIR))

# the check must fail on a netlist that swaps res_next_hop[0] and [1]
eq-bad: eq-inputs
	rm -rf $(EQ_BAD_DIR)
	mkdir -p $(EQ_BAD_DIR)/in
	cp $(EQ_DIR)/in/reference.v $(EQ_DIR)/in/reference.v.boxes $(EQ_BAD_DIR)/in/
	sed -f tests/cases/eq_next_hop_swap.sed $(EQ_DIR)/in/netlist.v > $(EQ_BAD_DIR)/in/netlist.v
	! cmp -s $(EQ_DIR)/in/netlist.v $(EQ_BAD_DIR)/in/netlist.v
	$(call eq_job,$(EQ_BAD_DIR),$(EQ_STAGES))
	status=0; ( $(call eq_run,$(EQ_BAD_DIR)) ) || status=$$?; test $$status -eq $(EQ_NOT_EQUIVALENT)
	$(call eq_difference_at,$(EQ_BAD_DIR),res_next_hop[0]) || $(call eq_difference_at,$(EQ_BAD_DIR),res_next_hop[1])
