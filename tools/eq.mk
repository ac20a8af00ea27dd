EQ_THREADS := 4
EQ_BUDGET_S := 600
EQ_TIMEOUT_S := 660
EQ_NOT_EQUIVALENT := 1

# slow corner, three thresholds, and the macros
EQ_LIBRARY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_CELL_GROUPS = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
	SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
EQ_LIBERTY = $(foreach vt,RVT LVT SLVT,$(addprefix $(EQ_LIBRARY_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(EQ_CELL_GROUPS)))) \
	$(MACROS:%=$(EQ_LIBRARY_DIR)/%.lib)

EQ_COMMA := ,
EQ_EMPTY :=
EQ_SPACE := $(EQ_EMPTY) $(EQ_EMPTY)
EQ_LIBERTY_LIST = $(subst $(EQ_SPACE),$(EQ_COMMA)$(EQ_SPACE),$(strip $(patsubst %,'%',$(EQ_LIBERTY))))

# reference as one flat module of word cells, macros as boxes
# $(1) reference file, $(2) ports to leave out
eq_reference = gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBERTY)) $(addprefix --remove-port ,$(2)) \
	--findings $(1).findings --threads $(EQ_THREADS) -o $(1) $(RTL)

# The checker refuses a path through a symbolic link, so the hints and the
# working folder are given by their real paths.
# $(1) working folder, $(2) stages folder of the synthesis run
eq_job = sed -e "s|@TOP@|$(TOP)|" -e "s|@LIBERTY@|$(EQ_LIBERTY_LIST)|" -e "s|@HINTS@|$$(readlink -f $(2))|" \
	-e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@BUDGET@|$(EQ_BUDGET_S)|" tools/eq_job.yaml > $(1)/job.yaml

# The budget ends the search, and the time-out stops a run that overstays it.
# The status is the checker's own, and only 0 means equivalent.
# $(1) working folder
eq_run = cd "$$(readlink -f $(1))" && { \
	timeout -k 30 $(EQ_TIMEOUT_S) eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	grep -h -e "Verdict:" -e "Found difference for PO:" run.log | sed 's/^.*\[eqcheck\] //'; \
	exit $$status; }

# $(1) working folder, $(2) port that has to be among the differences
eq_difference_at = grep -qF "Found difference for PO: $(2) " $(1)/run.log
