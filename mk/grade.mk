# The 1.25 GHz grade is built from the sources of release 1.2: a copy of the
# frozen sources with the 1.1 and 1.2 patches, named by design_1250.json. It
# keeps the die and every pin of the released 1.2 layout of its outline.
GRADE_SOURCE := build/1250/source
GRADE_RELEASED = build/release_1.2/$(VARIANT)/final.def

.PHONY: grade-source

# the copy is made anew on every call; later stages follow its content
grade-source:
	rm -rf $(GRADE_SOURCE)
	mkdir -p $(GRADE_SOURCE)
	cp -r rtl tb model design.json $(GRADE_SOURCE)/
	for patch in $(ECO_PATCHES) $(ECO12_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(GRADE_SOURCE) < $$patch || exit 1; \
	done
	python3 eco/relocate_design.py $(GRADE_SOURCE)

ifneq ($(GRADE),)
$(BUILD)/synth.sum: grade-source

# the floorplan takes the outline and the pins from the released layout
$(BUILD)/floorplan.sum: private FLOORPLAN_INPUTS += $(GRADE_RELEASED)
$(BUILD)/floorplan.sum: $(GRADE_RELEASED)

$(GRADE_RELEASED):
	@echo "grade: $@ is missing; make signoff-layouts-1.2 builds it"
	@exit 1
endif
