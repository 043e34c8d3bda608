# ==============================================================
#  Makefile
#  Synthesis and layout of both levels
# ==============================================================

THREADS    ?= 8
BUILD_ROOT ?= build
LEVELS     := merge_engine merge_top

include tools/tools.mk
include flow/settings.mk

STAMP   := python3 flow/stamp.py
PICTURE := QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init

# Environment of every layout stage
stage_env = LEVEL=$* BUILD_DIR=$(BUILD_ROOT)/$* PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
            LEVEL_CONFIG=flow/$*.cfg FUNC_SDC=constraints/$*.func.sdc SHIFT_SDC=constraints/$*.shift.sdc \
            MACRO_LEFS="$(MACRO_LEFS_$*)" SLOW_LIBS="$(SLOW_LIBS)" MACRO_SLOW_LIBS="$(MACRO_SLOW_$*)"

.PHONY: FORCE all clean place synth check
.SECONDARY:

all: place

synth: $(addprefix synth-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))

synth-%:     $(BUILD_ROOT)/%/1_synth.v $(BUILD_ROOT)/%/1_synth.units.log ;
floorplan-%: $(BUILD_ROOT)/%/2_floorplan.odb ;
pdn-%:       $(BUILD_ROOT)/%/3_pdn.odb ;
scan-%:      $(BUILD_ROOT)/%/4_scan.odb ;
place-%:     $(BUILD_ROOT)/%/5_place.odb $(BUILD_ROOT)/%/5_place.png $(BUILD_ROOT)/%/1_synth.units.log ;
abstract-merge_engine: $(ABSTRACT)/merge_engine.lef ;
check: $(addprefix check-,$(LEVELS))

# --------------------------------------------------------------
#  Floorplan and scan targets of the placed design
# --------------------------------------------------------------
check-%: $(BUILD_ROOT)/%/5_place.odb
	python3 flow/check_floorplan.py --def $(BUILD_ROOT)/$*/5_place.def --config flow/$*.cfg --level $* \
	  --lef $(CELL_LEFS) $(MACRO_LEFS_$*)

# --------------------------------------------------------------
#  Synthesis
# --------------------------------------------------------------
$(BUILD_ROOT)/merge_top/1_synth.stamp: $(MACRO_LEFS_merge_top) $(MACRO_SLOW_merge_top)

$(BUILD_ROOT)/%/1_synth.stamp: FORCE
	@$(STAMP) $@ $(RTL_$*) constraints/$*.func.sdc $(TOOL_FILES) $(MACRO_SLOW_$*)

$(BUILD_ROOT)/%/1_synth.v: $(BUILD_ROOT)/%/1_synth.stamp
	mkdir -p $(@D)
	SYNTH_TOP=$* SYNTH_OUT=$(@D) SYNTH_FILES="$(RTL_$*)" SYNTH_SDC=constraints/$*.func.sdc \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_SLOW_$*)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_BLACKBOX="$(BLACKBOX_$*)" THREADS=$(THREADS) $(SYNTH_RUN) > $(@D)/1_synth.log 2>&1 \
	  || { tail -20 $(@D)/1_synth.log; exit 1; }
	python3 flow/cell_count.py $@ > $(@D)/1_synth.flops.txt

# Cells by unit, from a second run that keeps the hierarchy
$(BUILD_ROOT)/%/1_synth.units.log: $(BUILD_ROOT)/%/1_synth.v
	SYNTH_COUNT=1 SYNTH_TOP=$* SYNTH_OUT=$(@D) SYNTH_FILES="$(RTL_$*)" SYNTH_SDC=constraints/$*.func.sdc \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_SLOW_$*)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_BLACKBOX="$(BLACKBOX_$*)" THREADS=$(THREADS) $(SYNTH_RUN) > $@ 2>&1
	python3 flow/unit_count.py $@ $* > $(@D)/1_synth.units.txt

# --------------------------------------------------------------
#  Floorplan, power grid and scan
# --------------------------------------------------------------
$(BUILD_ROOT)/%/2_floorplan.stamp: $(BUILD_ROOT)/%/1_synth.v FORCE
	@$(STAMP) $@ $< flow/floorplan.tcl flow/common.tcl flow/layout_data.py $(FLOORPLAN_PY_$*) flow/$*.cfg \
	  constraints/$*.func.sdc $(MACRO_LEFS_$*) $(TOOL_FILES)

$(BUILD_ROOT)/%/2_floorplan.odb: $(BUILD_ROOT)/%/2_floorplan.stamp
	python3 $(FLOORPLAN_PY_$*) --netlist $(@D)/1_synth.v --config flow/$*.cfg \
	  --lef $(CELL_LEFS) $(MACRO_LEFS_$*) --out $(@D)
	$(stage_env) $(PNR_RUN) flow/floorplan.tcl > $(@D)/2_floorplan.log 2>&1

$(BUILD_ROOT)/%/3_pdn.stamp: $(BUILD_ROOT)/%/2_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/power.tcl $(wildcard flow/pdn_*.tcl) flow/$*.cfg

$(BUILD_ROOT)/%/3_pdn.odb: $(BUILD_ROOT)/%/3_pdn.stamp
	$(stage_env) $(PNR_RUN) flow/power.tcl > $(@D)/3_pdn.log 2>&1

$(BUILD_ROOT)/%/4_scan.stamp: $(BUILD_ROOT)/%/3_pdn.odb FORCE
	@$(STAMP) $@ $< flow/scan_swap.tcl flow/$*.cfg

$(BUILD_ROOT)/%/4_scan.odb: $(BUILD_ROOT)/%/4_scan.stamp
	$(stage_env) $(PNR_RUN) flow/scan_swap.tcl > $(@D)/4_scan.log 2>&1

# --------------------------------------------------------------
#  Placement
# --------------------------------------------------------------
$(BUILD_ROOT)/%/5_place.stamp: $(BUILD_ROOT)/%/4_scan.odb FORCE
	@$(STAMP) $@ $< flow/place.tcl flow/stitch.tcl flow/$*.cfg constraints/$*.func.sdc

$(BUILD_ROOT)/%/5_place.odb: $(BUILD_ROOT)/%/5_place.stamp
	$(stage_env) $(PNR_RUN) flow/place.tcl > $(@D)/5_place.log 2>&1

$(BUILD_ROOT)/%/5_place.png: $(BUILD_ROOT)/%/5_place.odb
	LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS_$*)" \
	DEF=$(@D)/5_place.def IMAGE=$@ $(PICTURE) flow/picture.tcl > $(@D)/5_place.png.log 2>&1

# --------------------------------------------------------------
#  Partition abstract
# --------------------------------------------------------------
# The views are written one corner a session, from an SDC without the
# driving cells, or every arc would carry the clock port's driver.
$(ABSTRACT)/merge_engine.sdc: constraints/merge_engine.func.sdc
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(ABSTRACT)/merge_engine.lef: $(BUILD_ROOT)/merge_engine/5_place.odb $(ABSTRACT)/merge_engine.sdc flow/abstract.tcl
	for corner in slow fast typical; do \
	  case $$corner in slow) libs="$(SLOW_LIBS)";; fast) libs="$(FAST_LIBS)";; typical) libs="$(TYPICAL_LIBS)";; esac; \
	  LEVEL=merge_engine BUILD_DIR=$(BUILD_ROOT)/merge_engine PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	  LEVEL_CONFIG=flow/merge_engine.cfg FUNC_SDC=$(ABSTRACT)/merge_engine.sdc MACRO_LEFS="$(SRAM_LEFS)" \
	  SLOW_LIBS="$$libs" MACRO_SLOW_LIBS="$(SRAM_LIBS)" CORNER=$$corner OUT_DIR=$(@D) \
	  $(PNR_RUN) flow/abstract.tcl > $(@D)/abstract_$$corner.log 2>&1 || exit 1; \
	done

$(ABSTRACT)/merge_engine_slow.lib $(ABSTRACT)/merge_engine_fast.lib $(ABSTRACT)/merge_engine_typical.lib: $(ABSTRACT)/merge_engine.lef ;

clean:
	rm -rf $(addprefix $(BUILD_ROOT)/,$(LEVELS))
