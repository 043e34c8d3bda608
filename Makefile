# ==============================================================
#  Makefile
#  Synthesis and layout of both levels
# ==============================================================

THREADS    ?= 8
BUILD_ROOT ?= build
LEVELS     := merge_engine merge_top

# The sign-off configurations read the default build folder. The checks'
# rules name files of the sign-off runs, so these come ahead of them.
SIGNOFF     ?= signoff
SIGNOFF_OUT := build/signoff

.DEFAULT_GOAL := all

include tools/tools.mk
include flow/settings.mk
include tools/equiv.mk
include tools/sim.mk
include flow/checks.mk

STAMP   := python3 flow/stamp.py
PICTURE := QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init

# A stage's stamp takes only the sections of the level's settings that it reads
settings = $(foreach section,$(2),flow/$(1).cfg@$(section))

# Environment of every layout stage
stage_env = LEVEL=$* BUILD_DIR=$(BUILD_ROOT)/$* PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
            LEVEL_CONFIG=flow/$*.cfg FUNC_SDC=constraints/$*.func.sdc SHIFT_SDC=constraints/$*.shift.sdc \
            MACRO_LEFS="$(MACRO_LEFS_$*)" SLOW_LIBS="$(SLOW_LIBS)" MACRO_SLOW_LIBS="$(MACRO_SLOW_$*)"

# Stages from the clock tree on time both corners in one session
corner_env = CORNERS="slow fast" FAST_LIBS="$(FAST_LIBS)" MACRO_FAST_LIBS="$(MACRO_FAST_$*)"

.PHONY: FORCE all clean place synth check check-fault pin-segments-fault route gds handoff ci ci-gate ci-early ci-function bench-checks signoff
.SECONDARY:

all: place

synth: $(addprefix synth-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))

# The top is built on the routed partition's views, and make reads which
# views stand before it starts, so each level is routed by a make of its own.
route:
	$(MAKE) route-merge_engine
	$(MAKE) route-merge_top

gds:
	$(MAKE) gds-merge_engine
	$(MAKE) gds-merge_top

handoff:
	$(MAKE) handoff-merge_engine
	$(MAKE) handoff-merge_top

synth-%:     $(BUILD_ROOT)/%/1_synth.v $(BUILD_ROOT)/%/1_synth.units.log ;
floorplan-%: $(BUILD_ROOT)/%/2_floorplan.odb ;
pdn-%:       $(BUILD_ROOT)/%/3_pdn.odb ;
scan-%:      $(BUILD_ROOT)/%/4_scan.odb ;
place-%:     $(BUILD_ROOT)/%/5_place.odb $(BUILD_ROOT)/%/5_place.png $(BUILD_ROOT)/%/1_synth.units.log ;
cts-%:       $(BUILD_ROOT)/%/6_cts.odb ;
route-%:     $(BUILD_ROOT)/%/6_final.odb $(BUILD_ROOT)/%/6_final.png $(BUILD_ROOT)/%/6_final_cells.png ;
eco-%:       $(BUILD_ROOT)/%/6_final.odb ;
gds-%:       $(BUILD_ROOT)/%/6_final.gds ;
handoff-%:   $(HANDOFF)/%/manifest.txt ;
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
	@$(STAMP) $@ $< flow/floorplan.tcl flow/common.tcl flow/layout_data.py $(FLOORPLAN_PY_$*) $(call settings,$*,floorplan taps) \
	  constraints/$*.func.sdc $(MACRO_LEFS_$*) $(TOOL_FILES)

$(BUILD_ROOT)/%/2_floorplan.odb: $(BUILD_ROOT)/%/2_floorplan.stamp
	python3 $(FLOORPLAN_PY_$*) --netlist $(@D)/1_synth.v --config flow/$*.cfg \
	  --lef $(CELL_LEFS) $(MACRO_LEFS_$*) --out $(@D)
	$(stage_env) $(PNR_RUN) flow/floorplan.tcl > $(@D)/2_floorplan.log 2>&1

$(BUILD_ROOT)/%/3_pdn.stamp: $(BUILD_ROOT)/%/2_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/power.tcl $(wildcard flow/pdn_*.tcl) flow/pin_segments.tcl $(call settings,$*,power)

$(BUILD_ROOT)/%/3_pdn.odb: $(BUILD_ROOT)/%/3_pdn.stamp
	$(stage_env) $(PNR_RUN) flow/power.tcl > $(@D)/3_pdn.log 2>&1

$(BUILD_ROOT)/%/4_scan.stamp: $(BUILD_ROOT)/%/3_pdn.odb FORCE
	@$(STAMP) $@ $< flow/scan_swap.tcl $(call settings,$*,scan)

$(BUILD_ROOT)/%/4_scan.odb: $(BUILD_ROOT)/%/4_scan.stamp
	$(stage_env) $(PNR_RUN) flow/scan_swap.tcl > $(@D)/4_scan.log 2>&1

# --------------------------------------------------------------
#  Placement
# --------------------------------------------------------------
$(BUILD_ROOT)/%/5_place.stamp: $(BUILD_ROOT)/%/4_scan.odb FORCE
	@$(STAMP) $@ $< flow/place.tcl flow/stitch.tcl $(call settings,$*,floorplan scan placement) constraints/$*.func.sdc

$(BUILD_ROOT)/%/5_place.odb: $(BUILD_ROOT)/%/5_place.stamp
	$(stage_env) $(PNR_RUN) flow/place.tcl > $(@D)/5_place.log 2>&1

$(BUILD_ROOT)/%/5_place.png: $(BUILD_ROOT)/%/5_place.odb
	LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS_$*)" \
	DEF=$(@D)/5_place.def IMAGE=$@ $(PICTURE) flow/picture.tcl > $(@D)/5_place.png.log 2>&1

# --------------------------------------------------------------
#  Clock tree
# --------------------------------------------------------------
$(BUILD_ROOT)/%/6_cts.stamp: $(BUILD_ROOT)/%/5_place.odb FORCE
	@$(STAMP) $@ $< flow/cts.tcl flow/report.tcl $(call settings,$*,floorplan placement clock) constraints/$*.func.sdc \
	  $(MACRO_FAST_$*) $(PNR_HOOKS)

$(BUILD_ROOT)/%/6_cts.odb: $(BUILD_ROOT)/%/6_cts.stamp
	rm -f $(@D)/figures.txt
	$(stage_env) $(corner_env) $(PNR_RUN) flow/cts.tcl > $(@D)/6_cts.log 2>&1 \
	  || { tail -20 $(@D)/6_cts.log; exit 1; }

# --------------------------------------------------------------
#  Routing
# --------------------------------------------------------------
$(BUILD_ROOT)/%/7_route.stamp: $(BUILD_ROOT)/%/6_cts.odb FORCE
	@$(STAMP) $@ $< flow/route.tcl flow/report.tcl $(call settings,$*,placement clock routing) constraints/$*.func.sdc \
	  $(PNR_HOOKS)

$(BUILD_ROOT)/%/7_route.odb: $(BUILD_ROOT)/%/7_route.stamp
	$(stage_env) $(corner_env) $(PNR_RUN) flow/route.tcl > $(@D)/7_route.log 2>&1 \
	  || { tail -20 $(@D)/7_route.log; exit 1; }

# --------------------------------------------------------------
#  ECO
# --------------------------------------------------------------
$(BUILD_ROOT)/%/8_eco.stamp: $(BUILD_ROOT)/%/7_route.odb FORCE
	@$(STAMP) $@ $< $(@D)/7_route.spef flow/eco.tcl flow/report.tcl $(call settings,$*,clock routing eco) \
	  constraints/$*.func.sdc $(PNR_HOOKS)

$(BUILD_ROOT)/%/6_final.odb: $(BUILD_ROOT)/%/8_eco.stamp
	$(stage_env) $(corner_env) $(PNR_RUN) flow/eco.tcl > $(@D)/8_eco.log 2>&1 \
	  || { tail -20 $(@D)/8_eco.log; exit 1; }

$(BUILD_ROOT)/%/6_final.png: $(BUILD_ROOT)/%/6_final.odb
	LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS_$*)" \
	DEF=$(@D)/6_final.def IMAGE=$@ $(PICTURE) flow/picture.tcl > $(@D)/6_final.png.log 2>&1

$(BUILD_ROOT)/%/6_final_cells.png: $(BUILD_ROOT)/%/6_final.odb
	LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS_$*)" CELLS_ONLY=1 \
	DEF=$(@D)/6_final.def IMAGE=$@ $(PICTURE) flow/picture.tcl > $(@D)/6_final_cells.png.log 2>&1

# --------------------------------------------------------------
#  GDS
# --------------------------------------------------------------
CELL_GDS  := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt

$(BUILD_ROOT)/merge_top/6_final.gds: $(BUILD_ROOT)/merge_engine/6_final.gds

$(BUILD_ROOT)/%/6_final.gds: $(BUILD_ROOT)/%/6_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(@D)/6_final.def --tech $(LAYER_MAP) \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS_$*) \
	  --gds $(CELL_GDS) $(PARTITION_GDS_$*) --black-box $(SRAMS) --out $@ > $(@D)/6_final.gds.log 2>&1 \
	  || { tail -20 $(@D)/6_final.gds.log; exit 1; }

# --------------------------------------------------------------
#  Views
# --------------------------------------------------------------
# The views are written one corner a session, from an SDC without the
# driving cells, or every arc would carry the clock port's driver.
$(BUILD_ROOT)/%/views.sdc: constraints/%.func.sdc
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

# Libraries of one corner, from the shell variable corner
corner_select = case $$corner in \
    slow)    libs="$(SLOW_LIBS)";    macro_libs="$(MACRO_SLOW_$(1))";    signoff_corner=SS;; \
    fast)    libs="$(FAST_LIBS)";    macro_libs="$(MACRO_FAST_$(1))";    signoff_corner=FF;; \
    typical) libs="$(TYPICAL_LIBS)"; macro_libs="$(MACRO_TYPICAL_$(1))"; signoff_corner=TT;; \
  esac

corner_views = \
	for corner in slow fast typical; do \
	  $(call corner_select,$(1)); \
	  LEVEL=$(1) STAGE=$(2) CORNER=$$corner OUT_DIR=$(3) \
	  BUILD_DIR=$(BUILD_ROOT)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	  LEVEL_CONFIG=flow/$(1).cfg FUNC_SDC=$(BUILD_ROOT)/$(1)/views.sdc MACRO_LEFS="$(MACRO_LEFS_$(1))" \
	  SLOW_LIBS="$$libs" MACRO_SLOW_LIBS="$$macro_libs" \
	  $(PNR_RUN) flow/views.tcl > $(3)/views_$$corner.log 2>&1 || { tail -20 $(3)/views_$$corner.log; exit 1; }; \
	done

# Port slack of the final layout at every mode and corner, one session each,
# side by side, on the sign-off run's parasitics. $(1) level, $(2) SDC of the
# shell variables mode and corner, $(3) output folder, $(4) the name of what
# the session writes (signoff or handoff), $(5) the SDC's time unit (ps if
# empty).
port_sessions = \
	pids=""; \
	for mode in func shift; do \
	  for corner in slow fast typical; do \
	    $(call corner_select,$(1)); \
	    out=$(3)/$${mode}_$$corner.$(4); \
	    LEVEL=$(1) MODE=$$mode CORNER=$$corner SDC=$(2) SDC_TIME_UNIT=$(or $(5),ps) \
	    SPEF=$(SIGNOFF_OUT)/$(1)/parasitics/$$signoff_corner.spef \
	    SLACK_OUT=$$out BUILD_DIR=$(BUILD_ROOT)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(PORT_THREADS) \
	    LEVEL_CONFIG=flow/$(1).cfg MACRO_LEFS="$(MACRO_LEFS_$(1))" \
	    SLOW_LIBS="$$libs" MACRO_SLOW_LIBS="$$macro_libs" \
	    $(PNR) -exit -no_splash -no_init -threads $(PORT_THREADS) flow/handoff_sdc.tcl > $$out.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then tail -n 5 $(3)/*.$(4).log; exit 1; fi

PORT_THREADS ?= 2

# The top is built on the partition's routed views once the partition is
# routed, and on its placed views before that.
ABSTRACT_STAGE := $(if $(wildcard $(BUILD_ROOT)/merge_engine/6_final.odb),6_final,5_place)

VIEW_FILES := flow/views.tcl flow/report.tcl flow/common.tcl

$(ABSTRACT)/merge_engine.lef: $(BUILD_ROOT)/merge_engine/$(ABSTRACT_STAGE).odb $(BUILD_ROOT)/merge_engine/views.sdc $(VIEW_FILES)
	mkdir -p $(@D)
	$(call corner_views,merge_engine,$(ABSTRACT_STAGE),$(@D))
	echo $(ABSTRACT_STAGE) > $(@D)/stage.txt

$(ABSTRACT)/merge_engine_slow.lib $(ABSTRACT)/merge_engine_fast.lib $(ABSTRACT)/merge_engine_typical.lib: $(ABSTRACT)/merge_engine.lef ;

# --------------------------------------------------------------
#  Hand-off
# --------------------------------------------------------------
# The hand-off SDCs are the project's constraints with the references that
# the sign-off run's procedures chose written out as plain SDC, one file a
# mode, or a mode and corner where the reference differs between corners,
# so the hand-off is written after the sign-off runs. The SDC that the view
# session writes is only its own record of the slow corner.
HANDOFF_FILES := flow/handoff_sdc.py flow/manifest.py

$(SIGNOFF_OUT)/%/report.json:
	@echo "handoff: the hand-off SDCs take the references of the sign-off run of $*, which has not run"; exit 1

$(HANDOFF)/%/manifest.txt: $(BUILD_ROOT)/%/6_final.gds $(BUILD_ROOT)/%/6_final.odb $(BUILD_ROOT)/%/views.sdc $(VIEW_FILES) \
                           $(HANDOFF_FILES) constraints/%.func.sdc constraints/%.shift.sdc $(SIGNOFF_OUT)/%/report.json
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call corner_views,$*,6_final,$(@D))
	rm -f $(@D)/$*.sdc
	for mode in func shift; do \
	  python3 flow/handoff_sdc.py resolve --level $* --mode $$mode --sdc constraints/$*.$$mode.sdc \
	    --signoff $(SIGNOFF_OUT)/$* --out $(@D) || exit 1; \
	done
	cp $(BUILD_ROOT)/$*/6_final.gds $(@D)/$*.gds
	cp $(BUILD_ROOT)/$*/6_final.v $(@D)/$*.v
	cp $(BUILD_ROOT)/$*/6_final.odb $(@D)/$*.odb
	cp $(BUILD_ROOT)/$*/6_final.def $(@D)/$*.def
	python3 flow/manifest.py --level $* --dir $(@D) > $(@D)/manifest.tmp
	mv $(@D)/manifest.tmp $@

# --------------------------------------------------------------
#  Integration and sign-off
# --------------------------------------------------------------
ci: route ci-gate check check-fault pin-segments-fault equiv equiv-fault-merge_engine scan-sim xprop scan-sim-fault xprop-fault ci-early ci-function \
    bench-checks

ci-gate:
	python3 flow/flow_gate.py --build $(BUILD_ROOT) $(LEVELS)
	python3 tests/flow/gate_fault.py --build $(BUILD_ROOT)

# The floorplan check must fail on a damaged copy of the placed partition
check-fault: $(BUILD_ROOT)/merge_engine/5_place.odb
	python3 tests/flow/damage_def.py $(BUILD_ROOT)/merge_engine/5_place.def $(BUILD_ROOT)/merge_engine/5_place.damaged.def
	! python3 flow/check_floorplan.py --def $(BUILD_ROOT)/merge_engine/5_place.damaged.def \
	  --config flow/merge_engine.cfg --level merge_engine --lef $(CELL_LEFS) $(MACRO_LEFS_merge_engine)

# The top grid's check of the partition pin segments must stop on a top whose
# partitions stand half a segment pitch east of their place
pin-segments-fault: $(BUILD_ROOT)/merge_top/3_pdn.odb
	PDN_DB=$< $(PNR) -exit -no_splash -no_init -threads 1 tests/flow/pin_segments_fault.tcl \
	  > $(BUILD_ROOT)/merge_top/pin_segments_fault.log 2>&1 || { cat $(BUILD_ROOT)/merge_top/pin_segments_fault.log; exit 1; }
	grep -q " [1-9][0-9]* vias across a cut" $(BUILD_ROOT)/merge_top/pin_segments_fault.log
	@tail -n 1 $(BUILD_ROOT)/merge_top/pin_segments_fault.log

ci-early:
	$(SIGNOFF) run signoff/merge_engine.toml --early build/merge_engine/5_place.def --out $(SIGNOFF_OUT)/early_merge_engine
	$(SIGNOFF) run signoff/merge_top.toml --early build/merge_top/5_place.def --out $(SIGNOFF_OUT)/early_merge_top

# The top bench with the engine port probe, which the sign-off bench may not
# reach into, and the read bound checks of both benches on a fetcher that
# breaks the bound
bench-checks:
	tests/run_top_bench.sh
	tests/bench/bound_fault.sh $(BUILD_ROOT)/bench/bound_fault
	tests/bench/top_bound_fault.sh

ci-function:
	$(SIGNOFF) run signoff/merge_engine.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function_merge_engine
	$(SIGNOFF) run signoff/merge_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function_merge_top

# Every level from a clean checkout to GDS, then the sign-off runs and the
# project's own checks. The top's levels group reads the partition's
# verdict on the same GDS, so the top's run starts only once the partition's
# run has ended. The checks that read only the layouts run beside the
# partition's run, and the IR check that reads both runs comes last.
# SIGNOFF_FLAGS=--release applies the release bars to both runs.
SIGNOFF_JOBS_merge_engine ?= 10
SIGNOFF_JOBS_merge_top    ?= 8
SIGNOFF_FLAGS             ?=

signoff_run = $(SIGNOFF) run signoff/$(1).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS_$(1)) --out $(SIGNOFF_OUT)/$(1) \
  > $(SIGNOFF_OUT)/$(1).log 2>&1; status_$(1)=$$?; echo "== $(1)"; tail -n 40 $(SIGNOFF_OUT)/$(1).log

signoff: route gds check equiv scan-sim xprop
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	$(MAKE) --no-print-directory layout-checks > $(SIGNOFF_OUT)/layout_checks.log 2>&1 & checks=$$!; \
	$(call signoff_run,merge_engine); \
	$(call signoff_run,merge_top); \
	wait $$checks || status=1; \
	cat $(SIGNOFF_OUT)/layout_checks.log; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory run-checks || status=1; \
	python3 flow/slack_split.py --run $(SIGNOFF_OUT)/merge_top || status=1; \
	[ $$status_merge_engine -eq 0 ] && [ $$status_merge_top -eq 0 ] && exit $$status; \
	exit 1

clean:
	rm -rf $(addprefix $(BUILD_ROOT)/,$(LEVELS)) $(HANDOFF)
