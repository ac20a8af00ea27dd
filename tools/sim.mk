SIM_THREADS := 4
SIM_SEED ?= 1
SIM_TIME_LIMIT := 600

SIM_VERSION = poppy --version

# four-state simulation, exit 1 on $error or $fatal
# $(1) top, $(2) sources, $(3) plusargs
sim_run = timeout $(SIM_TIME_LIMIT) poppy sim --top $(1) --seed $(SIM_SEED) --threads $(SIM_THREADS) $(2) $(3)

# netlists start from X, with the cell models as a library and no timing
sim_netlist_run = $(call sim_run,$(1),-nospecify $(addprefix -v ,$(CELL_MODELS)) $(2),$(3))

# The top-level testbench starts every register at 0. From X, the bank gates
# are clocked with an unknown enable in the first cycles of reset, and the bank
# check would count those clocks.
sim_bench_run = $(call sim_run,$(1),--timescale 1ns/1ps --x-initial 0 $(2),$(3))
