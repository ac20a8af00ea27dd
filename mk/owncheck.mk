include tools/sim.mk

SIM_DIR := $(BUILD)/sim
SCAN_DEF ?= $(BUILD)/placed.def
SCAN_TABLE ?= $(BUILD)/scan_chains.tsv
SCAN_NETLIST := $(SIM_DIR)/$(basename $(notdir $(SCAN_DEF))).v
SYNTH_NETLIST ?= $(BUILD)/synth.v

SRAM_MODELS := tb/sram/fakeram_256x64.v tb/sram/fakeram7_64x256.v tb/sram/fakeram7_256x256.v \
	tb/sram/fakeram7_2048x39.v
ICG_MODEL := tb/cells/ICGx1_ASAP7_75t_R.v

# cell models
KIT_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS := $(addprefix $(KIT_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)
CELL_MODELS := $(KIT_MODELS) build/sim_cells/asap7_L.v build/sim_cells/asap7_SL.v

# The kit has models for its RVT cells only. The LVT and SLVT cells have
# the same functions, so their models are the RVT ones under their names.
build/sim_cells/asap7_%.v: $(KIT_MODELS)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

# netlist of the placed design
$(SCAN_NETLIST): $(SCAN_DEF) scripts/write_netlist.tcl flow/config.tcl tools/checks.mk
	@mkdir -p $(@D)
	$(FLOW_ENV) NETLIST_DEF=$(SCAN_DEF) NETLIST_OUT=$@ $(LAYOUT_SCRIPT_CMD) scripts/write_netlist.tcl \
		> $@.log 2>&1 || { tail -20 $@.log; exit 1; }

.PHONY: scan-shift scan-shift-bad xcheck xcheck-rtl xcheck-bad

# scan shift through every chain, then the table's chain ends against the
# layout
SCAN_SOURCES := tb/scan/scan_shift_tb.sv $(SRAM_MODELS)

scan-shift: $(SCAN_NETLIST) $(SCAN_TABLE) $(CELL_MODELS)
	$(call sim_netlist_run,scan_shift_tb,$(SCAN_SOURCES) $(SCAN_NETLIST),+chains=$(SCAN_TABLE)) \
		> $(SIM_DIR)/scan_shift.log 2>&1 || { cat $(SIM_DIR)/scan_shift.log; exit 1; }
	@grep "^scan:" $(SIM_DIR)/scan_shift.log
	@grep -q "^scan: .* 16 passed, 0 failed$$" $(SIM_DIR)/scan_shift.log
	$(FLOW_ENV) SCAN_DEF=$(SCAN_DEF) SCAN_TABLE=$(SCAN_TABLE) $(LAYOUT_SCRIPT_CMD) scripts/check_scan_table.tcl \
		> $(SIM_DIR)/scan_table.log 2>&1 || { grep -v "^\[INFO" $(SIM_DIR)/scan_table.log | tail -20; exit 1; }
	@grep "^scan table:" $(SIM_DIR)/scan_table.log

# The check must fail on chain 5 cut at its input, and on a chain table
# that gives chain 3 one flop too few.
scan-shift-bad: $(SCAN_NETLIST) $(SCAN_TABLE) $(CELL_MODELS)
	sed -f tests/cases/scan_chain_cut.sed $(SCAN_NETLIST) > $(SIM_DIR)/scan_cut.v
	! cmp -s $(SCAN_NETLIST) $(SIM_DIR)/scan_cut.v
	! $(call sim_netlist_run,scan_shift_tb,$(SCAN_SOURCES) $(SIM_DIR)/scan_cut.v,+chains=$(SCAN_TABLE)) \
		> $(SIM_DIR)/scan_cut.log 2>&1
	grep "chain 5 .*FAIL" $(SIM_DIR)/scan_cut.log
	grep -q "^scan: .* 14 passed, 2 failed$$" $(SIM_DIR)/scan_cut.log
	awk -f tests/cases/scan_chain_short.awk $(SCAN_TABLE) > $(SIM_DIR)/scan_chains_short.tsv
	! cmp -s $(SCAN_TABLE) $(SIM_DIR)/scan_chains_short.tsv
	! $(call sim_netlist_run,scan_shift_tb,$(SCAN_SOURCES) $(SCAN_NETLIST),+chains=$(SIM_DIR)/scan_chains_short.tsv) \
		> $(SIM_DIR)/scan_short.log 2>&1
	grep "chain 3 .*FAIL" $(SIM_DIR)/scan_short.log
	grep "chain 3 behaves as" $(SIM_DIR)/scan_short.log
	grep -q "^scan: .* 14 passed, 2 failed$$" $(SIM_DIR)/scan_short.log
	! $(FLOW_ENV) SCAN_DEF=$(SCAN_DEF) SCAN_TABLE=$(SIM_DIR)/scan_chains_short.tsv $(LAYOUT_SCRIPT_CMD) scripts/check_scan_table.tcl \
		> $(SIM_DIR)/scan_table_short.log 2>&1
	grep "^MISS the table has [0-9]* flops on chains, the design [0-9]* scan flops" $(SIM_DIR)/scan_table_short.log

# control outputs known after reset: RTL, synthesized and placed netlists
XCHECK_TB := tb/xcheck/xcheck_tb.sv

define xcheck_result
	@grep "^xcheck:" $(1)
	@grep -q "^xcheck: [0-9]* samples, 0 unknown$$" $(1)
endef

xcheck-rtl:
	@mkdir -p $(SIM_DIR)
	$(call sim_run,xcheck_tb,$(RTL) $(SRAM_MODELS) $(ICG_MODEL) $(XCHECK_TB)) \
		> $(SIM_DIR)/xcheck_rtl.log 2>&1 || { cat $(SIM_DIR)/xcheck_rtl.log; exit 1; }
	$(call xcheck_result,$(SIM_DIR)/xcheck_rtl.log)

# the placed netlist's chains hold flops without reset, so scan_out is
# checked once the longest chain has been loaded
xcheck: xcheck-rtl $(SYNTH_NETLIST) $(SCAN_NETLIST) $(SCAN_TABLE) $(CELL_MODELS)
	$(call sim_netlist_run,xcheck_tb,$(SRAM_MODELS) $(SYNTH_NETLIST) $(XCHECK_TB)) \
		> $(SIM_DIR)/xcheck_synth.log 2>&1 || { cat $(SIM_DIR)/xcheck_synth.log; exit 1; }
	$(call xcheck_result,$(SIM_DIR)/xcheck_synth.log)
	flush=$$(awk 'NR > 1 && $$3 > longest { longest = $$3 } END { print longest + 0 }' $(SCAN_TABLE)); \
	$(call sim_netlist_run,xcheck_tb,$(SRAM_MODELS) $(SCAN_NETLIST) $(XCHECK_TB),+scan_flush=$$flush) \
		> $(SIM_DIR)/xcheck_placed.log 2>&1 || { cat $(SIM_DIR)/xcheck_placed.log; exit 1; }
	$(call xcheck_result,$(SIM_DIR)/xcheck_placed.log)

# the check must fail when key_valid is left unknown
xcheck-bad: tests/cases/xcheck_key_valid_unknown.args
	@mkdir -p $(SIM_DIR)
	! $(call sim_run,xcheck_tb,$(RTL) $(SRAM_MODELS) $(ICG_MODEL) $(XCHECK_TB),$(file < tests/cases/xcheck_key_valid_unknown.args)) \
		> $(SIM_DIR)/xcheck_bad.log 2>&1
	grep -m 1 "xcheck: res_valid unknown at clk edge" $(SIM_DIR)/xcheck_bad.log
	grep "^xcheck: [0-9]* samples, [1-9][0-9]* unknown$$" $(SIM_DIR)/xcheck_bad.log

# Every testbench run again, with the bank gate of each lookup stage held to
# the passes that reach the stage. A bank clocked without a pass changes no
# port, so the testbench alone cannot see it. RTL only, since the checker
# binds into the stage modules.
BANK_DIR ?= $(SIM_DIR)/bank
BANK_DESIGN ?= design.json
BANK_PERIOD_NS ?= 1
BANK_BENCH ?= model/lpm_model_pkg.sv tb/lpm_slice_tb.sv
BANK_CHECKER ?= tb/bank/bank_check.sv
BANK_SOURCES = $(SRAM_MODELS) $(ICG_MODEL) $(BANK_BENCH) $(BANK_CHECKER)
# one checker in each lookup stage, two in the derivative's leaf stage
BANK_CHECKERS ?= 4

.PHONY: bank-check bank-check-bad

# the runs of the design description, with the first clock's period
bank-check:
	@mkdir -p $(BANK_DIR)
	rm -f $(BANK_DIR)/*.log
	python3 -c 'import json; print("\n".join(json.load(open("$(BANK_DESIGN)"))["bench"]["plusargs"]))' \
		> $(BANK_DIR)/runs.txt
	while read -r args; do \
		log=$(BANK_DIR)/$$(echo $$args | tr -d + | tr ' ' ,).log; \
		$(call sim_bench_run,lpm_slice_tb,$(RTL) $(BANK_SOURCES),$$args +period_ns=$(BANK_PERIOD_NS)) > $$log 2>&1 \
			|| { tail -20 $$log; exit 1; }; \
		grep -q "^BENCH PASS$$" $$log || { tail -20 $$log; exit 1; }; \
		test $$(grep -c "^bank check: .*: [0-9]* loads, 0 outside a pass$$" $$log) -eq $(BANK_CHECKERS) || { grep "bank" $$log; exit 1; }; \
		grep "^bank check:" $$log | sed "s/^/$$args: /"; \
	done < $(BANK_DIR)/runs.txt
	test $$(ls $(BANK_DIR)/*.log | wc -l) -eq $$(grep -c . $(BANK_DIR)/runs.txt)
	grep -q "u_top_stage.u_bank_check: [1-9][0-9]* loads" $(BANK_DIR)/test=workload.log

# the check must fail when the top stage's bank is clocked in every cycle
BANK_BAD_STAGE ?= rtl/lpm_top_stage.sv

bank-check-bad: tests/cases/top_bank_always_open.sed
	@mkdir -p $(BANK_DIR)/bad
	sed -f $< $(BANK_BAD_STAGE) > $(BANK_DIR)/bad/lpm_top_stage.sv
	! cmp -s $(BANK_BAD_STAGE) $(BANK_DIR)/bad/lpm_top_stage.sv
	! $(call sim_bench_run,lpm_slice_tb,$(patsubst $(BANK_BAD_STAGE),$(BANK_DIR)/bad/lpm_top_stage.sv,$(RTL)) $(BANK_SOURCES),+test=basic +period_ns=1) \
		> $(BANK_DIR)/bad/test=basic.log 2>&1
	grep -m 1 "u_top_stage.u_bank_check: bank clocked at .* with no pass for the stage" $(BANK_DIR)/bad/test=basic.log

# no clock-tree cell on a data net
CLOCK_CELLS_DEF ?= $(BUILD)/final.def
CLOCK_CELLS_CHECK = $(LAYOUT_SCRIPT_CMD) scripts/check_clock_cells.tcl

.PHONY: clock-cells clock-cells-bad

clock-cells:
	@mkdir -p $(BUILD)/checks
	$(FLOW_ENV) CLOCK_CELLS_DEF=$(CLOCK_CELLS_DEF) $(CLOCK_CELLS_CHECK) > $(BUILD)/checks/clock_cells.log 2>&1 \
		|| { grep -v "^\[" $(BUILD)/checks/clock_cells.log | tail -20; exit 1; }
	@grep "^clock cells:" $(BUILD)/checks/clock_cells.log

# the check must refuse a data inverter swapped for a clock inverter
clock-cells-bad:
	@mkdir -p $(BUILD)/checks
	awk -f tests/cases/clock_cell_on_data.awk $(CLOCK_CELLS_DEF) > $(BUILD)/checks/clock_cell_on_data.def
	! cmp -s $(CLOCK_CELLS_DEF) $(BUILD)/checks/clock_cell_on_data.def
	! $(FLOW_ENV) CLOCK_CELLS_DEF=$(BUILD)/checks/clock_cell_on_data.def $(CLOCK_CELLS_CHECK) \
		> $(BUILD)/checks/clock_cells_bad.log 2>&1
	grep "^MISS CKINVDCx5p33_ASAP7_75t_R .* drives data net" $(BUILD)/checks/clock_cells_bad.log

# hold at FF before the ECO, on global-route estimates against extraction
.PHONY: hold-erosion

hold-erosion: $(BUILD)/routed.odb
	$(PNR_CMD) scripts/hold_erosion.tcl > $(BUILD)/hold_erosion.log 2>&1 || { tail -30 $(BUILD)/hold_erosion.log; exit 1; }
	@sed -n '/^endpoint/,$$p' $(BUILD)/hold_erosion.log
