# ==============================================================
#  settings.mk
#  Kit views and per-level inputs of the flow
# ==============================================================

# --------------------------------------------------------------
#  Kit
# --------------------------------------------------------------
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE   ?= python3
HANDOFF      := $(BUILD_ROOT)/handoff
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

VTS          := RVT LVT SLVT
corner_libs   = $(foreach vt,$(VTS),\
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_LIBS    := $(call corner_libs,SS)
FAST_LIBS    := $(call corner_libs,FF)
TYPICAL_LIBS := $(call corner_libs,TT)
CELL_LEFS    := $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

SRAMS        := fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46 fakeram7_128x64
SRAM_LEFS    := $(foreach m,$(SRAMS),$(LEF_DIR)/$(m).lef)
SRAM_LIBS    := $(foreach m,$(SRAMS),$(LIB_DIR)/$(m).lib)

# --------------------------------------------------------------
#  Partition
# --------------------------------------------------------------
RTL_merge_engine          ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/engine/*.sv))
FLOORPLAN_PY_merge_engine := flow/floorplan_engine.py
MACRO_LEFS_merge_engine   := $(SRAM_LEFS)
MACRO_SLOW_merge_engine   := $(SRAM_LIBS)
MACRO_FAST_merge_engine   := $(SRAM_LIBS)
MACRO_TYPICAL_merge_engine := $(SRAM_LIBS)
BLACKBOX_merge_engine     :=

# --------------------------------------------------------------
#  Top
# --------------------------------------------------------------
ABSTRACT                  := $(BUILD_ROOT)/merge_engine/abstract
RTL_merge_top             ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
FLOORPLAN_PY_merge_top    := flow/floorplan_top.py
MACRO_LEFS_merge_top      := $(ABSTRACT)/merge_engine.lef
MACRO_SLOW_merge_top      := $(ABSTRACT)/merge_engine_slow.lib
MACRO_FAST_merge_top      := $(ABSTRACT)/merge_engine_fast.lib
MACRO_TYPICAL_merge_top   := $(ABSTRACT)/merge_engine_typical.lib
BLACKBOX_merge_top        := merge_engine
PARTITION_GDS_merge_top   := $(BUILD_ROOT)/merge_engine/6_final.gds
