# testbench runs with Verilator: make -f tb/bench.mk run TEST=basic
BENCH_DIR ?= build/tb
BENCH_BIN := $(BENCH_DIR)/obj/lpm_slice_tb
TEST ?= workload
TESTS := workload basic redirect window update parity core_reset axi_reset axi

$(BENCH_BIN): tb/bench.f $(shell cat tb/bench.f)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module lpm_slice_tb -f tb/bench.f --Mdir $(BENCH_DIR)/obj -o lpm_slice_tb

run: $(BENCH_BIN)
	$(BENCH_BIN) +test=$(TEST) +period_ns=1

runs: $(BENCH_BIN)
	for test in $(TESTS); do $(BENCH_BIN) +test=$$test +period_ns=1 | tail -1; done

.PHONY: run runs
