# ==========================================================================
# tools.mk
# Tool commands of the make flow
# ==========================================================================

SYNTH   := gatesyn
PNR     := laypnr
SIM     := poppy
EQUIV   := eqcheck
VIEWER  := openroad
PYTHON  := python3

# Threads for synthesis and layout, kept to eight on the shared machine
THREADS ?= 8

# --------------------------------------------------------------------------
# Invocations
# --------------------------------------------------------------------------
# Synthesis reads SYNTH_DIR, SDC_FILE, THREADS and RTL_FILES from the
# environment, layout scripts read IN, OUT and the stage's own files.
SYNTH_RUN  = $(SYNTH) tools/synth.tcl
PNR_RUN    = $(PNR) -exit -no_init -no_splash -threads $(THREADS)
VIEW_RUN   = QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_init -no_splash
CHECK_RUN  = $(PYTHON) flow/check_floorplan.py

# Equivalence runs in the real folder behind build/, since eqcheck refuses
# a path through a link and inputs in its own folder.
KIT_LIB    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_JOB  = sed -e 's|LIBERTY_STDCELL|$(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib|' \
                 -e 's|LIBERTY_SRAM|$(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib|' \
                 tools/eqcheck/synth.yaml > $(realpath build)/synth/eqcheck.yaml
EQUIV_RUN  = cd $(realpath build) && $(EQUIV) --config synth/eqcheck.yaml
