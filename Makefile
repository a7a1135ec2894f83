# ==========================================================================
# Makefile
# facade_fsd implementation flow, RTL to placed layout
# ==========================================================================

include tools/tools.mk

SHELL   := /bin/bash
TOP     := facade_fsd
SYNTH_DIR := build/synth

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------
# The block's outline by default. OUTLINE_SETTINGS names a derivative's
# settings file, which holds only what differs from flow/settings.tcl and
# is sourced after it by every stage (flow/settings.tcl reads it from the
# environment) and merged by every Python reader. The file's name gives the
# derivative's build folder, build/NAME, so that the block's and a
# derivative's runs go side by side. Synthesis is shared.
OUTLINE_SETTINGS ?=

# The derivative that make signoff signs off beside the block
COMPACT_SETTINGS := flow/outlines/compact.tcl

# A metal-only ECO's layout, ECO_LAYOUT=NAME/OUTLINE (block or compact), in
# build/eco/NAME/OUTLINE. Its outline's settings are taken, and the checks,
# views and sign-off after layout read its folder in place of the outline's.
ECO_LAYOUT  ?=
ECO_NAME    := $(patsubst %/,%,$(dir $(ECO_LAYOUT)))
ECO_OUTLINE := $(notdir $(ECO_LAYOUT))
ifneq ($(ECO_LAYOUT),)
ifeq ($(filter block compact,$(ECO_OUTLINE)),)
$(error ECO_LAYOUT=$(ECO_LAYOUT): the outline is block or compact)
endif
override OUTLINE_SETTINGS := $(if $(filter compact,$(ECO_OUTLINE)),$(COMPACT_SETTINGS))
endif

export OUTLINE_SETTINGS
OUTLINE       := $(if $(OUTLINE_SETTINGS),$(basename $(notdir $(OUTLINE_SETTINGS))))
OUTLINE_BUILD := $(if $(ECO_LAYOUT),build/eco/$(ECO_LAYOUT),$(if $(OUTLINE),build/$(OUTLINE),build))
SETTINGS_ARGS := --settings flow/settings.tcl $(if $(OUTLINE_SETTINGS),--settings $(OUTLINE_SETTINGS))

FLOW    := $(OUTLINE_BUILD)/flow
STAMPS  := $(FLOW)/stamps
LOGS    := $(FLOW)/logs
REPORTS := $(FLOW)/reports

SDC_FILE ?= constraints/facade_fsd.sdc
SDC_FILES := $(SDC_FILE) $(filter-out $(SDC_FILE),$(wildcard $(dir $(SDC_FILE))*.sdc))

# Timing mode that synthesis and layout close: the speed grade func_140,
# which is func at 7.14 ns, so a layout that closes it closes func too.
# Sign-off and the checks after layout name their own modes.
FLOW_MODE ?= func_140
FLOW_SDC   = SDC_FILE=$(SDC_FILE) FLOW_MODE=$(FLOW_MODE)

# design.json gives the sources in order, rtl/*.sv stands in until it exists
DESIGN_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
RTL_FILES ?=
SOURCES := $(if $(RTL_FILES),$(RTL_FILES),$(if $(DESIGN_FILES),$(DESIGN_FILES),$(sort $(wildcard rtl/*.sv))))

NETLIST := $(SYNTH_DIR)/$(TOP).v
LAYOUT_COMMON := flow/settings.tcl $(OUTLINE_SETTINGS) flow/load.tcl tools/pnr_commands.tcl $(SDC_FILES)
BLOCK_LAYOUT_CORNERS := flow/settings.tcl flow/load.tcl tools/pnr_commands.tcl $(SDC_FILES) flow/corners.tcl

.PHONY: all synth equiv floorplan place cts route eco gds netlists views check check_route check_tool_layer \
	reset_report picture signoff clean FORCE
all: place

# --------------------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------------------
# A stage's stamp holds the sums of its inputs and is rewritten only when
# they change, so a stage runs again on new content and not on new dates.
# Each make writes its own temporary file, since makes for two outlines
# stamp the shared synthesis side by side.
define stamp
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; \
	{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; echo "mode $(FLOW_MODE)"; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# Runs a layout stage and logs its time, in the outline's log folder or in
# the one given third
define stage
	@mkdir -p $(or $(3),$(LOGS))
	@echo "== $(1)"
	@start=$$(date +%s); \
	$(2) > $(or $(3),$(LOGS))/$(1).log 2>&1; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(or $(3),$(LOGS))/times.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(or $(3),$(LOGS))/$(1).log; exit $$status; fi
endef

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------
synth: $(NETLIST)

# Both outlines take the one netlist, so its stamp and log stay beside it
SYNTH_LOGS := $(SYNTH_DIR)/logs

$(SYNTH_DIR)/synth.sha: $(SOURCES) $(SDC_FILES) tools/synth.tcl FORCE
	$(call stamp,$(SOURCES) $(SDC_FILE))

$(NETLIST): $(SYNTH_DIR)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	$(call stage,synth,SYNTH_DIR=$(SYNTH_DIR) $(FLOW_SDC) THREADS=$(THREADS) RTL_FILES="$(RTL_FILES)" $(SYNTH_RUN),$(SYNTH_LOGS))
	@grep -E "^(cells|registers|area|worst slack)" $(SYNTH_DIR)/results.txt
	@$(CLOCK_GATE_COUNT)

# The clock gates that synthesis infers, which the scan swap must join
CLOCK_GATES := $(SYNTH_DIR)/clock_gates.txt

$(CLOCK_GATES): $(NETLIST)
	@$(CLOCK_GATE_COUNT)

equiv: $(NETLIST)
	$(EQUIV_JOB)
	$(EQUIV_RUN)

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------
floorplan: $(FLOW)/1_floorplan.odb

# The block's outline, frozen at RTL freeze from the 53% starting
# utilization of the netlist of commit c097df1. A derivative's settings
# give its own outline and pin file, and these are not passed.
FREEZE_DIE_WIDTH  ?= $(if $(OUTLINE),,2401.44)
FREEZE_DIE_HEIGHT ?= $(if $(OUTLINE),,1500.66)

pin_file_of = $(shell sed -n 's/^set  *pin_file  *//p' $(1))
PIN_FILE := $(or $(if $(OUTLINE_SETTINGS),$(call pin_file_of,$(OUTLINE_SETTINGS))),$(call pin_file_of,flow/settings.tcl))

# A derivative's pins: the block's fixed pins mapped by rank into its outline
BLOCK_PIN_FILE := $(call pin_file_of,flow/settings.tcl)
ifneq ($(OUTLINE),)
$(PIN_FILE): $(BLOCK_PIN_FILE) flow/map_pins.py flow/settings.tcl $(OUTLINE_SETTINGS)
	@mkdir -p $(dir $@)
	$(PYTHON) flow/map_pins.py --pins $(BLOCK_PIN_FILE) $(SETTINGS_ARGS) --out $@
endif

$(STAMPS)/floorplan.sha: $(NETLIST) flow/floorplan.tcl $(PIN_FILE) $(LAYOUT_COMMON) FORCE
	$(call stamp,$(FREEZE_DIE_WIDTH) $(FREEZE_DIE_HEIGHT))

$(FLOW)/1_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call stage,1_floorplan,NETLIST=$(NETLIST) $(FLOW_SDC) OUT=$@ \
		FREEZE_DIE_WIDTH=$(FREEZE_DIE_WIDTH) FREEZE_DIE_HEIGHT=$(FREEZE_DIE_HEIGHT) \
		$(PNR_RUN) flow/floorplan.tcl)
	@grep "^floorplan:" $(LOGS)/1_floorplan.log | head -4

$(STAMPS)/scan_swap.sha: $(FLOW)/1_floorplan.odb $(CLOCK_GATES) flow/scan_swap.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp)

$(FLOW)/2_scan_swap.odb: $(STAMPS)/scan_swap.sha
	$(call stage,2_scan_swap,IN=$(FLOW)/1_floorplan.odb $(FLOW_SDC) OUT=$@ CLOCK_GATES=$(CLOCK_GATES) \
		$(PNR_RUN) flow/scan_swap.tcl)
	@grep "^scan_swap:" $(LOGS)/2_scan_swap.log

$(STAMPS)/pdn.sha: $(FLOW)/2_scan_swap.odb flow/pdn.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp)

$(FLOW)/3_pdn.odb: $(STAMPS)/pdn.sha
	$(call stage,3_pdn,IN=$(FLOW)/2_scan_swap.odb $(FLOW_SDC) OUT=$@ $(PNR_RUN) flow/pdn.tcl)

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
place: $(FLOW)/7_detail_place.odb

$(STAMPS)/lane_place.sha: $(FLOW)/3_pdn.odb flow/lane_place.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp)

$(FLOW)/4_lane_place.odb: $(STAMPS)/lane_place.sha
	$(call stage,4_lane_place,IN=$(FLOW)/3_pdn.odb $(FLOW_SDC) OUT=$@ LANE_SITES=$(FLOW)/lane_sites.txt \
		$(PNR_RUN) flow/lane_place.tcl)

# Spare clusters, fixed before the cells around them are placed
SPARES := $(FLOW)/spares.txt

$(STAMPS)/spares.sha: $(FLOW)/4_lane_place.odb flow/spares.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp)

$(FLOW)/4_1_spares.odb: $(STAMPS)/spares.sha
	$(call stage,4_1_spares,IN=$(FLOW)/4_lane_place.odb $(FLOW_SDC) OUT=$@ SPARES=$(SPARES) \
		$(PNR_RUN) flow/spares.tcl)
	@grep "^spares: [0-9]" $(LOGS)/4_1_spares.log

$(STAMPS)/global_place_first.sha: $(FLOW)/4_1_spares.odb flow/global_place.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp)

$(FLOW)/5_1_global_place.odb: $(STAMPS)/global_place_first.sha
	$(call stage,5_1_global_place,IN=$(FLOW)/4_1_spares.odb $(FLOW_SDC) OUT=$@ PASS=first \
		$(PNR_RUN) flow/global_place.tcl)

$(STAMPS)/scan_stitch.sha: $(FLOW)/5_1_global_place.odb flow/scan_stitch.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp)

$(FLOW)/5_2_scan_stitch.odb: $(STAMPS)/scan_stitch.sha
	$(call stage,5_2_scan_stitch,IN=$(FLOW)/5_1_global_place.odb $(FLOW_SDC) OUT=$@ SCAN_CHAINS=$(FLOW)/scan_chains.txt \
		$(PNR_RUN) flow/scan_stitch.tcl)

$(STAMPS)/global_place.sha: $(FLOW)/5_2_scan_stitch.odb flow/global_place.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp)

$(FLOW)/5_3_global_place.odb: $(STAMPS)/global_place.sha
	$(call stage,5_3_global_place,IN=$(FLOW)/5_2_scan_stitch.odb $(FLOW_SDC) OUT=$@ PASS=timed \
		$(PNR_RUN) flow/global_place.tcl)

$(STAMPS)/reset_tree.sha: $(FLOW)/5_3_global_place.odb flow/reset_tree.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp)

$(FLOW)/5_4_reset_tree.odb: $(STAMPS)/reset_tree.sha
	$(call stage,5_4_reset_tree,IN=$(FLOW)/5_3_global_place.odb $(FLOW_SDC) OUT=$@ $(PNR_RUN) flow/reset_tree.tcl)
	@grep "^reset_tree:" $(LOGS)/5_4_reset_tree.log

$(STAMPS)/repair.sha: $(FLOW)/5_4_reset_tree.odb flow/repair.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp)

$(FLOW)/6_repair.odb: $(STAMPS)/repair.sha
	$(call stage,6_repair,IN=$(FLOW)/5_4_reset_tree.odb $(FLOW_SDC) OUT=$@ $(PNR_RUN) flow/repair.tcl)

$(STAMPS)/detail_place.sha: $(FLOW)/6_repair.odb flow/detail_place.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp)

$(FLOW)/7_detail_place.odb: $(STAMPS)/detail_place.sha
	$(call stage,7_detail_place,IN=$(FLOW)/6_repair.odb $(FLOW_SDC) OUT=$@ REPORTS=$(REPORTS) \
		$(PNR_RUN) flow/detail_place.tcl)
	@cat $(REPORTS)/place_wns.txt

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------
LAYOUT_CORNERS := $(LAYOUT_COMMON) flow/corners.tcl

cts: $(FLOW)/8_cts.odb

$(STAMPS)/cts.sha: $(FLOW)/7_detail_place.odb flow/cts.tcl $(LAYOUT_CORNERS) FORCE
	$(call stamp)

$(FLOW)/8_cts.odb: $(STAMPS)/cts.sha
	$(call stage,8_cts,IN=$(FLOW)/7_detail_place.odb $(FLOW_SDC) OUT=$@ REPORTS=$(REPORTS) \
		$(PNR_RUN) flow/cts.tcl)
	@cat $(REPORTS)/cts.txt

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------
FINAL     := $(FLOW)/final
FINAL_DEF := $(FINAL)/$(TOP).def

route: $(FINAL_DEF)

$(STAMPS)/global_route.sha: $(FLOW)/8_cts.odb flow/global_route.tcl $(LAYOUT_CORNERS) FORCE
	$(call stamp)

$(FLOW)/9_global_route.odb: $(STAMPS)/global_route.sha
	$(call stage,9_global_route,IN=$(FLOW)/8_cts.odb $(FLOW_SDC) OUT=$@ REPORTS=$(REPORTS) \
		$(PNR_RUN) flow/global_route.tcl)
	@cat $(REPORTS)/global_route_wns.txt

$(STAMPS)/detail_route.sha: $(FLOW)/9_global_route.odb flow/detail_route.tcl $(LAYOUT_CORNERS) FORCE
	$(call stamp)

$(FLOW)/10_detail_route.odb: $(STAMPS)/detail_route.sha
	$(call stage,10_detail_route,IN=$(FLOW)/9_global_route.odb $(FLOW_SDC) OUT=$@ REPORTS=$(REPORTS) \
		$(PNR_RUN) flow/detail_route.tcl)
	@grep "^detail_route:" $(LOGS)/10_detail_route.log

# Repair on extracted wires. Only the nets of new and resized cells are
# routed again.
eco: $(FLOW)/10_2_eco.odb

$(STAMPS)/eco.sha: $(FLOW)/10_detail_route.odb flow/eco.tcl flow/snapshots.tcl $(LAYOUT_CORNERS) FORCE
	$(call stamp)

$(FLOW)/10_1_eco.odb: $(STAMPS)/eco.sha
	$(call stage,10_1_eco,IN=$(FLOW)/10_detail_route.odb $(FLOW_SDC) OUT=$@ REPORTS=$(REPORTS) \
		WORK=$(FLOW)/eco $(PNR_RUN) flow/eco.tcl)
	@grep "^eco:" $(LOGS)/10_1_eco.log

# A second pass on the first one's extraction takes the violators that it
# left (two setup ends of the derivative, where one resize was enough), and
# changes nothing where none is left
$(STAMPS)/eco_2.sha: $(FLOW)/10_1_eco.odb flow/eco.tcl flow/snapshots.tcl $(LAYOUT_CORNERS) FORCE
	$(call stamp)

$(FLOW)/10_2_eco.odb: $(STAMPS)/eco_2.sha
	$(call stage,10_2_eco,IN=$(FLOW)/10_1_eco.odb $(FLOW_SDC) OUT=$@ REPORTS=$(REPORTS)/eco_2 \
		WORK=$(FLOW)/eco_2 $(PNR_RUN) flow/eco.tcl)
	@grep "^eco:" $(LOGS)/10_2_eco.log

# An ECO's layout is made by its own rules below
ifeq ($(ECO_LAYOUT),)
$(STAMPS)/final.sha: $(FLOW)/10_2_eco.odb flow/final.tcl $(LAYOUT_CORNERS) FORCE
	$(call stamp)

$(FINAL_DEF): $(STAMPS)/final.sha
	$(call stage,11_final,IN=$(FLOW)/10_2_eco.odb $(FLOW_SDC) FINAL=$(FINAL) REPORTS=$(REPORTS) \
		$(PNR_RUN) flow/final.tcl)
	@cat $(REPORTS)/final_timing.txt
endif

# --------------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------------
GDS := $(FINAL)/$(TOP).gds

gds: $(GDS)

ifeq ($(ECO_LAYOUT),)
$(GDS): $(FINAL_DEF) flow/gds.py flow/settings.tcl $(OUTLINE_SETTINGS)
	$(call stage,12_gds,$(GDS_RUN) $(SETTINGS_ARGS) --def $(FINAL_DEF) --out $@)
	@grep "^gds:" $(LOGS)/12_gds.log
endif

# Netlists of the stages that change the design after scan stitching. An
# ECO's layout has none of these stages.
NETLISTS := $(if $(ECO_LAYOUT),,$(addprefix $(FLOW)/,$(addsuffix .v,5_2_scan_stitch 5_3_global_place \
	5_4_reset_tree 6_repair 8_cts 9_global_route 10_detail_route 10_1_eco 10_2_eco)))

netlists: $(NETLISTS)

$(FLOW)/%.v: $(FLOW)/%.odb flow/write_netlist.tcl
	IN=$< OUT=$@ $(PNR_RUN) flow/write_netlist.tcl > $(LOGS)/netlist_$*.log 2>&1

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------
VIEWS        := $(OUTLINE_BUILD)/views
VIEW_MODES   := func func_140 capture shift
VIEW_SDC     := $(VIEWS)/constraints/$(notdir $(SDC_FILE))
FINAL_ODB    := $(FINAL)/$(TOP).odb
ABSTRACT_ENV = IN=$(FINAL_ODB) SDC_FILE=$(SDC_FILE) SPEF=$(FINAL)/$(TOP).slow.spef CORNER=slow

views: $(GDS) $(addprefix $(VIEWS)/$(TOP),.lef .v _slow.lib _fast.lib _slow.spef _fast.spef) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(TOP)_$(mode).sdc)

# The timing models read the constraints without their drivers
$(VIEW_SDC): $(SDC_FILES)
	@mkdir -p $(dir $@)
	cp $(filter-out $(SDC_FILE),$(SDC_FILES)) $(dir $@)
	sed '/^ *set_driving_cell/d' $(SDC_FILE) > $@

# The router heads a view with its own version. That line is replaced by
# the generator's, so that a rebuilt view differs from the committed copy
# only in content.
VIEW_HEADER := Generated by flow/views.tcl (make views, make release_views)
define view_header
	@sed -i -e 's|^/\* *generated-by:.*\*/$$|/* $(VIEW_HEADER) */|' -e 's|^# *generated-by:.*|# $(VIEW_HEADER)|' $(1)
	@grep -q "$(VIEW_HEADER)" $(1)
endef

$(VIEWS)/$(TOP)_%.lib: $(FINAL_DEF) $(VIEW_SDC) flow/views.tcl tools/view_commands.tcl
	$(call stage,views_$*,CORNER=$* IN=$(FINAL_ODB) SDC_FILE=$(VIEW_SDC) SPEF=$(FINAL)/$(TOP).$*.spef \
		LIBERTY=$@ $(PNR_RUN) flow/views.tcl)
	$(call view_header,$@)

$(VIEWS)/$(TOP).lef: $(FINAL_DEF) $(SDC_FILES) flow/views.tcl
	@mkdir -p $(VIEWS)
	$(call stage,views_abstract,$(ABSTRACT_ENV) LEF=$@ $(PNR_RUN) flow/views.tcl)
	$(call view_header,$@)

# One SDC for each timing mode, each written in a session of that mode
$(VIEWS)/$(TOP)_%.sdc: $(FINAL_DEF) $(SDC_FILES) flow/views.tcl
	@mkdir -p $(VIEWS)
	$(call stage,views_sdc_$*,$(ABSTRACT_ENV) SIGNOFF_MODE=$* SDC_OUT=$@ $(PNR_RUN) flow/views.tcl)

$(VIEWS)/$(TOP).v: $(FINAL_DEF)
	@mkdir -p $(VIEWS)
	cp $(FINAL)/$(TOP).v $@

$(VIEWS)/$(TOP)_%.spef: $(FINAL_DEF)
	@mkdir -p $(VIEWS)
	cp $(FINAL)/$(TOP).$*.spef $@

# --------------------------------------------------------------------------
# Release views
# --------------------------------------------------------------------------
# Committed copies of the LEF and both timing models: the block's in views/,
# a derivative's in views/NAME/, an ECO layout's in views/eco/NAME/OUTLINE/
RELEASE_VIEWS := $(if $(ECO_LAYOUT),views/eco/$(ECO_LAYOUT),$(if $(OUTLINE),views/$(OUTLINE),views))
RELEASE_FILES := $(addprefix $(VIEWS)/$(TOP),.lef _slow.lib _fast.lib)

.PHONY: release_views view_check

release_views: views
	@mkdir -p $(RELEASE_VIEWS)
	cp $(RELEASE_FILES) $(RELEASE_VIEWS)/

# A derivative's pins with its die, rows and SRAMs, written from its final
# DEF at release for its later releases to hold; the block's pin file stays
# release 1.2's
RELEASE ?=
SRAM_MASTER := RM_IHPSG13_1P_512x64_c2_bm_bist
.PHONY: release_pins
release_pins: $(FINAL_DEF) flow/abstract_pins.py
	@[ -n "$(OUTLINE)" ] || { echo "release_pins: the block's pins stay release 1.2's"; exit 1; }
	@[ -n "$(RELEASE)" ] || { echo "release_pins: RELEASE names the release"; exit 1; }
	$(PYTHON) flow/abstract_pins.py --def $(FINAL_DEF) --release "$(RELEASE) ($(OUTLINE))" \
		--macro $(SRAM_MASTER) --out $(RELEASE_VIEWS)/$(TOP)_pins.def

# Black-box timing of the views against the block's own port slack
view_check: $(RELEASE_FILES)
	VIEWS=$(VIEWS) FINAL=$(FINAL) WORK=$(OUTLINE_BUILD)/tests/view_check tests/view_check/run.sh

# --------------------------------------------------------------------------
# Checks and picture
# --------------------------------------------------------------------------
check: $(FLOW)/7_detail_place.odb
	$(CHECK_RUN) $(SETTINGS_ARGS) \
		--limits $(LIMITS_FILE) \
		--floorplan $(FLOW)/1_floorplan.def \
		--placed $(FLOW)/7_detail_place.def \
		--lane-sites $(FLOW)/lane_sites.txt \
		--scan-chains $(FLOW)/scan_chains.txt

# Post-route checks, each failing on its own
ROUTE_CHECKS = status=0; \
	$(CHECK_RUN) $(SETTINGS_ARGS) \
		--limits $(LIMITS_FILE) \
		--floorplan $(FLOW)/1_floorplan.def \
		--final $(FINAL_DEF) \
		--lane-sites $(FLOW)/lane_sites.txt \
		--scan-chains $(FLOW)/scan_chains.txt || status=1; \
	FINAL=$(FINAL) SDC_FILE=$(SDC_FILE) REPORT=$(REPORTS)/clock_check.txt \
		$(PNR_RUN) flow/clock_check.tcl > $(LOGS)/clock_check.log 2>&1 || status=1; \
	grep "^clock_check:" $(LOGS)/clock_check.log; \
	[ $$status -eq 0 ]

check_route: $(FINAL_DEF)
	@$(ROUTE_CHECKS)

# Layout scripts, constraints and tests use OpenROAD's commands alone
check_tool_layer:
	$(TOOL_LAYER_RUN) flow constraints tests

# Reset tree on extracted wires, functional and through the test bypass
RESET_REPORT = rm -f $(REPORTS)/reset_tree.txt; \
	for mode in func func_140 capture; do \
		SIGNOFF_MODE=$$mode FINAL=$(FINAL) SDC_FILE=$(SDC_FILE) REPORT=$(REPORTS)/reset_tree.txt \
			$(PNR_RUN) flow/reset_report.tcl > $(LOGS)/reset_report_$$mode.log 2>&1 || \
			{ tail -5 $(LOGS)/reset_report_$$mode.log; exit 1; }; \
	done; \
	cat $(REPORTS)/reset_tree.txt

reset_report: $(FINAL_DEF) flow/reset_report.tcl
	@$(RESET_REPORT)

# Ends of the routed layout classed by cause: setup at the slow corner and
# hold at the fast one, in each functional mode. PARASITICS names a folder
# with slow_*.spef and fast_*.spef (sign-off's), else the flow's own are read.
CLASS_MODES ?= func func_140
CLASS_BOUND ?= 0.0
PARASITICS  ?=
class_spef   = $(if $(PARASITICS),$(firstword $(wildcard $(PARASITICS)/$(1)_*.spef)),$(FINAL)/$(TOP).$(1).spef)

.PHONY: path_classes
path_classes: $(FINAL_DEF) flow/path_classes.tcl
	@for mode in $(CLASS_MODES); do \
		for run in "slow max setup" "fast min hold"; do \
			set -- $$run; \
			spef=$$([ "$$1" = slow ] && echo "$(call class_spef,slow)" || echo "$(call class_spef,fast)"); \
			[ -s "$$spef" ] || { echo "path_classes: no $$1 parasitics"; exit 1; }; \
			ODB=$(FINAL_ODB) SPEF=$$spef SDC_FILE=$(SDC_FILE) MODE=$$mode CORNER=$$1 SIDE=$$2 \
				BOUND=$(CLASS_BOUND) REPORT=$(REPORTS)/path_classes_$${mode}_$$3.txt \
				$(PNR_RUN) flow/path_classes.tcl > $(LOGS)/path_classes_$${mode}_$$3.log 2>&1 || \
				{ tail -5 $(LOGS)/path_classes_$${mode}_$$3.log; exit 1; }; \
			grep "^path_classes:" $(LOGS)/path_classes_$${mode}_$$3.log; \
		done; \
	done

# Hold cells of the routed layout by the pin that each chain ends on
.PHONY: hold_cells
hold_cells: $(FINAL_DEF) flow/hold_cells.tcl
	@IN=$(FINAL_ODB) REPORT=$(REPORTS)/hold_cells.txt $(PNR_RUN) flow/hold_cells.tcl > $(LOGS)/hold_cells.log 2>&1 || \
		{ tail -5 $(LOGS)/hold_cells.log; exit 1; }
	@grep "^hold_cells:" $(LOGS)/hold_cells.log

# Spare cells: in place, tied, unloaded and within reach of every cell
CELL_LEF     := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SPARE_REPORT  = $(PYTHON) flow/spare_report.py $(SETTINGS_ARGS) --spares $(SPARES) --lef $(CELL_LEF) \
	$(if $(ECO_LAYOUT),--in-use $(FLOW)/spares_in_use.txt)
SPARE_STAGES := 4_1_spares 5_1_global_place 5_2_scan_stitch 5_3_global_place 5_4_reset_tree 6_repair \
	7_detail_place 8_cts 9_global_route 10_detail_route 10_1_eco 10_2_eco

.PHONY: spare_report spare_stages
spare_report: $(FINAL_DEF) flow/spare_report.py
	@$(SPARE_REPORT) --def $(FINAL_DEF) --report $(REPORTS)/spares.txt > $(LOGS)/spare_report.log 2>&1; \
		status=$$?; grep -E "FAIL|spare cells|in use|PASS" $(LOGS)/spare_report.log; exit $$status

# The report after each stage, on a DEF written from its database
spare_stages: $(FINAL_DEF) flow/spare_report.py flow/write_def.tcl
	@mkdir -p $(FLOW)/spare_stages
	@failed=0; \
	for stage in $(SPARE_STAGES); do \
		IN=$(FLOW)/$$stage.odb OUT=$(FLOW)/spare_stages/$$stage.def $(PNR_RUN) flow/write_def.tcl \
			> $(LOGS)/spare_stage_$$stage.log 2>&1 || { tail -5 $(LOGS)/spare_stage_$$stage.log; exit 1; }; \
		echo "== $$stage"; \
		$(SPARE_REPORT) --def $(FLOW)/spare_stages/$$stage.def > $(LOGS)/spare_report_$$stage.log 2>&1 || \
			failed=$$((failed + 1)); \
		grep -E "FAIL|spare cells|PASS" $(LOGS)/spare_report_$$stage.log; \
	done; \
	[ $$failed -eq 0 ]

picture: $(FLOW)/placed.png $(FINAL)/$(TOP).png

$(FLOW)/placed.png: $(FLOW)/7_detail_place.odb flow/picture.tcl
	DEF=$(FLOW)/7_detail_place.def PNG=$@ $(VIEW_RUN) flow/picture.tcl > $(LOGS)/picture.log 2>&1

$(FINAL)/$(TOP).png: $(FINAL_DEF) flow/layout_picture.py
	$(PICTURE_RUN) $(SETTINGS_ARGS) --def $(FINAL_DEF) --png $@ > $(LOGS)/layout_picture.log 2>&1

# --------------------------------------------------------------------------
# Outline trials
# --------------------------------------------------------------------------
# A trial outline is judged at global route: every net routed on the placed
# database after the clock tree, without repair, in func and func_140, with
# a congestion map from the routing guides. The flow's own global route
# stage, with repair, must also end with no overflow.
SRAM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
TRIAL_MODES := func func_140

.PHONY: trial_report crossings
trial_report: $(FLOW)/8_cts.odb flow/trial_report.tcl flow/congestion_map.py
	@mkdir -p $(REPORTS)
	@for mode in $(TRIAL_MODES); do \
		IN=$(FLOW)/8_cts.odb SDC_FILE=$(SDC_FILE) SIGNOFF_MODE=$$mode REPORT=$(REPORTS)/trial_$$mode.txt \
			GUIDES=$$([ $$mode = func_140 ] && echo $(FLOW)/trial.guide) DEF=$(FLOW)/trial.def \
			$(PNR_RUN) flow/trial_report.tcl > $(LOGS)/trial_$$mode.log 2>&1 || \
			{ tail -5 $(LOGS)/trial_$$mode.log; exit 1; }; \
		grep "^trial_report:" $(LOGS)/trial_$$mode.log; \
	done
	@$(PYTHON) flow/congestion_map.py $(SETTINGS_ARGS) --guides $(FLOW)/trial.guide --def $(FLOW)/trial.def \
		--lef $(SRAM_LEF) --png $(REPORTS)/congestion.png --report $(REPORTS)/congestion.txt
	@grep -h "GRT-9011" $(LOGS)/trial_func_140.log || true
	@head -4 $(REPORTS)/trial_func.txt | tail -2; head -4 $(REPORTS)/trial_func_140.txt | tail -2

# Routed wires across the tier band, the channel mouths and the east corridor
crossings: $(FINAL_DEF) flow/crossings.py
	@$(PYTHON) flow/crossings.py $(SETTINGS_ARGS) --def $(FINAL_DEF) --lef $(SRAM_LEF) --report $(REPORTS)/crossings.txt

# --------------------------------------------------------------------------
# Metal-only ECOs
# --------------------------------------------------------------------------
# Each folder under eco/ holds a patch of the design and a sign-off
# configuration for each outline that it is laid out on, named as the
# outline's own (facade_fsd.toml, facade_fsd_compact.toml). The patch is
# applied to a copy, the copy is synthesized as the release was, the
# changed cones go onto spares of the base layout, and only the changed
# nets are routed. The base is the outline's layout, or the same outline's
# layout of the ECO named in eco/NAME/base, whose patched copy the patch
# then applies to. The copy and its synthesis serve every outline of the
# ECO; each layout has a build folder of its own, build/eco/NAME/OUTLINE.
ECO_NAMES := $(patsubst eco/%/design.patch,%,$(wildcard eco/*/design.patch))
ECO_COPY  := rtl model tb tests doc design.json

eco_outlines = $(foreach config,$(wildcard eco/$(1)/$(TOP).toml eco/$(1)/$(TOP)_compact.toml),\
	$(if $(findstring _compact.toml,$(config)),compact,block))
eco_stack    = $(if $(wildcard eco/$(1)/base),$(strip $(shell cat eco/$(1)/base)))

ECO_BUILDS := $(foreach name,$(ECO_NAMES),$(addprefix $(name)/,$(call eco_outlines,$(name))))

# Copy, design description and synthesis of ECO $(1)
define eco_copy_rules
build/eco/$(1)/copy.sha: eco/$(1)/design.patch $(SOURCES) $(wildcard model/*.py tb/*.sv tb/unit/*) \
		$(if $(2),build/eco/$(2)/copy.sha) FORCE
	$$(call stamp)

build/eco/$(1)/design.json: build/eco/$(1)/copy.sha flow/eco_design.py $(if $(2),build/eco/$(2)/design.json)
	rm -rf build/eco/$(1)/src
	mkdir -p build/eco/$(1)/src
	$(if $(2),cp -a build/eco/$(2)/src/. build/eco/$(1)/src/,cp -a $(ECO_COPY) build/eco/$(1)/src/)
	patch -d build/eco/$(1)/src -p1 --no-backup-if-mismatch < eco/$(1)/design.patch
	$(PYTHON) flow/eco_design.py --copy build/eco/$(1)/src --out $$@

build/eco/$(1)/synth/$(TOP).v: build/eco/$(1)/design.json tools/synth.tcl
	$$(call stage,synth,OUTLINE_SETTINGS= SYNTH_DIR=build/eco/$(1)/synth $(FLOW_SDC) THREADS=$(THREADS) \
		RTL_FILES="$$(addprefix build/eco/$(1)/src/,$(DESIGN_FILES))" $(SYNTH_RUN),build/eco/$(1)/synth/logs)
endef
$(foreach name,$(ECO_NAMES),$(eval $(call eco_copy_rules,$(name),$(call eco_stack,$(name)))))

# Layout of ECO $(1) on outline $(2), on base flow folder $(3) with the
# base netlist $(4). The base's floorplan, lane sites, scan chains and
# spare list come along for the checks after layout, and the spares in use
# are the base's and this ECO's.
eco_settings = $(if $(filter compact,$(1)),$(COMPACT_SETTINGS))

define eco_layout_rules
build/eco/$(1)/$(2)/flow/$(1).edits: build/eco/$(1)/synth/$(TOP).v $(4) $(3)/final/$(TOP).def flow/eco_cones.py
	@mkdir -p $$(dir $$@)
	$(PYTHON) flow/eco_cones.py --base $(4) --patched build/eco/$(1)/synth/$(TOP).v \
		--def $(3)/final/$(TOP).def --spares $(3)/spares.txt \
		--settings flow/settings.tcl $(if $(call eco_settings,$(2)),--settings $(call eco_settings,$(2))) \
		--lef $(CELL_LEF) --name $(1) --edits $$@ --report build/eco/$(1)/$(2)/flow/cones.txt

build/eco/$(1)/$(2)/flow/final/$(TOP).def: build/eco/$(1)/$(2)/flow/$(1).edits flow/eco_metal.tcl flow/snapshots.tcl \
		$(BLOCK_LAYOUT_CORNERS) $(call eco_settings,$(2))
	$$(call stage,eco_layout,OUTLINE_SETTINGS=$(call eco_settings,$(2)) IN=$(3)/final/$(TOP).odb EDITS=$$< \
		ECO_NAME=$(1) FINAL=build/eco/$(1)/$(2)/flow/final REPORTS=build/eco/$(1)/$(2)/flow/reports \
		$(FLOW_SDC) $(PNR_RUN) flow/eco_metal.tcl,build/eco/$(1)/$(2)/flow/logs)
	@grep "^eco_metal:" build/eco/$(1)/$(2)/flow/logs/eco_layout.log
	cp $(addprefix $(3)/,1_floorplan.def lane_sites.txt scan_chains.txt spares.txt) build/eco/$(1)/$(2)/flow/
	{ $(if $(findstring build/eco/,$(3)),cat $(3)/spares_in_use.txt;) \
		awk '$$$$1 == "connect" && $$$$2 ~ /^spare_/ { print $$$$2 }' $$<; } | sort -u \
		> build/eco/$(1)/$(2)/flow/spares_in_use.txt

build/eco/$(1)/$(2)/flow/final/$(TOP).gds: build/eco/$(1)/$(2)/flow/final/$(TOP).def flow/gds.py flow/settings.tcl \
		$(call eco_settings,$(2))
	$$(call stage,12_gds,$(GDS_RUN) --settings flow/settings.tcl \
		$(if $(call eco_settings,$(2)),--settings $(call eco_settings,$(2))) --def $$< --out $$@,build/eco/$(1)/$(2)/flow/logs)
	@grep "^gds:" build/eco/$(1)/$(2)/flow/logs/12_gds.log
endef

eco_base_flow    = $(if $(call eco_stack,$(1)),build/eco/$(call eco_stack,$(1))/$(2)/flow,$(if $(filter compact,$(2)),build/compact/flow,build/flow))
eco_base_netlist = $(if $(call eco_stack,$(1)),build/eco/$(call eco_stack,$(1))/synth/$(TOP).v,$(NETLIST))

eco_of = $(patsubst %/,%,$(dir $(1)))
$(foreach layout,$(ECO_BUILDS),$(eval $(call eco_layout_rules,$(call eco_of,$(layout)),$(notdir $(layout)),$(strip \
	$(call eco_base_flow,$(call eco_of,$(layout)),$(notdir $(layout)))),$(strip \
	$(call eco_base_netlist,$(call eco_of,$(layout)))))))

ECO_LAYOUTS := $(foreach layout,$(ECO_BUILDS),build/eco/$(layout)/flow/final/$(TOP).gds)

# The masks that an ECO layout changed, against its base layout's DEF
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

.PHONY: eco_layers
eco_layers: $(FINAL_DEF) flow/eco_layers.py
	@[ -n "$(ECO_LAYOUT)" ] || { echo "eco_layers: ECO_LAYOUT names an ECO layout"; exit 1; }
	@$(PYTHON) flow/eco_layers.py --base $(call eco_base_flow,$(ECO_NAME),$(ECO_OUTLINE))/final/$(TOP).def \
		--eco $(FINAL_DEF) --tech-lef $(TECH_LEF) --report $(REPORTS)/eco_layers.txt

# The reason for an ECO: its bench and cases on the frozen design's RTL,
# with the configuration eco/NAME/reason.toml. The run must fail.
ECO ?=
.PHONY: eco_reason
eco_reason: build/eco/$(ECO)/design.json
	@[ -f eco/$(ECO)/reason.toml ] || { echo "eco_reason: ECO names a folder of eco/ with reason.toml"; exit 1; }
	rm -rf build/eco/$(ECO)/reason
	mkdir -p build/eco/$(ECO)/reason
	cp -a build/eco/$(ECO)/src build/eco/$(ECO)/reason/
	rm -rf build/eco/$(ECO)/reason/src/rtl
	cp -a rtl build/eco/$(ECO)/reason/src/
	$(PYTHON) flow/eco_design.py --copy build/eco/$(ECO)/reason/src --out build/eco/$(ECO)/reason/design.json
	@$(SIGNOFF_RUN) eco/$(ECO)/reason.toml --only bench -j $(THREADS) --out build/eco/$(ECO)/reason/signoff \
		> build/eco/$(ECO)/reason/signoff.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL)  bench" build/eco/$(ECO)/reason/signoff.log; \
	grep -H -E "ERROR cycle|BENCH FAIL" build/eco/$(ECO)/reason/signoff/bench/*.log | sed 's|^.*/run\.||'; \
	if [ $$status -eq 0 ]; then echo "eco_reason: the frozen design passes the ECO's cases"; exit 1; fi; \
	echo "eco_reason: the frozen design fails the ECO's cases, as expected"

.PHONY: ecos
ecos: $(ECO_LAYOUTS)

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------
# Every step runs, and a target fails afterwards if any of them failed.
# Extra arguments of the sign-off runs, such as --release
SIGNOFF_ARGS ?=

# The outline's configuration and locked limits: signoff/facade_fsd.toml for
# the block, signoff/facade_fsd_NAME.toml for a derivative, and an ECO
# layout's in its ECO's folder with the name of its outline's. A trial
# outline has no configuration and takes the compact derivative's limits.
SIGNOFF_CONFIG := $(if $(ECO_LAYOUT),eco/$(ECO_NAME),signoff)/$(TOP)$(if $(OUTLINE),_$(OUTLINE)).toml
LIMITS_FILE    := $(if $(OUTLINE),$(or $(wildcard signoff/$(TOP)_$(OUTLINE).limits.toml),signoff/$(TOP)_compact.limits.toml),signoff/$(TOP).limits.toml)

# An ECO layout's configuration has the name of its outline's, so its run
# goes into the layout's own folder
SIGNOFF_OUT := $(if $(ECO_LAYOUT),--out $(OUTLINE_BUILD)/signoff)

# A qualifying ECO ships no views, so it is signed off without --release
SIGNOFF_RUN_ARGS = $(if $(shell grep -l '^\[\[rebuilt\]\]' $(SIGNOFF_CONFIG) 2>/dev/null),$(SIGNOFF_ARGS),\
	$(filter-out --release,$(SIGNOFF_ARGS)))

.PHONY: signoff_inputs signoff_outline reset_check

# Four-state reset check of the RTL, an ECO's on its patched copy
ECO_RTL      = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("build/eco/$(ECO_NAME)/design.json"))["files"]))')
RESET_CHECK  = $(if $(ECO_LAYOUT),RTL_FILES="$(ECO_RTL)") WORK=$(OUTLINE_BUILD)/tests/reset_check tests/reset_check/run.sh

reset_check:
	@$(RESET_CHECK)

# What one outline's sign-off reads
signoff_inputs: gds views netlists $(FINAL)/$(TOP).png

# One outline's sign-off run and the project's own checks on its layout.
# The recipe holds no call of make, since make -n runs any line that has
# one, and would start the whole sign-off run.
signoff_outline: signoff_inputs
	@start=$$(date +%s); failed=0; \
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_OUT) $(SIGNOFF_RUN_ARGS) || failed=$$((failed + 1)); \
	NETLIST=$(FINAL)/$(TOP).v DATABASE=$(FINAL)/$(TOP).odb CHAIN_LIST=$(FLOW)/scan_chains.txt \
		WORK=$(OUTLINE_BUILD)/tests/scan_shift tests/scan_shift/run.sh || failed=$$((failed + 1)); \
	$(RESET_CHECK) || failed=$$((failed + 1)); \
	( $(ROUTE_CHECKS) ) || failed=$$((failed + 1)); \
	( $(RESET_REPORT) ) || failed=$$((failed + 1)); \
	VIEWS=$(VIEWS) FINAL=$(FINAL) WORK=$(OUTLINE_BUILD)/tests/view_check tests/view_check/run.sh || \
		failed=$$((failed + 1)); \
	$(SPARE_REPORT) --def $(FINAL_DEF) --report $(REPORTS)/spares.txt > $(LOGS)/spare_report.log 2>&1 || \
		failed=$$((failed + 1)); \
	grep -E "FAIL|spare cells|in use|PASS" $(LOGS)/spare_report.log; \
	echo "signoff $(or $(ECO_LAYOUT),$(OUTLINE),block): $$failed of 7 steps failed in $$(( $$(date +%s) - start )) s"; \
	[ $$failed -eq 0 ]

# The block, the derivative and every ECO layout. The outlines' layouts are
# made first, side by side, then the ECO layouts on them, and then the
# sign-offs, at most SIGNOFF_SLOTS at a time, each logged to
# build/signoff_PART.log (PART with / as _). SIGNOFF_PARTS picks some of
# them: block, compact and NAME/OUTLINE of an ECO.
SIGNOFF_PARTS ?= block compact $(ECO_BUILDS)
SIGNOFF_SLOTS ?= 4
SIGNOFF_ECOS  := $(filter-out block compact,$(SIGNOFF_PARTS))

# An ECO part needs its outline's layout, and the outline part its views too
outline_target = $(if $(filter $(1),$(SIGNOFF_PARTS)),signoff_inputs,$(if $(filter %/$(1),$(SIGNOFF_ECOS)),route))
OUTLINE_PARTS := $(foreach outline,block compact,$(if $(call outline_target,$(outline)),$(outline)))

signoff: $(NETLIST) $(CLOCK_GATES)
	@start=$$(date +%s); failed=0; pids=; \
	for part in $(OUTLINE_PARTS); do \
		case $$part in \
			block) $(MAKE) --no-print-directory OUTLINE_SETTINGS= $(call outline_target,block) \
				> build/signoff_block_layout.log 2>&1 & ;; \
			compact) $(MAKE) --no-print-directory OUTLINE_SETTINGS=$(COMPACT_SETTINGS) $(call outline_target,compact) \
				> build/signoff_compact_layout.log 2>&1 & ;; \
		esac; \
		pids="$$pids $$!:$$part"; \
	done; \
	for entry in $$pids; do \
		wait $${entry%%:*} || { echo "signoff: layout of $${entry#*:} failed"; \
			tail -20 build/signoff_$${entry#*:}_layout.log; exit 1; }; \
	done; \
	for part in $(SIGNOFF_ECOS); do \
		case " $(ECO_BUILDS) " in *" $$part "*) ;; *) echo "signoff: no part $$part"; exit 1 ;; esac; \
		$(MAKE) --no-print-directory ECO_LAYOUT=$$part signoff_inputs > build/signoff_$${part//\//_}_layout.log 2>&1 || \
			{ echo "signoff: layout of $$part failed"; tail -20 build/signoff_$${part//\//_}_layout.log; exit 1; }; \
	done; \
	echo "signoff: layouts made in $$(( $$(date +%s) - start )) s"; \
	for part in $(SIGNOFF_PARTS); do \
		while [ $$(jobs -rp | wc -l) -ge $(SIGNOFF_SLOTS) ]; do wait -n; done; \
		tag=$${part//\//_}; \
		case $$part in \
			block) args="OUTLINE_SETTINGS=" ;; \
			compact) args="OUTLINE_SETTINGS=$(COMPACT_SETTINGS)" ;; \
			*) args="ECO_LAYOUT=$$part" ;; \
		esac; \
		rm -f build/signoff_$$tag.status; \
		( $(MAKE) --no-print-directory $$args signoff_outline > build/signoff_$$tag.log 2>&1; \
			echo $$? > build/signoff_$$tag.status ) & \
		echo "signoff: $$part started at $$(( $$(date +%s) - start )) s"; \
	done; \
	wait; \
	for part in $(SIGNOFF_PARTS); do \
		tag=$${part//\//_}; \
		[ "$$(cat build/signoff_$$tag.status 2>/dev/null)" = 0 ] || failed=$$((failed + 1)); \
		echo "== $$part (build/signoff_$$tag.log)"; \
		grep -E "^SIGNOFF|^signoff|^  *[0-9]+ passed|FAIL" build/signoff_$$tag.log | tail -12; \
	done; \
	echo "signoff: $$failed of $(words $(SIGNOFF_PARTS)) parts failed in $$(( $$(date +%s) - start )) s"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(SYNTH_DIR) $(FLOW) $(VIEWS)

include ci.mk
