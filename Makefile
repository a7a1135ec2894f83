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
export OUTLINE_SETTINGS
OUTLINE       := $(if $(OUTLINE_SETTINGS),$(basename $(notdir $(OUTLINE_SETTINGS))))
OUTLINE_BUILD := $(if $(OUTLINE),build/$(OUTLINE),build)
SETTINGS_ARGS := --settings flow/settings.tcl $(if $(OUTLINE_SETTINGS),--settings $(OUTLINE_SETTINGS))

# The derivative that make signoff signs off beside the block
COMPACT_SETTINGS := flow/outlines/compact.tcl

FLOW    := $(OUTLINE_BUILD)/flow
STAMPS  := $(FLOW)/stamps
LOGS    := $(FLOW)/logs
REPORTS := $(FLOW)/reports

# The block's layout, which the metal-only ECOs take whatever the outline
BLOCK_FLOW  := build/flow
BLOCK_FINAL := $(BLOCK_FLOW)/final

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
eco: $(FLOW)/10_1_eco.odb

$(STAMPS)/eco.sha: $(FLOW)/10_detail_route.odb flow/eco.tcl flow/snapshots.tcl $(LAYOUT_CORNERS) FORCE
	$(call stamp)

$(FLOW)/10_1_eco.odb: $(STAMPS)/eco.sha
	$(call stage,10_1_eco,IN=$(FLOW)/10_detail_route.odb $(FLOW_SDC) OUT=$@ REPORTS=$(REPORTS) \
		WORK=$(FLOW)/eco $(PNR_RUN) flow/eco.tcl)
	@grep "^eco:" $(LOGS)/10_1_eco.log

$(STAMPS)/final.sha: $(FLOW)/10_1_eco.odb flow/final.tcl $(LAYOUT_CORNERS) FORCE
	$(call stamp)

$(FINAL_DEF): $(STAMPS)/final.sha
	$(call stage,11_final,IN=$(FLOW)/10_1_eco.odb $(FLOW_SDC) FINAL=$(FINAL) REPORTS=$(REPORTS) \
		$(PNR_RUN) flow/final.tcl)
	@cat $(REPORTS)/final_timing.txt

# --------------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------------
GDS := $(FINAL)/$(TOP).gds

gds: $(GDS)

$(GDS): $(FINAL_DEF) flow/gds.py flow/settings.tcl $(OUTLINE_SETTINGS)
	$(call stage,12_gds,$(GDS_RUN) $(SETTINGS_ARGS) --def $(FINAL_DEF) --out $@)
	@grep "^gds:" $(LOGS)/12_gds.log

# Netlists of the stages that change the design after scan stitching
NETLISTS := $(addprefix $(FLOW)/,$(addsuffix .v,5_2_scan_stitch 5_3_global_place 5_4_reset_tree 6_repair 8_cts \
	9_global_route 10_detail_route 10_1_eco))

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
# a derivative's in views/NAME/
RELEASE_VIEWS := $(if $(OUTLINE),views/$(OUTLINE),views)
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
SPARE_REPORT  = $(PYTHON) flow/spare_report.py $(SETTINGS_ARGS) --spares $(SPARES) --lef $(CELL_LEF)
SPARE_STAGES := 4_1_spares 5_1_global_place 5_2_scan_stitch 5_3_global_place 5_4_reset_tree 6_repair \
	7_detail_place 8_cts 9_global_route 10_detail_route 10_1_eco

.PHONY: spare_report spare_stages
spare_report: $(FINAL_DEF) flow/spare_report.py
	@$(SPARE_REPORT) --def $(FINAL_DEF) --report $(REPORTS)/spares.txt > $(LOGS)/spare_report.log 2>&1; \
		status=$$?; grep -E "FAIL|spare cells|PASS" $(LOGS)/spare_report.log; exit $$status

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
# Each folder under eco/ holds a patch of the design and its own sign-off
# configuration. The patch is applied to a copy, the copy is synthesized as
# the release was, the changed cones go onto spares of the release layout,
# and only the changed nets are routed.
ECOS      := $(patsubst eco/%/design.patch,%,$(wildcard eco/*/design.patch))
ECO_BUILD := build/eco
ECO_COPY  := rtl model tb tests doc design.json

# The rules take the block's layout by name, whatever the outline
ECO_LOGS   := $(BLOCK_FLOW)/logs
ECO_BASE   := $(BLOCK_FINAL)/$(TOP)
ECO_SPARES := $(BLOCK_FLOW)/spares.txt
ECO_ENV    := OUTLINE_SETTINGS=

define eco_rules
$(ECO_BUILD)/$(1)/copy.sha: eco/$(1)/design.patch $(SOURCES) $(wildcard model/*.py tb/*.sv) FORCE
	$$(call stamp)

$(ECO_BUILD)/$(1)/design.json: $(ECO_BUILD)/$(1)/copy.sha flow/eco_design.py
	rm -rf $(ECO_BUILD)/$(1)/src
	mkdir -p $(ECO_BUILD)/$(1)/src
	cp -a $(ECO_COPY) $(ECO_BUILD)/$(1)/src/
	patch -d $(ECO_BUILD)/$(1)/src -p1 --no-backup-if-mismatch < eco/$(1)/design.patch
	$(PYTHON) flow/eco_design.py --copy $(ECO_BUILD)/$(1)/src --out $$@

$(ECO_BUILD)/$(1)/synth/$(TOP).v: $(ECO_BUILD)/$(1)/design.json tools/synth.tcl
	$$(call stage,eco_$(1)_synth,$(ECO_ENV) SYNTH_DIR=$(ECO_BUILD)/$(1)/synth $(FLOW_SDC) THREADS=$(THREADS) \
		RTL_FILES="$$(addprefix $(ECO_BUILD)/$(1)/src/,$(DESIGN_FILES))" $(SYNTH_RUN),$(ECO_LOGS))

$(ECO_BUILD)/$(1)/$(1).edits: $(ECO_BUILD)/$(1)/synth/$(TOP).v $(NETLIST) $(ECO_BASE).def flow/eco_cones.py
	$(PYTHON) flow/eco_cones.py --base $(NETLIST) --patched $(ECO_BUILD)/$(1)/synth/$(TOP).v \
		--def $(ECO_BASE).def --spares $(ECO_SPARES) --settings flow/settings.tcl --lef $(CELL_LEF) \
		--name $(1) --edits $$@ --report $(ECO_BUILD)/$(1)/cones.txt

$(ECO_BUILD)/$(1)/final/$(TOP).def: $(ECO_BUILD)/$(1)/$(1).edits flow/eco_metal.tcl flow/snapshots.tcl $(BLOCK_LAYOUT_CORNERS)
	$$(call stage,eco_$(1)_layout,$(ECO_ENV) IN=$(ECO_BASE).odb EDITS=$$< ECO_NAME=$(1) FINAL=$(ECO_BUILD)/$(1)/final \
		REPORTS=$(ECO_BUILD)/$(1)/reports $(FLOW_SDC) $(PNR_RUN) flow/eco_metal.tcl,$(ECO_LOGS))
	@grep "^eco_metal:" $(ECO_LOGS)/eco_$(1)_layout.log

$(ECO_BUILD)/$(1)/final/$(TOP).gds: $(ECO_BUILD)/$(1)/final/$(TOP).def flow/gds.py flow/settings.tcl
	$$(call stage,eco_$(1)_gds,$(GDS_RUN) --settings flow/settings.tcl --def $$< --out $$@,$(ECO_LOGS))
endef
$(foreach eco,$(ECOS),$(eval $(call eco_rules,$(eco))))

ECO_LAYOUTS := $(foreach eco,$(ECOS),$(ECO_BUILD)/$(eco)/final/$(TOP).gds)

.PHONY: ecos
ecos: $(ECO_LAYOUTS)

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------
# Every step runs, and a target fails afterwards if any of them failed.
# Extra arguments of the sign-off runs, such as --release
SIGNOFF_ARGS ?=

# The ECOs' sign-off runs go beside the outlines', each with its own folder
ECO_THREADS ?= 3

# The outline's configuration and locked limits: signoff/facade_fsd.toml for
# the block, signoff/facade_fsd_NAME.toml for a derivative. A trial outline
# has no configuration and takes the compact derivative's limits.
SIGNOFF_CONFIG := signoff/$(TOP)$(if $(OUTLINE),_$(OUTLINE)).toml
LIMITS_FILE    := $(if $(OUTLINE),$(or $(wildcard signoff/$(TOP)_$(OUTLINE).limits.toml),signoff/$(TOP)_compact.limits.toml),signoff/$(TOP).limits.toml)

.PHONY: signoff_inputs signoff_outline signoff_ecos

# What one outline's sign-off reads
signoff_inputs: gds views netlists $(FINAL)/$(TOP).png

# One outline's sign-off run and the project's own checks on its layout.
# The recipe holds no call of make, since make -n runs any line that has
# one, and would start the whole sign-off run.
signoff_outline: signoff_inputs
	@start=$$(date +%s); failed=0; \
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || failed=$$((failed + 1)); \
	NETLIST=$(FINAL)/$(TOP).v DATABASE=$(FINAL)/$(TOP).odb CHAIN_LIST=$(FLOW)/scan_chains.txt \
		WORK=$(OUTLINE_BUILD)/tests/scan_shift tests/scan_shift/run.sh || failed=$$((failed + 1)); \
	WORK=$(OUTLINE_BUILD)/tests/reset_check tests/reset_check/run.sh || failed=$$((failed + 1)); \
	( $(ROUTE_CHECKS) ) || failed=$$((failed + 1)); \
	( $(RESET_REPORT) ) || failed=$$((failed + 1)); \
	VIEWS=$(VIEWS) FINAL=$(FINAL) WORK=$(OUTLINE_BUILD)/tests/view_check tests/view_check/run.sh || \
		failed=$$((failed + 1)); \
	$(SPARE_REPORT) --def $(FINAL_DEF) --report $(REPORTS)/spares.txt > $(LOGS)/spare_report.log 2>&1 || \
		failed=$$((failed + 1)); \
	grep -E "FAIL|spare cells|PASS" $(LOGS)/spare_report.log; \
	echo "signoff $(or $(OUTLINE),block): $$failed of 7 steps failed in $$(( $$(date +%s) - start )) s"; \
	[ $$failed -eq 0 ]

# The metal-only ECOs' sign-off runs, side by side, on the block's layout
signoff_ecos: $(ECO_LAYOUTS)
	@start=$$(date +%s); failed=0; \
	for eco in $(ECOS); do \
		rm -f $(ECO_BUILD)/$$eco/signoff.status; \
		( $(SIGNOFF_RUN) eco/$$eco/$(TOP).toml -j $(ECO_THREADS) --out $(ECO_BUILD)/$$eco/signoff \
			> $(ECO_BUILD)/$$eco/signoff.log 2>&1; echo $$? > $(ECO_BUILD)/$$eco/signoff.status ) & \
	done; \
	wait; \
	for eco in $(ECOS); do \
		echo "== ECO $$eco"; \
		grep -E "^SIGNOFF" $(ECO_BUILD)/$$eco/signoff.log || tail -3 $(ECO_BUILD)/$$eco/signoff.log; \
		[ "$$(cat $(ECO_BUILD)/$$eco/signoff.status 2>/dev/null)" = 0 ] || failed=$$((failed + 1)); \
	done; \
	echo "signoff ecos: $$failed of $(words $(ECOS)) ECOs failed in $$(( $$(date +%s) - start )) s"; \
	[ $$failed -eq 0 ]

# The block, the derivative and the ECOs. Both layouts are made first, side
# by side, and the ECO layouts on the block's; then the three sign-offs run
# side by side, each logged to build/signoff_PART.log. SIGNOFF_PARTS picks
# some of them: block, compact, ecos.
SIGNOFF_PARTS ?= block compact ecos
BLOCK_INPUTS := signoff_inputs $(if $(filter ecos,$(SIGNOFF_PARTS)),ecos)

signoff: $(NETLIST) $(CLOCK_GATES)
	@start=$$(date +%s); failed=0; pids=; \
	for part in $(filter-out ecos,$(SIGNOFF_PARTS)) $(if $(filter block,$(SIGNOFF_PARTS)),,$(filter ecos,$(SIGNOFF_PARTS))); do \
		case $$part in \
			block) $(MAKE) --no-print-directory OUTLINE_SETTINGS= $(BLOCK_INPUTS) \
				> build/signoff_block_layout.log 2>&1 & ;; \
			compact) $(MAKE) --no-print-directory OUTLINE_SETTINGS=$(COMPACT_SETTINGS) signoff_inputs \
				> build/signoff_compact_layout.log 2>&1 & ;; \
			ecos) $(MAKE) --no-print-directory OUTLINE_SETTINGS= ecos > build/signoff_ecos_layout.log 2>&1 & ;; \
			*) echo "signoff: no part $$part"; exit 1 ;; \
		esac; \
		pids="$$pids $$!:$$part"; \
	done; \
	for entry in $$pids; do \
		wait $${entry%%:*} || { echo "signoff: layout of $${entry#*:} failed"; \
			tail -20 build/signoff_$${entry#*:}_layout.log; exit 1; }; \
	done; \
	echo "signoff: layouts made in $$(( $$(date +%s) - start )) s"; \
	pids=; \
	for part in $(SIGNOFF_PARTS); do \
		case $$part in \
			block) $(MAKE) --no-print-directory OUTLINE_SETTINGS= signoff_outline > build/signoff_block.log 2>&1 & ;; \
			compact) $(MAKE) --no-print-directory OUTLINE_SETTINGS=$(COMPACT_SETTINGS) signoff_outline \
				> build/signoff_compact.log 2>&1 & ;; \
			ecos) $(MAKE) --no-print-directory OUTLINE_SETTINGS= signoff_ecos > build/signoff_ecos.log 2>&1 & ;; \
		esac; \
		pids="$$pids $$!:$$part"; \
	done; \
	for entry in $$pids; do \
		wait $${entry%%:*} || failed=$$((failed + 1)); \
		echo "== $${entry#*:} (build/signoff_$${entry#*:}.log)"; \
		grep -E "^SIGNOFF|^signoff|^  *[0-9]+ passed|FAIL" build/signoff_$${entry#*:}.log | tail -12; \
	done; \
	echo "signoff: $$failed of $(words $(SIGNOFF_PARTS)) parts failed in $$(( $$(date +%s) - start )) s"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(SYNTH_DIR) $(FLOW) $(VIEWS)

include ci.mk
