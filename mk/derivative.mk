# The 16k derivative is built from the sources of release 1.2 with patches of
# its own: a copy of the frozen sources with the 1.1, 1.2 and derivative
# patches, named by design_16k.json.
DERIVATIVE_SOURCE := build/16k/source
DERIVATIVE_PATCHES := $(wildcard derivative/lpm_slice_16k_rtl.patch derivative/lpm_slice_16k_bench.patch \
	derivative/lpm_slice_16k_checks.patch)
DERIVATIVE_CONFIG := signoff/lpm_slice_16k.toml

.PHONY: source-16k source-1.2

# the sources of release 1.2 alone, from which the derivative's patches are made
source-1.2:
	rm -rf build/16k/source_1.2 && mkdir -p build/16k/source_1.2
	cp -r rtl tb model design.json build/16k/source_1.2/
	for patch in $(ECO_PATCHES) $(ECO12_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d build/16k/source_1.2 < $$patch || exit 1; \
	done

# The copy is made anew in a folder of its own on every call, and replaces
# the last one only when its content differs. Later stages follow its content.
source-16k:
	@mkdir -p $(dir $(DERIVATIVE_SOURCE))
	copy=$$(mktemp -d $(DERIVATIVE_SOURCE).XXXXXX) && \
	cp -r rtl tb model design.json $$copy/ && \
	for patch in $(ECO_PATCHES) $(ECO12_PATCHES) $(DERIVATIVE_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $$copy < $$patch || { rm -rf $$copy; exit 1; }; \
	done && \
	if diff -r -q $$copy $(DERIVATIVE_SOURCE) > /dev/null 2>&1; then \
	  rm -rf $$copy; \
	else \
	  rm -rf $(DERIVATIVE_SOURCE) && mv $$copy $(DERIVATIVE_SOURCE); \
	fi

ifneq ($(DERIVATIVE),)
$(BUILD)/synth.sum: source-16k
endif

.PHONY: bench-16k

# testbench runs of the derivative's sources
bench-16k: source-16k
	signoff run $(DERIVATIVE_CONFIG) -j 4 --only lock,design,bench --out build/16k/signoff_bench
