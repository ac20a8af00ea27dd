# base layout against strip layout, both as gate netlists, with the
# libraries, budget and run of tools/eq.mk
# $(1) working folder
eq_netlists_job = sed -e "s|@TOP@|$(TOP)|" -e "s|@LIBERTY@|$(EQ_LIBERTY_LIST)|" -e "s|@THREADS@|$(EQ_THREADS)|" \
	-e "s|@BUDGET@|$(EQ_BUDGET_S)|" tools/eq_netlists.yaml > $(1)/job.yaml
