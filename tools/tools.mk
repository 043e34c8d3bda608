# ==============================================================
#  tools.mk
#  Tool commands and their options
# ==============================================================

# --------------------------------------------------------------
#  Synthesis
# --------------------------------------------------------------
SYNTH          = gatesyn
SYNTH_SCRIPT   = tools/synth.tcl
SYNTH_RUN      = $(SYNTH) $(SYNTH_SCRIPT)

# Plain flops must map to DFFHQN, whose scan twin is SDFH
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# --------------------------------------------------------------
#  Place and route
# --------------------------------------------------------------
PNR            = laypnr
PNR_RUN        = HOOK_DIR=tools/hooks $(PNR) -exit -no_splash -no_init -threads $(THREADS)
PNR_HOOKS      = $(wildcard tools/hooks/*.tcl)

# --------------------------------------------------------------
#  Simulation and equivalence
# --------------------------------------------------------------
SIM            = poppy
EQUIV          = eqcheck

TOOL_FILES     = tools/tools.mk $(SYNTH_SCRIPT)
