# The ECO of release 1.1 starts from the final layouts of release 1.0, which
# make rebuilds from the frozen sources. The sums are those of the final DEFs
# of release 1.0's release run, and any other start stops the ECO.
RELEASE_1_0_SUMS := eco/release_1.0.md5

.PHONY: release-1.0-check release-1.0-check-bad

release-1.0-check:
	md5sum --check --strict $(RELEASE_1_0_SUMS)

# the check must refuse a base layout with one cell moved by one unit
release-1.0-check-bad:
	@mkdir -p build/cases
	awk -f tests/cases/start_moved.awk build/base/final.def > build/cases/start_moved.def
	! cmp -s build/base/final.def build/cases/start_moved.def
	sed 's|build/base/final.def|build/cases/start_moved.def|' $(RELEASE_1_0_SUMS) > build/cases/start_moved.md5
	! md5sum --check --strict build/cases/start_moved.md5
