# ==========================================================================
# tools.mk
# Tool commands of the make flow
# ==========================================================================

SYNTH   := gatesyn
PNR     := laypnr
SIM     := poppy
EQUIV   := eqcheck
VIEWER  := openroad
SIGNOFF := signoff
PYTHON  := python3

# Python with KLayout's module
LAYOUT_PYTHON := $(if $(PYTHON_EXE),$(PYTHON_EXE),$(PYTHON))

# Threads for synthesis and layout, kept to eight on the shared machine
THREADS ?= 8

# --------------------------------------------------------------------------
# Invocations
# --------------------------------------------------------------------------
# Synthesis reads SYNTH_DIR, SDC_FILE, THREADS and RTL_FILES from the
# environment, layout scripts read IN, OUT and the stage's own files.
# Layout scripts reach laypnr's own commands through PNR_COMMANDS.
SYNTH_RUN   = $(SYNTH) tools/synth.tcl
PNR_RUN     = PNR_COMMANDS=tools/pnr_commands.tcl $(PNR) -exit -no_init -no_splash -threads $(THREADS)
VIEW_RUN    = QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_init -no_splash
CHECK_RUN   = $(PYTHON) flow/check_floorplan.py
GDS_RUN     = $(LAYOUT_PYTHON) flow/gds.py
PICTURE_RUN = $(LAYOUT_PYTHON) flow/layout_picture.py
SIGNOFF_RUN = $(SIGNOFF) run

# Count of the clock gates that synthesis infers, from its log, for the
# scan swap
CLOCK_GATE_COUNT = $(PYTHON) tools/clock_gate_count.py --top $(TOP) --log $(SYNTH_DIR)/logs/synth.log \
                   --out $(SYNTH_DIR)/clock_gates.txt

# laypnr's commands that OpenROAD lacks must stay under tools/
TOOL_LAYER_RUN = $(PYTHON) tools/check_tool_layer.py --tool $(PNR) --reference $(VIEWER)

# --------------------------------------------------------------------------
# Equivalence
# --------------------------------------------------------------------------
# eqcheck refuses a path through a link and inputs in its own folder, so a
# job is filled in below the real folder behind build/ and run from there.
KIT_LIB       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_STDCELL := $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EQUIV_SRAM    := $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_FILL     = sed -e 's|LIBERTY_STDCELL|$(EQUIV_STDCELL)|' -e 's|LIBERTY_SRAM|$(EQUIV_SRAM)|'

# Synthesized netlist against the RTL
EQUIV_JOB      = $(EQUIV_FILL) tools/eqcheck/synth.yaml > $(realpath build)/synth/eqcheck.yaml
EQUIV_RUN      = cd $(realpath build) && $(EQUIV) --config synth/eqcheck.yaml

# Placed netlist against the synthesized one. The stitched scan outputs are
# taken off copies of both netlists.
EQUIV_PLACED_DIR := build/equiv
EQUIV_SCAN_OFF    = sed -z -e 's/,\s*scan_out)/)/' -e 's/\(\s\)scan_out,\s*/\1/' \
                        -e 's/\boutput \(\[[0-9]*:[0-9]*\] \)\?scan_out;/wire \1scan_out;/'
EQUIV_PLACED_JOB  = $(EQUIV_FILL) tools/eqcheck/placed.yaml > $(realpath build)/equiv/eqcheck.yaml
EQUIV_PLACED_RUN  = cd $(realpath build) && $(EQUIV) --config equiv/eqcheck.yaml
