# ==============================================================
#  sim.mk
#  Scan shift, reset and self-test simulations of the netlists
# ==============================================================

SIM_THREADS ?= 4
SIM_TIMEOUT ?= 600
SIM_RUN      = timeout $(SIM_TIMEOUT) $(SIM) sim -nospecify --threads $(SIM_THREADS)

SIM_CELLS   := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) \
               $(PLATFORM_DIR)/verilog/stdcell/empty.v
SIM_MACROS  := $(sort $(wildcard sim/macros/*.sv))

# --------------------------------------------------------------
#  Netlists and records
# --------------------------------------------------------------
# The routed netlist when there is one, else the placed one. The top
# instantiates merge_engine as a block, so the partition netlist is read
# with it and the chains run through all six copies.
final_netlist = $(firstword $(wildcard $(BUILD_ROOT)/$(1)/6_final.v) $(BUILD_ROOT)/$(1)/5_place.v)

SIM_NETLISTS_merge_engine := $(call final_netlist,merge_engine)
SIM_NETLISTS_merge_top    := $(call final_netlist,merge_engine) $(call final_netlist,merge_top)

SCAN_RECORDS_merge_engine := --record $(BUILD_ROOT)/merge_engine/scan_chains.txt
SCAN_RECORDS_merge_top    := --record $(BUILD_ROOT)/merge_top/scan_chains.txt \
                             --partition-record $(BUILD_ROOT)/merge_engine/scan_chains.txt

XPROP_TB_merge_engine     := engine_xprop_tb
XPROP_TB_merge_top        := top_xprop_tb

# --------------------------------------------------------------
#  Runs
# --------------------------------------------------------------
# $(1) folder, $(2) netlists: the source list of one run
define sim_sources
	rm -rf $(1)
	mkdir -p $(1)
	ls $(2) > /dev/null
	python3 tests/scan/threshold_cells.py --models $(SIM_CELLS) --out $(1)/threshold_cells.v > /dev/null
	printf '%s\n' $(SIM_CELLS) $(1)/threshold_cells.v $(SIM_MACROS) $(2) -I$(1) > $(1)/files.f
endef

# $(1) level, $(2) netlists, $(3) folder. The exit code is kept and judged
# by the target, so that the seen failure can ask for a failed run.
define scan_sim_run
	$(call sim_sources,$(3),$(2))
	python3 tests/scan/chain_table.py $(SCAN_RECORDS_$(1)) --out $(3)/chains.svh > $(3)/chains.txt
	@cat $(3)/chains.txt
	echo tests/scan/scan_shift_tb.sv >> $(3)/files.f
	$(SIM_RUN) -f $(3)/files.f --top scan_shift_tb +define+SCAN_TOP=$(1) > $(3)/sim.log 2>&1; echo $$? > $(3)/sim.rc
	@tail -n 14 $(3)/sim.log
	@echo "scan-sim: $(1) exit $$(cat $(3)/sim.rc)"
endef

define xprop_run
	$(call sim_sources,$(3),$(2))
	echo tests/xprop/$(XPROP_TB_$(1)).sv >> $(3)/files.f
	$(SIM_RUN) -f $(3)/files.f --top $(XPROP_TB_$(1)) > $(3)/sim.log 2>&1; echo $$? > $(3)/sim.rc
	@tail -n 20 $(3)/sim.log
	@echo "xprop: $(1) exit $$(cat $(3)/sim.rc)"
endef

# --------------------------------------------------------------
#  Checks
# --------------------------------------------------------------
SCAN_SIM_TARGETS := $(addprefix scan-sim-,$(LEVELS))
XPROP_TARGETS    := $(addprefix xprop-,$(LEVELS))

.PHONY: scan-sim xprop scan-sim-fault xprop-fault $(SCAN_SIM_TARGETS) $(XPROP_TARGETS)

scan-sim: $(SCAN_SIM_TARGETS)
xprop: $(XPROP_TARGETS)

$(SCAN_SIM_TARGETS): scan-sim-%:
	$(call scan_sim_run,$*,$(SIM_NETLISTS_$*),$(BUILD_ROOT)/$*/scan_sim)
	@grep -q "^scan-shift: PASS" $(BUILD_ROOT)/$*/scan_sim/sim.log && test "$$(cat $(BUILD_ROOT)/$*/scan_sim/sim.rc)" = 0

$(XPROP_TARGETS): xprop-%:
	$(call xprop_run,$*,$(SIM_NETLISTS_$*),$(BUILD_ROOT)/$*/xprop)
	@grep -q "^xprop: PASS" $(BUILD_ROOT)/$*/xprop/sim.log && test "$$(cat $(BUILD_ROOT)/$*/xprop/sim.rc)" = 0

# --------------------------------------------------------------
#  Seen failures
# --------------------------------------------------------------
# Each passes only when the check itself reports FAIL on the damaged copy.
# A run that ends in a compile error or a time-out fails these targets too.
FAULT_DIR = $(BUILD_ROOT)/merge_engine

scan-sim-fault:
	mkdir -p $(FAULT_DIR)
	python3 tests/scan/cut_chain.py --netlist $(SIM_NETLISTS_merge_engine) \
	  --record $(FAULT_DIR)/scan_chains.txt --out $(FAULT_DIR)/scan_cut.v
	$(call scan_sim_run,merge_engine,$(FAULT_DIR)/scan_cut.v,$(FAULT_DIR)/scan_sim_fault)
	@grep -q "^FATAL: .*scan-shift: FAIL" $(FAULT_DIR)/scan_sim_fault/sim.log && test "$$(cat $(FAULT_DIR)/scan_sim_fault/sim.rc)" = 1

xprop-fault:
	mkdir -p $(FAULT_DIR)
	python3 tests/xprop/drop_reset.py --netlist $(SIM_NETLISTS_merge_engine) --port rd_req_valid \
	  --out $(FAULT_DIR)/xprop_unreset.v
	$(call xprop_run,merge_engine,$(FAULT_DIR)/xprop_unreset.v,$(FAULT_DIR)/xprop_fault)
	@grep -q "^ERROR: .*xprop: FAIL" $(FAULT_DIR)/xprop_fault/sim.log && test "$$(cat $(FAULT_DIR)/xprop_fault/sim.rc)" = 1

# --------------------------------------------------------------
#  Self-test of every engine at the top
# --------------------------------------------------------------
# The top testbench runs on both final netlists, and the report module
# prints each engine's result as the bench reads it over AXI4-Lite. The
# fault run passes only when every engine fails at the faulty model's macro.
#
# The flops start at random values (-initreg), as at power-up and in the
# sign-off command's gate-level runs. From X, the register clock's pulse on
# the first core edge is X. The bench's AXI4-Lite master counts it as an
# edge, and its reset check then fails on outputs not yet reset.
BIST_DIR    = $(BUILD_ROOT)/merge_top/bist_gate
BIST_SEED  ?= 1
BIST_FAULT ?= fakeregfile_128x64
BIST_BENCH := tb/top_channel.sv tb/top_axi_master.sv tb/merge_top_tb.sv tests/bist/top_bist_report.sv

# $(1) run, $(2) plusargs, $(3) checker options
define bist_run
	$(call sim_sources,$(BIST_DIR)/$(1),$(SIM_NETLISTS_merge_top))
	printf '%s\n' $(BIST_BENCH) >> $(BIST_DIR)/$(1)/files.f
	start=$$(date +%s); \
	$(SIM_RUN) -initreg random:$(BIST_SEED) -f $(BIST_DIR)/$(1)/files.f --top merge_top_tb --top top_bist_report \
	  $(2) > $(BIST_DIR)/$(1)/sim.log 2>&1; echo $$? > $(BIST_DIR)/$(1)/sim.rc; \
	echo "bist-gate: $(1) run $(2), $$(( $$(date +%s) - start )) s, exit $$(cat $(BIST_DIR)/$(1)/sim.rc)"
	@grep -e '^bist: ' -e '^summary: ' -e 'ERROR' -e '^BENCH ' $(BIST_DIR)/$(1)/sim.log | head -n 40
	python3 tests/bist/check_results.py --log $(BIST_DIR)/$(1)/sim.log --rc $(BIST_DIR)/$(1)/sim.rc \
	  --name bist-gate-$(1) $(3)
endef

.PHONY: bist-gate bist-gate-pass bist-gate-fault

bist-gate: bist-gate-pass bist-gate-fault

bist-gate-pass:
	$(call bist_run,pass,+test=bist)

bist-gate-fault:
	$(call bist_run,fault,+test=bist_fault +sram_fault=$(BIST_FAULT),--fault $(BIST_FAULT))
