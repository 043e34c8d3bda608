# ==============================================================
#  checks.mk
#  Own checks of the final layouts
# ==============================================================

CHECK_DIR     := $(BUILD_ROOT)/checks
CHECK_THREADS ?= 4
FLAT_STA       = $(PNR) -exit -no_splash -no_init -threads $(CHECK_THREADS)
FLAT_RUNS     := func_slow func_fast shift_slow shift_fast

# Checks that read only the layouts, and those that read the sign-off runs
LAYOUT_CHECKS := vt-share final-floorplan flat-timing clock-skew clock-slew
RUN_CHECKS    := ir-clock ir-division handoff-sdc
CHECKS        := $(LAYOUT_CHECKS) $(RUN_CHECKS)

.PHONY: signoff-checks layout-checks run-checks signoff-checks-fault ir-spread-fault ir-map-fault ir-division-fault $(CHECKS) $(addsuffix -fault,$(filter-out clock-slew,$(CHECKS)))

# Every check runs, and the target fails after the last one if any failed
signoff-checks:
	@failed=""; \
	for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-checks: FAIL:$$failed"; exit 1; fi; \
	echo "signoff-checks: PASS"

# The same, for the checks of each kind alone
layout-checks run-checks:
	@failed=""; \
	for check in $(if $(filter layout-checks,$@),$(LAYOUT_CHECKS),$(RUN_CHECKS)); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "$@: FAIL:$$failed"; exit 1; fi; \
	echo "$@: PASS"

signoff-checks-fault: $(addsuffix -fault,$(filter-out clock-slew,$(CHECKS)))

# --------------------------------------------------------------
#  SLVT share
# --------------------------------------------------------------
VT_BLOCKS_merge_engine := $(SRAMS)
VT_BLOCKS_merge_top    := merge_engine

vt-share:
	python3 flow/checks/vt_share.py --netlist $(BUILD_ROOT)/merge_engine/6_final.v --level merge_engine \
	  --blocks $(VT_BLOCKS_merge_engine); status=$$?; \
	python3 flow/checks/vt_share.py --netlist $(BUILD_ROOT)/merge_top/6_final.v --level merge_top \
	  --blocks $(VT_BLOCKS_merge_top) && exit $$status

vt-share-fault:
	mkdir -p $(CHECK_DIR)/fault
	python3 tests/checks/raise_slvt.py $(BUILD_ROOT)/merge_engine/6_final.v $(CHECK_DIR)/fault/vt_share.v
	! python3 flow/checks/vt_share.py --netlist $(CHECK_DIR)/fault/vt_share.v --level merge_engine \
	  --blocks $(VT_BLOCKS_merge_engine) > $(CHECK_DIR)/fault/vt_share.log
	grep -q "miss: SLVT share" $(CHECK_DIR)/fault/vt_share.log
	@tail -n 1 $(CHECK_DIR)/fault/vt_share.log

# --------------------------------------------------------------
#  Utilization and channels
# --------------------------------------------------------------
FLOORPLAN_LEFS := $(CELL_LEFS) $(SRAM_LEFS) $(ABSTRACT)/merge_engine.lef

final_floorplan = python3 flow/checks/final_floorplan.py --partition-def $(1) --top-def $(2) --lef $(FLOORPLAN_LEFS) \
  --utilization $(shell sed -n 's/^UTILIZATION *= *//p' flow/merge_engine.cfg)

final-floorplan:
	$(call final_floorplan,$(BUILD_ROOT)/merge_engine/6_final.def,$(BUILD_ROOT)/merge_top/6_final.def)

final-floorplan-fault:
	mkdir -p $(CHECK_DIR)/fault
	python3 tests/checks/damage_final_def.py --partition $(BUILD_ROOT)/merge_engine/6_final.def \
	  --top $(BUILD_ROOT)/merge_top/6_final.def --out $(CHECK_DIR)/fault
	! $(call final_floorplan,$(CHECK_DIR)/fault/merge_engine.def,$(CHECK_DIR)/fault/merge_top.def) \
	  > $(CHECK_DIR)/fault/final_floorplan.log
	grep -q "miss: utilization" $(CHECK_DIR)/fault/final_floorplan.log
	grep -q "miss: channel" $(CHECK_DIR)/fault/final_floorplan.log
	@tail -n 1 $(CHECK_DIR)/fault/final_floorplan.log

# --------------------------------------------------------------
#  Flat timing, skew and insertion delay
# --------------------------------------------------------------
FLAT_LIBS_slow := $(SLOW_LIBS)
FLAT_LIBS_fast := $(FAST_LIBS)

FLAT_INPUTS := $(foreach level,$(LEVELS),$(BUILD_ROOT)/$(level)/6_final.v $(BUILD_ROOT)/$(level)/6_final.spef) \
               flow/checks/flat_timing.tcl

# $(1) mode, $(2) corner, $(3) folder, $(4) partition SPEF
define flat_session
	mkdir -p $(3)
	@echo "flat: $(1) mode, $(2) corner, log in $(3)/$(1)_$(2).log"
	@MODE=$(1) CORNER=$(2) OUT_DIR=$(3) THREADS=$(CHECK_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	CELL_LIBS="$(FLAT_LIBS_$(2))" SRAM_LIBS="$(SRAM_LIBS)" SRAM_LEFS="$(SRAM_LEFS)" \
	PARTITION_NETLIST=$(BUILD_ROOT)/merge_engine/6_final.v PARTITION_SPEF=$(4) \
	TOP_NETLIST=$(BUILD_ROOT)/merge_top/6_final.v TOP_SPEF=$(BUILD_ROOT)/merge_top/6_final.spef \
	SDC=constraints/merge_top.$(1).sdc \
	$(FLAT_STA) flow/checks/flat_timing.tcl > $(3)/$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $(3)/$(1)_$(2).log; exit 1; }
endef

$(CHECK_DIR)/flat/%.figures $(CHECK_DIR)/flat/%.arrivals: $(FLAT_INPUTS) constraints/merge_top.func.sdc constraints/merge_top.shift.sdc
	$(call flat_session,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$(@D),$(BUILD_ROOT)/merge_engine/6_final.spef)

FLAT_FILES := $(foreach run,$(FLAT_RUNS),$(CHECK_DIR)/flat/$(run).figures $(CHECK_DIR)/flat/$(run).arrivals)

flat-timing: $(FLAT_FILES)
	python3 flow/checks/flat_timing.py --dir $(CHECK_DIR)/flat --runs $(FLAT_RUNS)

clock-skew: $(FLAT_FILES)
	python3 flow/checks/clock_skew.py --dir $(CHECK_DIR)/flat --runs $(FLAT_RUNS)

# One functional session at the slow corner, on a partition SPEF with one
# loaded net taken out and one leaf clock net loaded a hundredfold
$(CHECK_DIR)/flat_fault/func_slow.figures: $(FLAT_INPUTS) tests/checks/damage_spef.py
	mkdir -p $(@D)
	python3 tests/checks/damage_spef.py $(BUILD_ROOT)/merge_engine/6_final.spef $(@D)/merge_engine.spef
	$(call flat_session,func,slow,$(@D),$(@D)/merge_engine.spef)

flat-timing-fault: $(CHECK_DIR)/flat_fault/func_slow.figures
	! python3 flow/checks/flat_timing.py --dir $(<D) --runs func_slow > $(<D)/flat_timing.log
	grep -q "drivers without parasitics" $(<D)/flat_timing.log
	@tail -n 1 $(<D)/flat_timing.log

clock-skew-fault: $(CHECK_DIR)/flat_fault/func_slow.figures
	! python3 flow/checks/clock_skew.py --dir $(<D) --runs func_slow > $(<D)/clock_skew.log
	grep -q "miss: .* in u_engine" $(<D)/clock_skew.log
	@tail -n 1 $(<D)/clock_skew.log

# --------------------------------------------------------------
#  IR drop at clock cells
# --------------------------------------------------------------
# The sign-off runs write the pin voltages of each supply on the virus
# workload at the typical corner, whose supply is 0.7 V.
IR_SUPPLY             := 0.7
IR_LIMIT_merge_engine := 0.3
IR_LIMIT_merge_top    := 1.3
IR_FAULT_SOURCE       ?= $(SIGNOFF_OUT)/merge_engine/ir

ir_clock = python3 flow/checks/ir_clock.py --level $(1) --def $(BUILD_ROOT)/$(1)/6_final.def --ir $(2) \
  --supply $(IR_SUPPLY) --limit $(IR_LIMIT_$(1)) $(if $(filter merge_top,$(1)),--partition-cell merge_engine)

# The sign-off command joins each partition's supply pins in one node. At the
# top, the same solve is run again with each partition's current on its M6
# pin segments where the partition draws it, from the partition's own run,
# and without that node. The top is judged on both solves: clock cells and
# partition pins at 1.3%, every cell at the top's 1.8%.
OPENROAD      ?= openroad
IR_SPREAD_DIR := $(CHECK_DIR)/ir_spread
IR_MAP_DIR    := $(CHECK_DIR)/ir_map
IR_RAIL_LIMIT := 1.8

$(IR_MAP_DIR)/partition_map.csv: $(SIGNOFF_OUT)/merge_engine/ir/VDD.tcl $(SIGNOFF_OUT)/merge_engine/ir/VSS.tcl \
                                 $(ABSTRACT)/merge_engine.lef flow/checks/partition_map.py
	mkdir -p $(@D)
	python3 flow/checks/partition_map.py --ir $(SIGNOFF_OUT)/merge_engine/ir --def $(BUILD_ROOT)/merge_engine/6_final.def \
	  --abstract $(ABSTRACT)/merge_engine.lef --lef $(CELL_LEFS) $(MACRO_LEFS_merge_engine) --supply $(IR_SUPPLY) \
	  --out $(@D) > $(@D)/partition_map.log || { cat $(@D)/partition_map.log; exit 1; }
	cat $(@D)/partition_map.log

# $(1) the sign-off run's IR script, $(2) output folder, $(3) map
define ir_spread
	mkdir -p $(2)
	IR_SCRIPT=$(1) OUT_DIR=$(2) PARTITION_CELL=merge_engine MAP_FILE=$(3) THREADS=$(CHECK_THREADS) \
	  $(OPENROAD) -exit -no_splash -no_init -threads $(CHECK_THREADS) flow/checks/ir_spread.tcl \
	  > $(2)/$(notdir $(basename $(1))).log 2>&1 || { tail -n 20 $(2)/$(notdir $(basename $(1))).log; exit 1; }
endef

$(IR_SPREAD_DIR)/%.voltage.csv: $(SIGNOFF_OUT)/merge_top/ir/%.tcl $(IR_MAP_DIR)/partition_map.csv flow/checks/ir_spread.tcl
	$(call ir_spread,$<,$(@D),$(IR_MAP_DIR)/partition_map.csv)

ir-clock: $(IR_SPREAD_DIR)/VDD.voltage.csv $(IR_SPREAD_DIR)/VSS.voltage.csv
	status=0; \
	$(call ir_clock,merge_engine,$(SIGNOFF_OUT)/merge_engine/ir) || status=1; \
	$(call ir_clock,merge_top,$(SIGNOFF_OUT)/merge_top/ir) --rail-limit $(IR_RAIL_LIMIT) || status=1; \
	$(call ir_clock,merge_top,$(IR_SPREAD_DIR)) --pin-loads ir_load_ --rail-limit $(IR_RAIL_LIMIT) || status=1; \
	exit $$status

# How the sign-off solve shares each partition's current along the strip,
# beside the partition's own map
ir_division = python3 flow/checks/ir_division.py --ir $(1) --def $(BUILD_ROOT)/merge_top/6_final.def \
  --partition-cell merge_engine --abstract $(ABSTRACT)/merge_engine.lef --bins $(IR_MAP_DIR)/partition_bins.csv \
  --supply $(IR_SUPPLY)

ir-division: $(IR_MAP_DIR)/partition_map.csv
	$(call ir_division,$(SIGNOFF_OUT)/merge_top/ir)

# Current files without the vias onto the partitions must stop the report
ir-division-fault: $(IR_MAP_DIR)/partition_map.csv
	mkdir -p $(CHECK_DIR)/fault/ir_division
	for net in VDD VSS; do \
	  grep -v "^M6,[^,]*,[^,]*,M7," $(SIGNOFF_OUT)/merge_top/ir/$$net.current.csv > $(CHECK_DIR)/fault/ir_division/$$net.current.csv; \
	done
	! $(call ir_division,$(CHECK_DIR)/fault/ir_division) > $(CHECK_DIR)/fault/ir_division/ir_division.log
	grep -q "no M6 to M7 via current over a partition" $(CHECK_DIR)/fault/ir_division/ir_division.log
	@tail -n 1 $(CHECK_DIR)/fault/ir_division/ir_division.log

ir-clock-fault: ir-spread-fault ir-map-fault
	python3 tests/checks/damage_ir.py --ir $(IR_FAULT_SOURCE) --supply $(IR_SUPPLY) --out $(CHECK_DIR)/fault/ir
	! $(call ir_clock,merge_engine,$(CHECK_DIR)/fault/ir) > $(CHECK_DIR)/fault/ir_clock.log
	grep -q "miss: VDD: .* worst $$(cat $(CHECK_DIR)/fault/ir/damaged.txt) at 3.000%" $(CHECK_DIR)/fault/ir_clock.log
	@tail -n 1 $(CHECK_DIR)/fault/ir_clock.log

# A sign-off script without its sources must stop the session
ir-spread-fault:
	mkdir -p $(CHECK_DIR)/fault/ir_spread
	grep -v "^set ::so::sources" $(SIGNOFF_OUT)/merge_top/ir/VDD.tcl > $(CHECK_DIR)/fault/ir_spread/VDD.tcl
	! IR_SCRIPT=$(CHECK_DIR)/fault/ir_spread/VDD.tcl OUT_DIR=$(CHECK_DIR)/fault/ir_spread PARTITION_CELL=merge_engine \
	  MAP_FILE=$(IR_MAP_DIR)/partition_map.csv THREADS=$(CHECK_THREADS) $(OPENROAD) -exit -no_splash -no_init \
	  flow/checks/ir_spread.tcl > $(CHECK_DIR)/fault/ir_spread/VDD.log 2>&1
	grep -q "gives no ::so::sources" $(CHECK_DIR)/fault/ir_spread/VDD.log
	@echo "ir-spread: a script without its sources stops the session"

# A map with each partition's whole current in its west 40 um must fail the
# partition pins on VDD
ir-map-fault: $(IR_MAP_DIR)/partition_map.csv $(IR_SPREAD_DIR)/VSS.voltage.csv
	mkdir -p $(CHECK_DIR)/fault/ir_map
	python3 tests/checks/squeeze_map.py --map $< --west 40 --out $(CHECK_DIR)/fault/ir_map/partition_map.csv
	$(call ir_spread,$(SIGNOFF_OUT)/merge_top/ir/VDD.tcl,$(CHECK_DIR)/fault/ir_map,$(CHECK_DIR)/fault/ir_map/partition_map.csv)
	cp $(IR_SPREAD_DIR)/VSS.voltage.csv $(CHECK_DIR)/fault/ir_map/
	! $(call ir_clock,merge_top,$(CHECK_DIR)/fault/ir_map) --pin-loads ir_load_ --rail-limit $(IR_RAIL_LIMIT) \
	  > $(CHECK_DIR)/fault/ir_map/ir_clock.log
	grep -q "miss: VDD: .* partition supply pins over" $(CHECK_DIR)/fault/ir_map/ir_clock.log
	@grep "miss" $(CHECK_DIR)/fault/ir_map/ir_clock.log

# --------------------------------------------------------------
#  Hand-off constraints
# --------------------------------------------------------------
# The port slack with the hand-off SDCs must equal that with the constraints
# that the sign-off run timed (its effective SDC of each mode and corner),
# session by session, on the final layout of each level with the sign-off
# run's parasitics.
HANDOFF_CHECK_DIR := $(CHECK_DIR)/handoff_sdc
handoff_sdc_file   = $$( f=$(1)/$(2).$$mode.sdc; [ -f $$f ] || f=$(1)/$(2).$$mode.$$corner.sdc; echo $$f )
PORT_RUNS         := func_slow func_fast func_typical shift_slow shift_fast shift_typical

# $(1) levels, $(2) folder of the hand-off SDCs' sessions
handoff_compare = python3 flow/handoff_sdc.py compare \
  --signoff $(foreach level,$(1),$(foreach run,$(PORT_RUNS),$(HANDOFF_CHECK_DIR)/$(level)/$(run).signoff)) \
  --handoff $(foreach level,$(1),$(foreach run,$(PORT_RUNS),$(2)/$(level)/$(run).handoff))

handoff-sdc: $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/manifest.txt)
	rm -rf $(HANDOFF_CHECK_DIR)
	$(foreach level,$(LEVELS),mkdir -p $(HANDOFF_CHECK_DIR)/$(level) && \
	  $(call port_sessions,$(level),$(SIGNOFF_OUT)/$(level)/timing/$$mode/$$signoff_corner/effective.sdc,$(HANDOFF_CHECK_DIR)/$(level),signoff,ns) && \
	  $(call port_sessions,$(level),$(call handoff_sdc_file,$(HANDOFF)/$(level),$(level)),$(HANDOFF_CHECK_DIR)/$(level),handoff) && ) true
	$(call handoff_compare,$(LEVELS),$(HANDOFF_CHECK_DIR))

# The partition's hand-off SDCs with their reference pins taken out, which
# moves every port path by the clock's insertion delay
HANDOFF_FAULT_DIR := $(CHECK_DIR)/fault/handoff_sdc

handoff-sdc-fault: handoff-sdc
	rm -rf $(HANDOFF_FAULT_DIR)
	mkdir -p $(HANDOFF_FAULT_DIR)/sdc $(HANDOFF_FAULT_DIR)/merge_engine
	for sdc in $(HANDOFF)/merge_engine/*.sdc; do \
	  python3 flow/handoff_sdc.py damage --sdc $$sdc --out $(HANDOFF_FAULT_DIR)/sdc/$$(basename $$sdc) || exit 1; \
	done
	$(call port_sessions,merge_engine,$(call handoff_sdc_file,$(HANDOFF_FAULT_DIR)/sdc,merge_engine),$(HANDOFF_FAULT_DIR)/merge_engine,handoff)
	! $(call handoff_compare,merge_engine,$(HANDOFF_FAULT_DIR)) > $(HANDOFF_FAULT_DIR).log
	grep -q "miss: merge_engine func slow: .* with the hand-off SDC" $(HANDOFF_FAULT_DIR).log
	@tail -n 1 $(HANDOFF_FAULT_DIR).log

# --------------------------------------------------------------
#  Clock slew
# --------------------------------------------------------------
# Only a set_max_transition -clock_path in a top or partition SDC asks for
# this check, and none sets one.
clock-slew:
	@ls constraints/*.sdc > /dev/null
	@if grep -l "set_max_transition.*-clock_path" constraints/*.sdc; then \
	  echo "clock-slew: FAIL, an SDC limits clock slew and no check measures it"; exit 1; \
	fi
	@echo "clock-slew: no SDC sets set_max_transition -clock_path, nothing to measure"
