# ==============================================================
#  equiv.mk
#  Equivalence of the placed netlist against the RTL
# ==============================================================

EQUIV_WALL    ?= 300
EQUIV_THREADS ?= 4
EQUIV_JOB      = python3 $(CURDIR)/tools/equiv_job.py

# --------------------------------------------------------------
#  Per level
# --------------------------------------------------------------
EQUIV_CLOCKS_merge_engine   := clk
EQUIV_LIBS_merge_engine     := $(SRAM_LIBS)
EQUIV_TIES_merge_engine     :=
EQUIV_SETTINGS_merge_engine := golden_x=free

# The register clock comes from the kit clock gate in both designs, and
# eqcheck takes only top inputs for clocks, so clk is the one named.
# The RTL ties each engine's scan_in to 0 and the flow wires it to the
# chains. The copy gets the tie back, which is safe because the partition
# proof shows that scan_in is unread while scan_en is 0.
# The top RTL reads past the end of two 6-entry vectors (job_dispatcher,
# channel_arbiter). The reference holds x there, so golden_x is dont_care.
EQUIV_CLOCKS_merge_top      := clk
EQUIV_LIBS_merge_top        := $(MACRO_SLOW_merge_top)
EQUIV_TIES_merge_top        := merge_engine/scan_in=8\'b0
EQUIV_SETTINGS_merge_top    := golden_x=dont_care

EQUIV_SETTINGS := mode=replace coarse_cells=true

# --------------------------------------------------------------
#  Check
# --------------------------------------------------------------
# $(1) level, $(2) netlist, $(3) folder. eqcheck refuses a path through a
# link and inputs in its own folder, so it runs in the real folder and
# reads everything from in/ below it. Only its exit 0 passes.
define equiv_run
	rm -rf $(3)
	mkdir -p $(3)/in
	$(SYNTH) ref --top $(1) $(addprefix --lib ,$(realpath $(SLOW_LIBS) $(EQUIV_LIBS_$(1)))) \
	  $(addprefix --blackbox ,$(BLACKBOX_$(1))) --remove-port scan_out \
	  -o $(3)/in/ref.v --findings $(3)/in/ref.findings $(RTL_$(1)) > $(3)/ref.log 2>&1 \
	  || { tail -20 $(3)/ref.log; exit 1; }
	cp -r $(BUILD_ROOT)/$(1)/1_synth.stages $(3)/in/stages
	cd $$(realpath $(3)) && $(EQUIV_JOB) --top $(1) --netlist $(abspath $(2)) --netlist-copy in/net.v \
	  --reference in/ref.v --boxes in/ref.v.boxes --job job.yaml --hints in/stages \
	  --lib $(realpath $(SLOW_LIBS) $(EQUIV_LIBS_$(1))) --clock $(EQUIV_CLOCKS_$(1)) --constant scan_en=0 \
	  --remove-port scan_out $(if $(EQUIV_TIES_$(1)),--tie-pin $(EQUIV_TIES_$(1))) \
	  --setting $(EQUIV_SETTINGS) $(EQUIV_SETTINGS_$(1)) --wall $(EQUIV_WALL) --threads $(EQUIV_THREADS)
	cd $$(realpath $(3)) && { $(EQUIV) --config job.yaml > eqcheck.out 2>&1; echo $$? > eqcheck.rc; }
	@grep -h "Verdict:" $(3)/eqcheck.out || echo "equiv: no verdict line in $(3)/eqcheck.out"
	@echo "equiv: $(1) exit $$(cat $(3)/eqcheck.rc) after $$(python3 -c 'import json,sys; print(round(json.load(open(sys.argv[1]))["resources"]["wall_s"]))' $(3)/report.json 2>/dev/null || echo '?') s"
endef

.PHONY: equiv
equiv: $(addprefix equiv-,$(LEVELS))

# The last netlist of the flow: routed, or placed when routing is not asked for
EQUIV_STAGE ?= 6_final

equiv-%: $(BUILD_ROOT)/%/$(EQUIV_STAGE).odb
	$(call equiv_run,$*,$(BUILD_ROOT)/$*/$(EQUIV_STAGE).v,$(BUILD_ROOT)/$*/equiv)
	@grep -q "Verdict:" $(BUILD_ROOT)/$*/equiv/eqcheck.out && test "$$(cat $(BUILD_ROOT)/$*/equiv/eqcheck.rc)" = 0

# --------------------------------------------------------------
#  Seen failure
# --------------------------------------------------------------
# A copy of the placed netlist with one gate changed must be found unequal
# (exit 1). An undecided or refused run fails this target as well.
equiv-fault-merge_engine: $(BUILD_ROOT)/merge_engine/5_place.odb
	python3 tests/equiv/break_netlist.py $(BUILD_ROOT)/merge_engine/5_place.v $(BUILD_ROOT)/merge_engine/5_place.broken.v
	$(call equiv_run,merge_engine,$(BUILD_ROOT)/merge_engine/5_place.broken.v,$(BUILD_ROOT)/merge_engine/equiv_fault)
	@grep -q "Verdict:" $(BUILD_ROOT)/merge_engine/equiv_fault/eqcheck.out && test "$$(cat $(BUILD_ROOT)/merge_engine/equiv_fault/eqcheck.rc)" = 1
