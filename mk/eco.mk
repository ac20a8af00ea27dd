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
