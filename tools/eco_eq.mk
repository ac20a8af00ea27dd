# the release 1.1 netlist change, applied in the router to a copy of a 1.0
# database and proved against the 1.1 RTL and its synthesized netlist, with
# the libraries, budget and run of tools/eq.mk

# $(1) reference file, $(2) sources
eco_eq_reference = gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBERTY)) --remove-port $(SCAN_OUTPUT) \
	--findings $(1).findings --threads $(EQ_THREADS) -o $(1) $(2)

# $(1) Tcl script, with its inputs and output in the environment
eco_apply = laypnr -threads 4 -no_splash -exit $(1)

# $(1) working folder
eco_eq_netlists_job = sed -e "s|@TOP@|$(TOP)|" -e "s|@LIBERTY@|$(EQ_LIBERTY_LIST)|" -e "s|@THREADS@|$(EQ_THREADS)|" \
	-e "s|@BUDGET@|$(EQ_BUDGET_S)|" tools/eco_eq.yaml > $(1)/job.yaml
