# Clock leaves that took the new and spare flops of release 1.1, against
# the same nets in release 1.0, at TT and SS. The router's timer reads one
# corner a session, with the layout's own parasitics. The 1.0 layout must be
# that of release 1.0, and release 1.0 has no new sinks, so it is given the
# nets that the 1.1 reports name.
CLOCK_LEAVES_DIR = build/clock_leaves/$(VARIANT)
CLOCK_LEAVES_SCRIPT = $(FLOW_ENV) $(LAYOUT_SCRIPT_CMD) scripts/report_spare_clock_leaves.tcl

# release, layout folder, corner, list of nets
define clock_leaves_run
	CLOCK_LEAVES_DEF=$(2)/final.def CLOCK_LEAVES_SPEF=$(2)/final.spef CLOCK_LEAVES_CORNER=$(3) CLOCK_LEAVES_NETS=$(4) \
	  CLOCK_LEAVES_REPORT=$(CLOCK_LEAVES_DIR)/$(1)_$(3).rpt $(CLOCK_LEAVES_SCRIPT) > $(CLOCK_LEAVES_DIR)/$(1)_$(3).log 2>&1 \
	  || { tail -20 $(CLOCK_LEAVES_DIR)/$(1)_$(3).log; exit 1; }
endef

# one row a leaf with new sinks, from the 1.0 and 1.1 reports at TT and SS
define clock_leaves_summary
BEGIN { OFS = "\t" }
FNR == 1 { file++ }
$$1 == "worst" && $$2 != "pin" && !(file in worst) { worst[file] = $$2 "\t" $$3 "\t" $$4 }
$$1 == "leaf" && $$2 != "net" && $$3 != "absent" { sinks[file, $$2] = $$6; slew[file, $$2] = $$9 }
$$1 == "leaf" && $$2 != "net" && file == 2 && $$7 > 0 { order[++count] = $$2; origin[$$2] = $$4; added[$$2] = $$7; names[$$2] = $$11 }
END {
  print "net", "origin", "sinks 1.0", "sinks 1.1", "new", "TT 1.0", "TT 1.1", "SS 1.0", "SS 1.1", "new sinks"
  for (i = 1; i <= count; i++) {
    net = order[i]
    print net, origin[net], sinks[1, net], sinks[2, net], added[net], slew[1, net], slew[2, net], slew[3, net], slew[4, net], names[net]
  }
  print ""
  print "worst flop clock pin", "slew_ps", "net"
  split("1.0 TT,1.1 TT,1.0 SS,1.1 SS", sessions, ",")
  for (i = 1; i <= 4; i++) {
    print sessions[i] "\t" worst[i]
  }
}
endef
export clock_leaves_summary

.PHONY: spare-clock-leaves

spare-clock-leaves:
	@mkdir -p $(CLOCK_LEAVES_DIR)
	$(MAKE) release-1.0-check-$(VARIANT)
	md5sum $(BUILD)/final.def $(BUILD)/final.spef $(RELEASE_1_1)/$(VARIANT)/final.def $(RELEASE_1_1)/$(VARIANT)/final.spef \
		> $(CLOCK_LEAVES_DIR)/inputs.md5
	$(call clock_leaves_run,1.1,$(RELEASE_1_1)/$(VARIANT),TT,)
	$(call clock_leaves_run,1.1,$(RELEASE_1_1)/$(VARIANT),SS,)
	awk -F'\t' '$$1 == "leaf" && $$2 != "net" { print $$2 } $$1 == "near" && $$2 != "sink" { print $$3 }' \
		$(CLOCK_LEAVES_DIR)/1.1_*.rpt | sort -u > $(CLOCK_LEAVES_DIR)/nets.txt
	$(call clock_leaves_run,1.0,$(BUILD),TT,$(CLOCK_LEAVES_DIR)/nets.txt)
	$(call clock_leaves_run,1.0,$(BUILD),SS,$(CLOCK_LEAVES_DIR)/nets.txt)
	cd $(CLOCK_LEAVES_DIR) && awk -F'\t' "$$clock_leaves_summary" 1.0_TT.rpt 1.1_TT.rpt 1.0_SS.rpt 1.1_SS.rpt > summary.rpt
	@column -t -s "$$(printf '\t')" $(CLOCK_LEAVES_DIR)/summary.rpt
