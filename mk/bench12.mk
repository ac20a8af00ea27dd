# release 1.2's testbench on the 1.1 RTL, which it must fail: a copy with the
# 1.1 patches and the 1.2 bench patch, and each run of its design description
# simulated as in the bank check
BENCH12_ON_1_1 := build/bench12/on_1.1
BENCH12_PATCH := eco/release_1.2/reserved_kind_bench.patch
BENCH12_FILES = python3 -c 'import json; design = json.load(open("$(BENCH12_ON_1_1)/design.json")); \
	print(" ".join(design["files"] + design["bench"]["files"]))'
BENCH12_RUNS = python3 -c 'import json; print("\n".join(json.load(open("$(BENCH12_ON_1_1)/design.json"))["bench"]["plusargs"]))'

.PHONY: bench-1.2-on-1.1

# A run that crashes or times out is no failure of the testbench, so every
# run must end in a verdict, and at least one in BENCH FAIL.
bench-1.2-on-1.1:
	rm -rf $(BENCH12_ON_1_1)
	mkdir -p $(BENCH12_ON_1_1)
	cp -r rtl tb model design.json $(BENCH12_ON_1_1)/
	for patch in $(ECO_PATCHES) $(BENCH12_PATCH); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(BENCH12_ON_1_1) < $$patch || exit 1; \
	done
	python3 eco/relocate_design.py $(BENCH12_ON_1_1)
	$(BENCH12_RUNS) > $(BENCH12_ON_1_1)/runs.txt
	files="$$($(BENCH12_FILES)) $(addprefix $(BENCH12_ON_1_1)/,$(SRAM_MODELS) $(ICG_MODEL))"; \
	while read -r args; do \
	  log=$(BENCH12_ON_1_1)/$$(echo $$args | tr -d + | tr ' ' ,).log; \
	  $(call sim_bench_run,lpm_slice_tb,$$files,$$args +period_ns=1) < /dev/null > $$log 2>&1; \
	  status=$$?; \
	  echo "$$args: $$(grep -m 1 "^BENCH " $$log || echo "no verdict, exit $$status")"; \
	done < $(BENCH12_ON_1_1)/runs.txt > $(BENCH12_ON_1_1)/results.txt
	@cat $(BENCH12_ON_1_1)/results.txt
	test $$(grep -c . $(BENCH12_ON_1_1)/results.txt) -eq $$(grep -c . $(BENCH12_ON_1_1)/runs.txt)
	! grep -v -e ": BENCH PASS$$" -e ": BENCH FAIL" $(BENCH12_ON_1_1)/results.txt
	@echo "failed on the 1.1 RTL: $$(grep ": BENCH FAIL" $(BENCH12_ON_1_1)/results.txt | cut -d: -f1 | paste -s -d ' ')"
	grep -q ": BENCH FAIL" $(BENCH12_ON_1_1)/results.txt
