# slack between clk and aclk on a routed layout, and the clock pin skew
# that it tolerates (integration notes, Clocking)
# The database and parasitics are those that a sign-off run of the slack
# check exports and extracts, timed in OpenROAD as the sign-off times them.
# CROSS_BUILD names the layout's folder and CROSS_CONFIG its sign-off
# configuration.
CROSS_BUILD = $(BUILD)
CROSS_CONFIG = $(SIGNOFF_CONFIG)
CROSS_CORNERS := ss ff
CROSS_MODES := func shift
CROSS_DIR = $(CROSS_BUILD)/crossing
CROSS_SIGNOFF = $(CROSS_BUILD)/crossing_signoff
CROSS_STA_CMD = openroad -threads 2 -no_init -no_splash -exit

.PHONY: crossing-slack crossing-parasitics crossing-slack-releases crossing-slack-bad

# the sign-off's slack check on the layout, which leaves its parasitics of
# each corner in its folder; kept while the layout's final DEF has
# the sum of the run that made them
crossing-parasitics:
	@if md5sum --check --status $(CROSS_SIGNOFF).md5 2>/dev/null && test -s $(CROSS_SIGNOFF)/parasitics/SS.spef \
	    && test -s $(CROSS_SIGNOFF)/parasitics/FF.spef && test -s $(CROSS_SIGNOFF)/layout/final.odb; then \
	  echo "crossing: parasitics of $(CROSS_BUILD) kept, its final DEF unchanged"; \
	else \
	  rm -f $(CROSS_SIGNOFF).md5; \
	  signoff run $(CROSS_CONFIG) -j 4 -D variant=$(VARIANT) --only slack --out $(CROSS_SIGNOFF) \
	    > $(CROSS_SIGNOFF).log 2>&1 || { tail -5 $(CROSS_SIGNOFF).log; exit 1; }; \
	  tail -3 $(CROSS_SIGNOFF).log; \
	  md5sum $(CROSS_BUILD)/final.def > $(CROSS_SIGNOFF).md5; \
	fi

crossing-slack:
	@for corner in SS FF; do test -s $(CROSS_SIGNOFF)/parasitics/$$corner.spef \
		|| { echo "MISS no $$corner parasitics in $(CROSS_SIGNOFF): make crossing-parasitics first"; exit 1; }; done
	@test -s $(CROSS_SIGNOFF)/layout/final.odb || { echo "MISS no layout in $(CROSS_SIGNOFF)"; exit 1; }
	@mkdir -p $(CROSS_DIR)
	status=0; pids=""; \
	for mode in $(CROSS_MODES); do \
	  sdc=$(FUNC_SDC); [ $$mode = shift ] && sdc=$(SHIFT_SDC); \
	  for corner in $(CROSS_CORNERS); do \
	    spef=$(CROSS_SIGNOFF)/parasitics/$$(echo $$corner | tr a-z A-Z).spef; \
	    $(FLOW_ENV) BUILD=$(CROSS_BUILD) CROSS_CORNER=$$corner CROSS_MODE=$$mode CROSS_SDC=$$sdc CROSS_SPEF=$$spef \
	      CROSS_ODB=$(CROSS_SIGNOFF)/layout/final.odb CROSS_OUT=$(CROSS_DIR)/$${mode}_$$corner.rpt \
	      $(CROSS_STA_CMD) scripts/crossing_slack.tcl \
	      > $(CROSS_DIR)/$${mode}_$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for mode in $(CROSS_MODES); do for corner in $(CROSS_CORNERS); do \
	  test -s $(CROSS_DIR)/$${mode}_$$corner.rpt \
	    || { tail -5 $(CROSS_DIR)/$${mode}_$$corner.log; status=1; }; \
	done; done; \
	exit $$status
	cat $(foreach mode,$(CROSS_MODES),$(foreach corner,$(CROSS_CORNERS),$(CROSS_DIR)/$(mode)_$(corner).rpt)) \
		> $(CROSS_DIR)/crossing.rpt
	@cat $(CROSS_DIR)/crossing.rpt

# every released layout, as make releases-check rebuilds them: 1.0, 1.1 and
# 1.2 at 1.0 GHz and the 1.25 GHz grade (1.3), both outlines. Three sign-off
# runs go side by side; the table gives the tolerated skew of each layout,
# mode and corner.
CROSS_RELEASES = 1.0:build:$(SIGNOFF_CONFIG) 1.1:$(RELEASE_1_1):$(SIGNOFF_1_1_CONFIG) \
	1.2:$(RELEASE_1_2):$(SIGNOFF_1_2_CONFIG) 1.3:$(GRADE_LAYOUTS):$(SIGNOFF_1250_CONFIG)
CROSS_TABLE := build/crossing_releases.tsv

crossing-slack-releases:
	printf "release\toutline\tmode\tcorner\taclk_early_ps\taclk_late_ps\n" > $(CROSS_TABLE)
	set -- $(foreach entry,$(CROSS_RELEASES),$(foreach outline,base strip,$(entry):$(outline))); \
	while [ $$# -gt 0 ]; do \
	  pids=""; \
	  for entry in $$1 $$2 $$3; do \
	    release=$${entry%%:*}; rest=$${entry#*:}; folder=$${rest%%:*}; rest=$${rest#*:}; \
	    config=$${rest%%:*}; outline=$${rest#*:}; \
	    $(MAKE) --no-print-directory crossing-parasitics CROSS_BUILD=$$folder/$$outline CROSS_CONFIG=$$config \
	      VARIANT=$$outline > /dev/null 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || { echo "MISS a sign-off slack run failed: $$1 $$2 $$3"; exit 1; }; done; \
	  shift $$(( $$# < 3 ? $$# : 3 )); \
	done
	for entry in $(foreach entry,$(CROSS_RELEASES),$(foreach outline,base strip,$(entry):$(outline))); do \
	  release=$${entry%%:*}; rest=$${entry#*:}; folder=$${rest%%:*}; rest=$${rest#*:}; \
	    config=$${rest%%:*}; outline=$${rest#*:}; \
	  sdc=constraints/func.sdc; grade=; [ $$release = 1.3 ] && { sdc=constraints/func_1250.sdc; grade=1250; }; \
	  $(MAKE) --no-print-directory crossing-slack CROSS_BUILD=$$folder/$$outline VARIANT=$$outline \
	    FUNC_SDC=$$sdc GRADE=$$grade || exit 1; \
	  awk -v release=$$release -v outline=$$outline '$$3 == "tolerated" { \
	    printf "%s\t%s\t%s\t%s\t%.1f\t%.1f\n", release, outline, $$1, $$2, $$9, $$13 }' \
	    $$folder/$$outline/crossing/crossing.rpt >> $(CROSS_TABLE); \
	done
	@test $$(grep -c . $(CROSS_TABLE)) -eq 33 || { echo "MISS $(CROSS_TABLE) lacks rows"; exit 1; }
	@column -t $(CROSS_TABLE)

# the measurement must refuse a layout whose constraints leave no path
# between the clocks: here the two are declared asynchronous
CROSS_BAD_DIR := build/cases/crossing

crossing-slack-bad:
	@mkdir -p $(CROSS_BAD_DIR)
	cp constraints/func.sdc $(CROSS_BAD_DIR)/func_async.sdc
	echo "set_clock_groups -asynchronous -group clk -group aclk" >> $(CROSS_BAD_DIR)/func_async.sdc
	! $(FLOW_ENV) BUILD=build/base VARIANT=base CROSS_CORNER=ss CROSS_MODE=func \
	  CROSS_SDC=$(CROSS_BAD_DIR)/func_async.sdc CROSS_SPEF=build/base/crossing_signoff/parasitics/SS.spef \
	  CROSS_ODB=build/base/crossing_signoff/layout/final.odb CROSS_OUT=$(CROSS_BAD_DIR)/func_ss.rpt \
	  $(CROSS_STA_CMD) scripts/crossing_slack.tcl \
	  > $(CROSS_BAD_DIR)/func_ss.log 2>&1
	grep "crossing: no setup path from clk to aclk in func at ss" $(CROSS_BAD_DIR)/func_ss.log
	test ! -e $(CROSS_BAD_DIR)/func_ss.rpt
