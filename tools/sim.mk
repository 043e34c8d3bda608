# ==============================================================
#  sim.mk
#  Scan shift and reset simulations of the netlists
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
