include tools/eco_eq.mk

# release 1.1 netlist change of one outline, derived from its routed 1.0
# netlist and the 1.1 synthesized netlist
ECO_NETLIST_DIR = $(RELEASE_1_1)/$(VARIANT)
ECO_NETLIST_EDITS = $(ECO_NETLIST_DIR)/netlist_change.tcl
ECO_NETLIST_SUMMARY = $(ECO_NETLIST_DIR)/netlist_change.rpt
ECO_DERIVE_DIR = $(RELEASE_1_1)/derive_scratch/$(VARIANT)
ECO_PROOF_SCRIPT = $(ECO_DERIVE_DIR)/apply_for_proof.tcl
ECO_START_COPY = $(ECO_DERIVE_DIR)/start.odb
ECO_EQ_DIR = $(ECO_DERIVE_DIR)/eq_rtl
ECO_EQ_SYNTH_DIR = $(ECO_DERIVE_DIR)/eq_synth
ECO_EQ_BAD_DIR = $(ECO_DERIVE_DIR)/eq_bad
ECO_RTL_FILES = python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SOURCE)/design.json"))["files"]))'

.PHONY: eco-netlist eco-netlist-eq eco-netlist-eq-bad

eco-netlist: $(ECO_NETLIST_EDITS)

# derived anew on every call, after the 1.1 synthesis is brought up to date
$(ECO_NETLIST_EDITS): eco-synth
	test -f $(BUILD)/final.v
	mkdir -p $(ECO_NETLIST_DIR) $(ECO_DERIVE_DIR)
	python3 eco/derive_netlist_change.py --routed $(BUILD)/final.v --synthesized $(ECO_SYNTH)/synth.v \
		--liberty $(EQ_LIBERTY) --edits $(ECO_NETLIST_EDITS) --summary $(ECO_NETLIST_SUMMARY) \
		--proof-script $(ECO_PROOF_SCRIPT)

# The edits run in the router on a copy of the 1.0 database, which is never
# written, and the netlist written loses its scan outputs.
# $(1) edits, $(2) netlist written
define eco_netlist_apply
	cp $(BUILD)/final.odb $(ECO_START_COPY)
	ECO_DATABASE=$(ECO_START_COPY) ECO_EDITS=$(1) ECO_NETLIST=$(2).full \
		$(call eco_apply,$(ECO_PROOF_SCRIPT)) > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
	awk -v port=$(SCAN_OUTPUT) -f scripts/drop_output.awk $(2).full > $(2)
endef

# the 1.1 synthesized netlist has no chains, so its scan outputs are undriven
# and come off
# $(1) copy written
define eco_synth_without_scan
	sed -e '/^module /,/);/s/, *$(SCAN_OUTPUT)\([,)]\)/\1/' -e 's/^\( *\)output \(.*\)\<$(SCAN_OUTPUT);/\1wire \2$(SCAN_OUTPUT);/' \
		$(ECO_SYNTH)/synth.v > $(1)
	! grep -q "output .*\<$(SCAN_OUTPUT);" $(1)
endef

eco-netlist-eq: $(ECO_NETLIST_EDITS)
	rm -rf $(ECO_EQ_DIR) $(ECO_EQ_SYNTH_DIR)
	mkdir -p $(ECO_EQ_DIR)/in $(ECO_EQ_SYNTH_DIR)/in
	$(call eco_netlist_apply,$(ECO_NETLIST_EDITS),$(ECO_EQ_DIR)/in/netlist.v)
	$(call eco_eq_reference,$(ECO_EQ_DIR)/in/reference.v,$$($(ECO_RTL_FILES))) > $(ECO_EQ_DIR)/reference.log 2>&1 \
		|| { tail -20 $(ECO_EQ_DIR)/reference.log; exit 1; }
	mv $(ECO_EQ_DIR)/in/netlist.v.full $(ECO_EQ_DIR)/in/netlist.v.log $(ECO_EQ_DIR)/
	$(call eq_job,$(ECO_EQ_DIR),$(ECO_SYNTH)/stages)
	$(call eq_run,$(ECO_EQ_DIR))
	cp $(ECO_EQ_DIR)/in/netlist.v $(ECO_EQ_SYNTH_DIR)/in/
	$(call eco_synth_without_scan,$(ECO_EQ_SYNTH_DIR)/in/synth.v)
	$(call eco_eq_netlists_job,$(ECO_EQ_SYNTH_DIR))
	$(call eq_run,$(ECO_EQ_SYNTH_DIR))

# Both proofs must fail on edits in which log_tag[3] and log_tag[4] trade
# their data nets, which shows in ERRLOG bits 23 and 24.
eco-netlist-eq-bad: $(ECO_NETLIST_EDITS)
	rm -rf $(ECO_EQ_BAD_DIR)
	mkdir -p $(ECO_EQ_BAD_DIR)/rtl/in $(ECO_EQ_BAD_DIR)/synth/in
	awk -f tests/cases/eco_log_tag_swap.awk $(ECO_NETLIST_EDITS) > $(ECO_EQ_BAD_DIR)/netlist_change.tcl
	! cmp -s $(ECO_NETLIST_EDITS) $(ECO_EQ_BAD_DIR)/netlist_change.tcl
	$(call eco_netlist_apply,$(ECO_EQ_BAD_DIR)/netlist_change.tcl,$(ECO_EQ_BAD_DIR)/rtl/in/netlist.v)
	$(call eco_eq_reference,$(ECO_EQ_BAD_DIR)/rtl/in/reference.v,$$($(ECO_RTL_FILES))) \
		> $(ECO_EQ_BAD_DIR)/rtl/reference.log 2>&1 || { tail -20 $(ECO_EQ_BAD_DIR)/rtl/reference.log; exit 1; }
	mv $(ECO_EQ_BAD_DIR)/rtl/in/netlist.v.full $(ECO_EQ_BAD_DIR)/rtl/in/netlist.v.log $(ECO_EQ_BAD_DIR)/rtl/
	$(call eq_job,$(ECO_EQ_BAD_DIR)/rtl,$(ECO_SYNTH)/stages)
	status=0; ( $(call eq_run,$(ECO_EQ_BAD_DIR)/rtl) ) || status=$$?; test $$status -eq $(EQ_NOT_EQUIVALENT)
	$(call eq_difference_at,$(ECO_EQ_BAD_DIR)/rtl,s_axi_rdata[23]) || $(call eq_difference_at,$(ECO_EQ_BAD_DIR)/rtl,s_axi_rdata[24])
	cp $(ECO_EQ_BAD_DIR)/rtl/in/netlist.v $(ECO_EQ_BAD_DIR)/synth/in/
	$(call eco_synth_without_scan,$(ECO_EQ_BAD_DIR)/synth/in/synth.v)
	$(call eco_eq_netlists_job,$(ECO_EQ_BAD_DIR)/synth)
	status=0; ( $(call eq_run,$(ECO_EQ_BAD_DIR)/synth) ) || status=$$?; test $$status -eq $(EQ_NOT_EQUIVALENT)
	$(call eq_difference_at,$(ECO_EQ_BAD_DIR)/synth,u_maint.log_tag[3]\$$_DFF_P_:data)
