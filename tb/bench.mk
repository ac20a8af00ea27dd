# testbench runs with Verilator: make -f tb/bench.mk run TEST=basic
BENCH_DIR ?= build/tb
BENCH_BIN := $(BENCH_DIR)/obj/lpm_slice_tb
TEST ?= workload
TESTS := workload basic redirect window update parity core_reset axi_reset axi
SEEDS ?= 1 2 3 4 5 6

# the parity run needs SRAM contents from power-up
ARGS_parity := +sram_random

$(BENCH_BIN): tb/bench.f $(shell cat tb/bench.f)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --x-initial unique --x-assign unique \
	  --top-module lpm_slice_tb -f tb/bench.f --Mdir $(BENCH_DIR)/obj -o lpm_slice_tb

run: $(BENCH_BIN)
	$(BENCH_BIN) +test=$(TEST) $(ARGS_$(TEST)) +period_ns=1

runs: $(BENCH_BIN)
	$(foreach test,$(TESTS),echo "$(test): $$($(BENCH_BIN) +test=$(test) $(ARGS_$(test)) +period_ns=1 | grep '^BENCH')";)

# every run from each seed, with registers starting at zero, all ones and random
seeds: $(BENCH_BIN)
	for seed in $(SEEDS); do for start in 0 1 2; do \
	  $(foreach test,$(TESTS),echo "$(test) seed $$seed start $$start: $$($(BENCH_BIN) +verilator+seed+$$seed +verilator+rand+reset+$$start +test=$(test) $(ARGS_$(test)) +period_ns=1 | grep '^BENCH')";) \
	done; done

.PHONY: run runs seeds
