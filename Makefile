# Cranberry-SIC build

TOP = cranberry_sic

# layout: the speed grades 1g125 (1.125 GHz) and 1g25 (1.25 GHz) in release 1.2's slot, the 2:1 derivative
# 2x1 at 1.125 GHz, or the eight-PRB derivative 8prb at 1.125 GHz in release 1.2's slot, each in a build
# folder of its own
GRADE ?= 1g125
ifeq ($(filter $(GRADE),1g125 1g25 2x1 8prb),)
$(error GRADE is 1g125, 1g25, 2x1 or 8prb, not $(GRADE))
endif

include flow/settings.mk
include flow/grade_$(GRADE).mk

# RTL files and defines of the grade's design description
DESIGN_JSON ?= design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RTL_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("defines", [])))')

# each grade's build folder, views, pictures, sign-off variant and bounds
ifeq ($(GRADE),1g125)
BUILD = build
VIEWS = views
IMAGE_DIR = doc/images
SIGNOFF_NAME = $(TOP)
export READ_VIEWS_KEY = read_views
else
BUILD = build/$(GRADE)
VIEWS = views/$(GRADE)
IMAGE_DIR = doc/images/$(GRADE)
SIGNOFF_NAME = $(TOP)-$(GRADE)
export READ_VIEWS_KEY = read_views-$(GRADE)
endif
ifneq ($(filter $(GRADE),2x1 8prb),)
SIGNOFF_NAME = $(TOP)_$(GRADE)
endif
GRADE_BUILD := $(BUILD)

# Release 1.4.1 is version 3 made in metal alone on release 1.4's base layers (make METAL=1 ...). Its stages
# start from release 1.4's final layout of the grade, rebuilt from that release's commit, and work in a build
# folder of their own.
METAL ?= 0
ifeq ($(METAL),1)
BUILD := $(GRADE_BUILD)/metal
SIGNOFF_CONFIG = signoff/$(TOP)_metal.toml
SIGNOFF_NAME := $(subst $(TOP),$(TOP)_metal,$(SIGNOFF_NAME))
CLOCK_SKEW_LIMIT = 80
SPARE_USED = $(BUILD)/pnr/used_spares.tsv
else ifneq ($(filter $(GRADE),2x1 8prb),)
SIGNOFF_CONFIG = signoff/$(TOP)_$(GRADE).toml
else
SIGNOFF_CONFIG = signoff/$(TOP).toml
endif
BASE_PNR = build/base_1_4/$(GRADE_BUILD)/pnr

SIGNOFF_DEFINES = -D base=$(BASE_PNR) -D grade=$(if $(filter 1g125,$(GRADE)),,-$(GRADE)) -D build=$(BUILD) -D clk_period=$(CLK_PERIOD) \
    -D views=$(VIEWS) -D 'power_workload=test=workload +period_ns=$(shell awk 'BEGIN { print $(CLK_PERIOD) / 1000 }')' \
    -D cell_area_max_um2=$(MAX_CELL_AREA_UM2) -D spare_area_max_um2=$(MAX_SPARE_AREA_UM2) \
    -D logic_power_max_mw=$(MAX_LOGIC_POWER_MW) -D ir_drop_max_pct=$(MAX_IR_DROP_PCT)

SYNTH_DIR = $(BUILD)/synth
PNR_DIR = $(BUILD)/pnr
EQ_DIR = $(BUILD)/eq
CHECKS_DIR = $(BUILD)/checks
IDLE_DIR = $(BUILD)/idle
include tools/tools.mk
include tools/sim.mk
include tools/checks.mk

LAYOUT_SCRIPTS = flow/read_design.tcl flow/settings.mk flow/grade_$(GRADE).mk $(SDC_FILE)
CORNER_SCRIPTS = $(LAYOUT_HOOKS) flow/read_corners.tcl flow/timing_report.tcl flow/clock_report.tcl flow/settings.mk flow/grade_$(GRADE).mk $(SDC_FILE) $(SHIFT_SDC_FILE) \
    $(LAYOUT_SHIFT_SDC_FILE) flow/hold_report.tcl flow/clock_derates.tcl
VIEWS_DIR = $(BUILD)/views

.PHONY: synth floorplan place cts global-route route recovery eco final gds views ci-flow eq eq-final early picture clean-layout \
    ci check-layout signoff

# synthesis
synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/$(TOP).v: $(DESIGN_JSON) $(RTL_FILES) $(SDC_FILE) tools/synth.tcl flow/grade_$(GRADE).mk
	mkdir -p $(SYNTH_DIR)
	$(synthesize)

# floorplan
floorplan: $(PNR_DIR)/2_3_scan_swap.odb

$(PNR_DIR)/1_synth.v: $(SYNTH_DIR)/$(TOP).v
	mkdir -p $(PNR_DIR)/reports
	cp $< $@

# outline and signal pins of release 1.2's abstract, as Tcl data
$(PNR_DIR)/abstract_pins.tcl: $(RELEASED_ABSTRACT) scripts/abstract_pins.py scripts/netlist.py
	mkdir -p $(dir $@)
	python3 scripts/abstract_pins.py $(RELEASED_ABSTRACT) --tcl $@

ABSTRACT_PINS = $(if $(RELEASED_ABSTRACT),$(PNR_DIR)/abstract_pins.tcl)

$(PNR_DIR)/2_1_floorplan.odb: $(PNR_DIR)/1_synth.v $(ABSTRACT_PINS) flow/floorplan.tcl $(LAYOUT_SCRIPTS)
	ABSTRACT_PINS=$(ABSTRACT_PINS) $(call layout_stage,floorplan,$<,2_1_floorplan)

# routing obstructions over the room that release 1.2's abstract leaves the SoC's router
ifneq ($(SLOT_OBSTRUCTIONS),)
$(SLOT_OBSTRUCTIONS): $(RELEASED_ABSTRACT) scripts/slot.py scripts/netlist.py
	mkdir -p $(dir $@)
	klayout -zz -r scripts/slot.py -rd abstract=$(RELEASED_ABSTRACT) -rd clearance=$(ABSTRACT_PIN_CLEARANCE) \
	    -rd layers="$(SLOT_LAYERS)" -rd tcl=$@ > $(basename $@).log 2>&1 || { cat $(basename $@).log; rm -f $@; false; }
endif

$(PNR_DIR)/2_2_pdn.odb: $(PNR_DIR)/2_1_floorplan.odb flow/pdn.tcl flow/slot_room.tcl flow/pin_columns.tcl $(SLOT_OBSTRUCTIONS) \
    $(LAYOUT_SCRIPTS)
	$(call layout_stage,pdn,$<,2_2_pdn)

$(PNR_DIR)/2_3_scan_swap.odb: $(PNR_DIR)/2_2_pdn.odb flow/scan_swap.tcl $(LAYOUT_SCRIPTS)
	$(call layout_stage,scan_swap,$<,2_3_scan_swap)

# placement
place: $(PNR_DIR)/3_3_place.odb

$(PNR_DIR)/3_1_global_place.odb: $(PNR_DIR)/2_3_scan_swap.odb flow/global_place.tcl $(LAYOUT_SCRIPTS)
	$(call layout_stage,global_place,$<,3_1_global_place)

$(PNR_DIR)/3_2_scan_stitch.odb: $(PNR_DIR)/3_1_global_place.odb flow/scan_stitch.tcl flow/clock_report.tcl flow/clock_derates.tcl \
    $(LAYOUT_SCRIPTS)
	$(call layout_stage,scan_stitch,$<,3_2_scan_stitch)

# spare cell sites on the global placement
$(PNR_DIR)/spare_sites.tsv: $(PNR_DIR)/3_2_scan_stitch.odb scripts/spare_sites.py scripts/spares.py scripts/netlist.py \
    flow/settings.mk flow/grade_$(GRADE).mk
	python3 scripts/spare_sites.py --def $(PNR_DIR)/3_2_scan_stitch.def --netlist $(PNR_DIR)/3_2_scan_stitch.v \
	    $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) --cluster $(SPARE_CLUSTER) --tie $(SPARE_TIE_CELL) \
	    --radius $(SPARE_RADIUS) --margin $(SPARE_MARGIN) $(foreach domain,$(SPARE_COVER_CORE),--cover-core $(domain)) \
	    --out $@ --report $(PNR_DIR)/reports/spare_sites.rpt \
	    > $(PNR_DIR)/spare_sites.log 2>&1 || { tail -20 $(PNR_DIR)/spare_sites.log; rm -f $@; false; }

$(PNR_DIR)/3_3_place.odb: $(PNR_DIR)/3_2_scan_stitch.odb $(PNR_DIR)/spare_sites.tsv flow/place.tcl flow/spares.tcl $(LAYOUT_SCRIPTS)
	SPARE_SITES=$(PNR_DIR)/spare_sites.tsv $(call layout_stage,place,$<,3_3_place)

# clock tree
cts: $(PNR_DIR)/4_1_cts.odb

$(PNR_DIR)/4_1_cts.odb: $(PNR_DIR)/3_3_place.odb flow/cts.tcl flow/thresholds.tcl $(CORNER_SCRIPTS)
	$(call layout_stage,cts,$<,4_1_cts)

# routing
global-route: $(PNR_DIR)/5_1_global_route.odb
route: $(PNR_DIR)/5_2_route.odb

$(PNR_DIR)/5_1_global_route.odb: $(PNR_DIR)/4_1_cts.odb flow/global_route.tcl $(CORNER_SCRIPTS)
	$(call layout_stage,global_route,$<,5_1_global_route)

$(PNR_DIR)/5_2_route.odb: $(PNR_DIR)/5_1_global_route.odb flow/route.tcl $(CORNER_SCRIPTS)
	$(call layout_stage,route,$<,5_2_route)

# threshold recovery on the routed database
recovery: $(PNR_DIR)/5_3_recovery.odb

$(PNR_DIR)/5_3_recovery.odb: $(PNR_DIR)/5_2_route.odb flow/recovery.tcl flow/thresholds.tcl $(CORNER_SCRIPTS)
	$(call layout_stage,recovery,$<,5_3_recovery)

# timing ECO on the routed database
eco: $(PNR_DIR)/5_4_eco.odb

$(PNR_DIR)/5_4_eco.odb: $(PNR_DIR)/5_3_recovery.odb flow/eco.tcl $(CORNER_SCRIPTS)
	$(call layout_stage,eco,$<,5_4_eco)

ifeq ($(METAL),1)
FINAL_IN = $(PNR_DIR)/5_5_metal_eco.odb
PLACED_PNR = $(BASE_PNR)
else
FINAL_IN = $(PNR_DIR)/5_4_eco.odb
PLACED_PNR = $(PNR_DIR)
endif
SCAN_CHAINS = $(PLACED_PNR)/3_2_scan_stitch.chains

# metal-only change
# The patch is mapped onto the base's nets and spares by scripts/eco_patch.py, which also writes the patched
# netlist and the record of the spares used. The layout stage makes its pin edits and routes the nets that
# they touch.
ECO_PATCH = eco/version_3.eco
ECO_EDITS = $(PNR_DIR)/metal_eco_edits.tcl

ECO_SLACK = $(PNR_DIR)/cone_slack.tsv

$(ECO_SLACK): $(BASE_PNR)/checksums.ok $(ECO_PATCH) flow/cone_slack.tcl $(CORNER_SCRIPTS)
	mkdir -p $(PNR_DIR)/reports
	STAGE_IN=$(BASE_PNR)/6_final.odb STAGE_SPEF=$(BASE_PNR)/6_final_slow.spef ECO_PATCH=$(ECO_PATCH) CONE_SLACK=$@.tmp \
	    REPORT_DIR=$(PNR_DIR)/reports laypnr -no_splash -threads $(PNR_THREADS) -exit flow/cone_slack.tcl \
	    > $(PNR_DIR)/cone_slack.log 2>&1 || { tail -30 $(PNR_DIR)/cone_slack.log; false; }
	mv $@.tmp $@

$(ECO_EDITS): $(BASE_PNR)/checksums.ok $(SYNTH_DIR)/$(TOP).v $(ECO_PATCH) $(ECO_SLACK) scripts/eco_patch.py scripts/netlist.py
	mkdir -p $(PNR_DIR)/reports
	python3 scripts/eco_patch.py --patch $(ECO_PATCH) --base $(BASE_PNR)/6_final.v --base-def $(BASE_PNR)/6_final.def \
	    --slack $(ECO_SLACK) \
	    --new $(SYNTH_DIR)/$(TOP).v $(foreach lib,$(SLOW_LIBS),--liberty $(lib)) $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) \
	    --tcl $@.tmp --netlist $(PNR_DIR)/metal_eco_patched.v --record $(PNR_DIR)/used_spares.tsv \
	    --renames $(PNR_DIR)/metal_eco_renames.tsv \
	    --report $(PNR_DIR)/reports/metal_eco_patch.rpt
	mv $@.tmp $@

$(PNR_DIR)/5_5_metal_eco.odb: $(ECO_EDITS) flow/metal_eco.tcl flow/slot_room.tcl $(SLOT_OBSTRUCTIONS) $(CORNER_SCRIPTS)
	ECO_EDITS=$(ECO_EDITS) $(call layout_stage,metal_eco,$(BASE_PNR)/6_final.odb,5_5_metal_eco)

# final database, netlist, parasitics and GDS
final: $(PNR_DIR)/6_final.odb gds
gds: $(PNR_DIR)/6_final.gds

$(PNR_DIR)/6_final.odb: $(FINAL_IN) flow/final.tcl flow/slot_room.tcl flow/pin_columns.tcl $(SLOT_OBSTRUCTIONS) \
    $(CORNER_SCRIPTS)
	$(call layout_stage,final,$<,6_final)

# The cells keep their own layouts as instances. The SRAM models have none and stay black boxes.
$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_final.odb scripts/stream_gds.py
	klayout -zz -r scripts/stream_gds.py -rd def_file=$(PNR_DIR)/6_final.def -rd out_file=$@ -rd top=$(TOP) \
	    -rd tech_file=$(KLAYOUT_TECH) -rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	    -rd gds_files="$(CELL_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	    > $(PNR_DIR)/6_gds.log 2>&1 || { tail -20 $(PNR_DIR)/6_gds.log; rm -f $@; false; }

# hand-off views
# Each mode's SDC is rewritten with the reference pins of its port budgets found on the final layout, so
# that it reads without the sign-off installation. Each mode's Liberty views come from its own model
# constraints, which leave out set_driving_cell and, in the shift mode, time scan_en instead of holding it.
# Integration takes the text views into its own database, so they are also kept in views/ (make
# update-views), and sign-off compares them with the ones built here.
HANDOFF_VIEWS = $(TOP).lef $(TOP)_func_slow.lib $(TOP)_func_fast.lib $(TOP)_shift_slow.lib $(TOP)_shift_fast.lib \
    $(TOP)_func.sdc $(TOP)_shift.sdc

views: $(VIEWS_DIR)/$(TOP).gds

$(VIEWS_DIR)/$(TOP).gds: $(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.gds flow/views.tcl flow/handoff_sdc.tcl flow/clock_derates.tcl \
    tools/abstract.tcl scripts/abstract_lef.py scripts/model_sdc.py scripts/view_note.py flow/settings.mk \
    $(SDC_FILE) $(SHIFT_SDC_FILE)
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	$(call handoff_sdc,$(SDC_FILE),$(VIEWS_DIR)/$(TOP)_func.sdc)
	$(call handoff_sdc,$(SHIFT_SDC_FILE),$(VIEWS_DIR)/$(TOP)_shift.sdc)
	python3 scripts/model_sdc.py $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_func_model.sdc
	python3 scripts/model_sdc.py $(VIEWS_DIR)/$(TOP)_shift.sdc $(VIEWS_DIR)/$(TOP)_shift_model.sdc
	$(call write_views,func,slow)
	$(call write_views,func,fast)
	$(call write_views,shift,slow)
	$(call write_views,shift,fast)
	$(call write_abstract,$(VIEWS_DIR)/$(TOP)_raw.lef)
	python3 scripts/abstract_lef.py --band $(ABSTRACT_BAND) --clearance $(ABSTRACT_PIN_CLEARANCE) \
	    --closed $(ABSTRACT_CLOSED) --pins-only $(ABSTRACT_PINS_ONLY) $(VIEWS_DIR)/$(TOP)_raw.lef $(VIEWS_DIR)/$(TOP).lef
	python3 scripts/view_note.py $(addprefix $(VIEWS_DIR)/,$(HANDOFF_VIEWS))
	cp $(PNR_DIR)/6_final.v $(VIEWS_DIR)/$(TOP).v
	cp $(PNR_DIR)/6_final_slow.spef $(VIEWS_DIR)/$(TOP)_slow.spef
	cp $(PNR_DIR)/6_final_fast.spef $(VIEWS_DIR)/$(TOP)_fast.spef
	cp $(PNR_DIR)/6_final.gds $@

# committed copies of the text views
.PHONY: update-views
update-views: views
	mkdir -p $(VIEWS)
	cp $(addprefix $(VIEWS_DIR)/,$(HANDOFF_VIEWS)) $(VIEWS)/
	$(if $(filter 1,$(METAL)),cp $(PNR_DIR)/used_spares.tsv $(VIEWS)/used_spares.tsv)

# The views are read back alone, with the kit, one corner a session: the netlist with its parasitics
# and both modes, then each mode's Liberty model in an empty top.
VIEWS_READ_DIR = $(BUILD)/views_read

.PHONY: read-views
read-views:
	rm -rf $(VIEWS_READ_DIR)
	mkdir -p $(VIEWS_READ_DIR)
	$(call read_views,slow,netlist)
	$(call read_views,fast,netlist)
	$(call read_views,slow,model,func)
	$(call read_views,fast,model,func)
	$(call read_views,slow,model,shift)
	$(call read_views,fast,model,shift)
	cat $(foreach mode,func shift,$(foreach corner,slow fast,$(VIEWS_READ_DIR)/compare_$(mode)_$(corner).txt))

# A trial parent places the block from its abstract alone, wires every signal pin to a pin of its own
# and lays its M9 supply straps on the block's supply pins. The router must leave no violation and no
# open net, and each supply must be one piece through the block.
PARENT_DIR = $(BUILD)/parent
PARENT_LEF ?= $(VIEWS_DIR)/$(TOP).lef

.PHONY: parent-route
parent-route:
	rm -rf $(PARENT_DIR)
	mkdir -p $(PARENT_DIR)
	$(call parent_route,$(PARENT_LEF),$(PARENT_DIR))
	python3 scripts/check_parent.py --def $(PARENT_DIR)/parent.def --lef $(TECH_LEF) --lef $(PARENT_LEF) \
	    --drc $(PARENT_DIR)/parent_drc.rpt --log $(PARENT_DIR)/parent.log

$(IMAGE_DIR)/parent.png: parent-route flow/parent_picture.tcl
	DEF_FILE=$(PARENT_DIR)/parent.def IMAGE=$@ IMAGE_WIDTH=1600 ABSTRACT_LEF=$(PARENT_LEF) QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/parent_picture.tcl > $(PARENT_DIR)/picture.log 2>&1 || \
	    { tail -20 $(PARENT_DIR)/picture.log; false; }

# checks
ci-flow: place
	$(check_flow)

eq: place
	$(call equivalence,$(PNR_DIR)/3_3_place.odb)

# The final netlist against the RTL, proved in full. Sign-off's rtl check leaves the registers whose logic
# synthesis restructured (the lanes' multipliers and adders among them) to random runs; this proof covers
# them, on the ECO path too, where the final netlist is release 1.1's with the patch.
eq-final: EQ_DIR = $(BUILD)/eq_final
eq-final: export EQ_RENAME = $(if $(filter 1,$(METAL)),$(PNR_DIR)/metal_eco_renames.tsv)
eq-final: $(PNR_DIR)/6_final.odb
	$(call equivalence,$(PNR_DIR)/6_final.odb)

# The four-slot build's synthesized netlist against version 3's RTL as release 1.4.1 froze it (commit c769091),
# read from the repository's history
VERSION_3_COMMIT = c769091
VERSION_3_RTL = $(BUILD)/version_3_rtl

.PHONY: eq-version-3
eq-version-3: $(SYNTH_DIR)/$(TOP).v
	@test -z "$(RTL_DEFINES)" || { echo "eq-version-3: the grade's build defines $(RTL_DEFINES), not version 3"; false; }
	rm -rf $(VERSION_3_RTL)
	mkdir -p $(VERSION_3_RTL)
	git archive $(VERSION_3_COMMIT) design.json rtl | tar -x -C $(VERSION_3_RTL)
	$(MAKE) eq-netlist EQ_DIR=$(BUILD)/eq_version_3 EQ_INPUT=$(SYNTH_DIR)/$(TOP).v \
	    RTL_FILES="$$(cd $(VERSION_3_RTL) && python3 -c 'import json; print(" ".join("$(VERSION_3_RTL)/" + name for name in json.load(open("design.json"))["files"]))')"

# early sign-off of the placed layout; PARTIAL is the best verdict that it gives
EARLY_OUT ?= $(PNR_DIR)/early

early: place
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_DEFINES) --early $(PNR_DIR)/3_3_place.def --out $(EARLY_OUT) \
	    > $(EARLY_OUT).log 2>&1; status=$$?; tail -25 $(EARLY_OUT).log; \
	    [ $$status -eq 0 ] && tail -1 $(EARLY_OUT).log | grep -q "^SIGNOFF PARTIAL"

# layout pictures
picture: $(IMAGE_DIR)/placed.png $(IMAGE_DIR)/routed.png $(IMAGE_DIR)/parent.png $(IMAGE_DIR)/congestion.png \
    $(IMAGE_DIR)/spares.png

$(IMAGE_DIR)/placed.png: $(PNR_DIR)/3_3_place.odb scripts/picture.tcl
	mkdir -p $(IMAGE_DIR)
	DEF_FILE=$(PNR_DIR)/3_3_place.def IMAGE=$@ IMAGE_WIDTH=1600 QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit scripts/picture.tcl > $(PNR_DIR)/picture.log 2>&1 || { tail -20 $(PNR_DIR)/picture.log; false; }

# The placement's estimated congestion (RUDY) over its cells
$(IMAGE_DIR)/congestion.png: $(PNR_DIR)/3_3_place.odb scripts/picture.tcl
	mkdir -p $(IMAGE_DIR)
	DEF_FILE=$(PNR_DIR)/3_3_place.def IMAGE=$@ IMAGE_WIDTH=1600 HEAT_MAP="RUDY:Estimated Congestion (RUDY)" \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/picture.tcl > $(PNR_DIR)/picture_congestion.log 2>&1 || \
	    { tail -20 $(PNR_DIR)/picture_congestion.log; false; }

# The routed picture shows the signal and clock wires, without the supply grid.
$(IMAGE_DIR)/routed.png: $(PNR_DIR)/6_final.odb scripts/picture.tcl
	mkdir -p $(IMAGE_DIR)
	DEF_FILE=$(PNR_DIR)/6_final.def IMAGE=$@ IMAGE_WIDTH=1600 HIDE_LAYERS="M1 V1 M8 V8 M9" HIDE_SUPPLIES=1 \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/picture.tcl > $(PNR_DIR)/picture_routed.log 2>&1 || \
	    { tail -20 $(PNR_DIR)/picture_routed.log; false; }

# The spare clusters over the final layout, clk in red and pclk in blue, each with its reach
$(IMAGE_DIR)/spares.png: $(PNR_DIR)/6_final.odb scripts/spare_picture.py scripts/layout_picture.py scripts/netlist.py
	mkdir -p $(IMAGE_DIR)
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/spare_picture.py -rd def_file=$(PNR_DIR)/6_final.def \
	    -rd lef_files="$(CELL_LEFS) $(MACRO_LEFS)" -rd reach=$(SPARE_REACH) -rd out_file=$@ -rd width=1600 \
	    > $(PNR_DIR)/picture_spares.log 2>&1 || { tail -20 $(PNR_DIR)/picture_spares.log; false; }

# The metal-only change over its base: used spares in red, unused in pink, the rerouted nets by layer
$(IMAGE_DIR)/metal_eco.png: $(PNR_DIR)/6_final.odb scripts/metal_picture.py scripts/layout_picture.py scripts/netlist.py
	mkdir -p $(IMAGE_DIR)
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/metal_picture.py -rd def_file=$(PNR_DIR)/6_final.def \
	    -rd lef_files="$(CELL_LEFS) $(MACRO_LEFS)" -rd record=$(PNR_DIR)/used_spares.tsv \
	    -rd report=$(PNR_DIR)/reports/metal_eco.rpt -rd out_file=$@ -rd width=1600 \
	    > $(PNR_DIR)/picture_metal_eco.log 2>&1 || { tail -20 $(PNR_DIR)/picture_metal_eco.log; false; }

# hold paths and hold buffers by class, at the clock tree and global route stages
.PHONY: hold-classes
hold-classes:
	python3 scripts/hold_classes.py --paths $(PNR_DIR)/reports/cts_hold_paths.rpt \
	    --buffers $(PNR_DIR)/reports/cts_hold_buffers.txt --margin $(CTS_HOLD_MARGIN)
	python3 scripts/hold_classes.py --paths $(PNR_DIR)/reports/global_route_hold_paths.rpt \
	    --buffers $(PNR_DIR)/reports/global_route_hold_buffers.txt --margin $(GRT_HOLD_MARGIN)

# power, clock gating, cell area and threshold mix of a layout against its own sign-off run; another
# build is given with POWER_PNR and POWER_SIGNOFF
POWER_PNR ?= $(PNR_DIR)
POWER_SIGNOFF ?= $(BUILD)/signoff/$(SIGNOFF_NAME)
POWER_DIR ?= $(BUILD)/power

.PHONY: power-report
power-report: leakage
	python3 scripts/power_report.py --netlist $(POWER_PNR)/6_final.v --def $(POWER_PNR)/6_final.def \
	    --signoff $(POWER_SIGNOFF) --config $(SIGNOFF_CONFIG) --sdc $(SDC_FILE) \
	    $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) --hold-cells $(HOLD_DELAY_CELLS) --scan-swap $(SCAN_SWAP) \
	    --leakage $(POWER_DIR)/leakage_ss_instances.tsv $(if $(SPARE_USED),--used $(SPARE_USED)) --out $(POWER_DIR) \
	    --max-hold-cells $(MAX_HOLD_CELLS) --max-leakage-ss-mw $(MAX_LEAKAGE_SS_MW) --max-cell-area-um2 $(MAX_CELL_AREA_UM2)

# spare-cell clusters of the final layout, or of another stage's (SPARE_LAYOUT): clock domains, reach,
# ties, area and leakage. After a metal-only change, SPARE_USED names its record of the spares that it used.
SPARE_LAYOUT ?= $(PNR_DIR)/6_final
SPARE_LEAKAGE = $(if $(filter $(PNR_DIR)/6_final,$(SPARE_LAYOUT)),$(wildcard $(POWER_DIR)/leakage_ss_instances.tsv))
SPARE_USED ?=

.PHONY: spare-check
spare-check:
	mkdir -p $(BUILD)/spares
	python3 scripts/spares.py --def $(SPARE_LAYOUT).def --netlist $(SPARE_LAYOUT).v \
	    --lef $(CELL_LEFS) $(MACRO_LEFS) $(if $(SPARE_LEAKAGE),--leakage $(SPARE_LEAKAGE)) \
	    --core-margin $(CORE_MARGIN) --reach $(SPARE_REACH) --sites $(PLACED_PNR)/spare_sites.tsv \
	    $(if $(SPARE_USED),--used $(SPARE_USED)) --out $(BUILD)/spares/spares.rpt

# single stuck-at coverage of the final netlist's scan capture cycle under random patterns, which is a lower
# bound on what pattern generation would reach
STUCK_AT_PATTERNS ?= 262144
STUCK_AT_DIR = $(BUILD)/checks/stuck_at

.PHONY: stuck-at
stuck-at:
	mkdir -p $(STUCK_AT_DIR)
	python3 scripts/stuck_at.py --netlist $(PNR_DIR)/6_final.v --chains $(SCAN_CHAINS) \
	    $(foreach lib,$(SLOW_LIBS),--liberty $(lib)) $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) \
	    $(if $(SPARE_USED),--used $(SPARE_USED)) --patterns $(STUCK_AT_PATTERNS) \
	    --out $(STUCK_AT_DIR)/stuck_at.rpt --undetected $(STUCK_AT_DIR)/undetected.tsv

clean-layout:
	rm -rf $(PNR_DIR)

# The final layout's metal on the pin layers against the room that release 1.2's abstract leaves the SoC's
# router there: none may lie in it, so that a SoC routed against that abstract fits this grade.
.PHONY: slot-check
slot-check: $(PNR_DIR)/6_final.gds
	klayout -zz -r scripts/slot.py -rd abstract=$(RELEASED_ABSTRACT) -rd clearance=$(ABSTRACT_PIN_CLEARANCE) \
	    -rd layers="$(SLOT_LAYERS)" -rd gds=$(PNR_DIR)/6_final.gds -rd top=$(TOP)

# floorplan and scan targets of the placed design
# The pending list's utilization row is the slot grades' own, so a layout with a slot of its own is
# checked without it.
check-layout: $(if $(filter 1,$(METAL)),$(BASE_PNR)/checksums.ok,place)
	python3 scripts/check_layout.py --floorplan $(PLACED_PNR)/2_3_scan_swap.def --placed $(PLACED_PNR)/3_3_place.def \
	    --settings flow/settings.mk --settings flow/grade_$(GRADE).mk $(if $(RELEASED_ABSTRACT),--pending tb/pending) \
	    $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef))

# registers and clock gates that m_sym_tready reaches, against the table in the specification
TREADY_NETLIST ?= $(PNR_DIR)/6_final.v
TREADY_SPEC ?= doc/specification.rst

.PHONY: tready-fanout
tready-fanout:
	python3 scripts/tready_fanout.py --netlist $(TREADY_NETLIST) --spec $(TREADY_SPEC) \
	    $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef))

# landing checks, as CI runs them
ci:
	scripts/ci.sh

# Boundary view of release 1.2's final layout, which sign-off's frozen check compares with. It is made again
# from a build of release 1.2's own commit: make boundary RELEASE_1_2_DEF=that build's pnr/6_final.def
RELEASE_1_2_DEF_SHA256 = 950e43993acc266c7f123fb3e1a1bc1aef085b797c5796cbdd154b28836b7e2e

.PHONY: boundary
boundary:
	python3 scripts/boundary_def.py $(RELEASE_1_2_DEF) --sha256 $(RELEASE_1_2_DEF_SHA256) \
	    --macros $(STREAM_BUFFER) $(COEF_BUFFER) --out $(RELEASED_BOUNDARY)

# the whole sign-off from a clean checkout, one grade after the other: layout to GDS, hand-off views, the
# command and the own scripts
.PHONY: signoff-grade signoff-run
# the command alone, on what is built; SIGNOFF_OPTIONS=--record renews runs/signoff.csv
# At the machine's 15 cores the faults check built 15 benches at once, about 3 GB each, and ran out of memory.
SIGNOFF_OPTIONS ?=
SIGNOFF_JOBS ?= 8

signoff-run:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_DEFINES) -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/$(SIGNOFF_NAME)

# Release 1.4.1's two grades and the two derivatives are two streams, which make -j 2 runs side by side
# (with SIGNOFF_JOBS=4, so that the two faults checks fit in memory together).
.PHONY: signoff-metal signoff-derivatives
signoff: signoff-metal signoff-derivatives

signoff-metal:
	$(MAKE) METAL=1 GRADE=1g125 signoff-grade
	$(MAKE) METAL=1 GRADE=1g25 signoff-grade

signoff-derivatives:
	$(MAKE) GRADE=2x1 signoff-grade
	$(MAKE) GRADE=8prb signoff-grade

# the slot check is for a layout in release 1.2's slot
signoff-grade: gds views
	$(MAKE) signoff-run
	$(MAKE) checks check-layout xcheck read-views parent-route eq-final tready-fanout sat-wrap \
	    $(if $(RELEASED_ABSTRACT),slot-check) power-report spare-check $(if $(filter 8prb,$(GRADE)),coef-paths)

# The layers that differ between two GDS files of the block, which are the masks to remake. A base layer
# must not differ: make mask-compare MASK_BEFORE=release_1_4.gds MASK_AFTER=release_1_4_1.gds
MASK_BEFORE ?=
MASK_AFTER ?=
MASK_LOG ?= $(BUILD)/masks/mask_compare.log

.PHONY: mask-compare
mask-compare:
	@test -n "$(MASK_BEFORE)" -a -n "$(MASK_AFTER)" || \
	    { echo "mask-compare: MASK_BEFORE and MASK_AFTER must name the two GDS files"; false; }
	mkdir -p $(dir $(MASK_LOG))
	klayout -zz -r scripts/mask_compare.py -rd before=$(MASK_BEFORE) -rd after=$(MASK_AFTER) -rd top=$(TOP) \
	    -rd tech_file=$(KLAYOUT_TECH) > $(MASK_LOG) 2>&1; status=$$?; cat $(MASK_LOG); \
	    [ $$status -eq 0 ] && tail -1 $(MASK_LOG) | grep -q "^MASKS PASS"

# Release 1.4's final layout of the current grade, rebuilt from its own commit in a folder of its own, with
# the released DEF and GDS checksums checked. Release 1.4.1's metal-only change starts from it.
BASE_COMMIT = 215a1f009dac095a78ab830a60aaa454ab7b6de9
BASE_ROOT = build/base_1_4
BASE_SHA256_1g125 = 6b2dd4cd773d5c8082706949fc52400b08b87a2c04a8bfc9e76faf5497b177f1 6_final.def \
    22f9baeb81b32af0550e0ae6944314e71108292ce366577acc3540a0730a3d7d 6_final.gds
BASE_SHA256_1g25 = 13f2165c60c506a2796ea04663e5e2bac4beb3f40d3c5717a37ee1d2b2b27276 6_final.def \
    cef9ad89b9fba44a65a374249f3a9d9a9522caca99c35ab9ada07c43de8a3196 6_final.gds

.PHONY: base
base: $(BASE_PNR)/checksums.ok

$(BASE_ROOT)/Makefile:
	rm -rf $(BASE_ROOT)
	mkdir -p $(BASE_ROOT)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_ROOT)

$(BASE_PNR)/checksums.ok: $(BASE_ROOT)/Makefile
	$(MAKE) -C $(BASE_ROOT) GRADE=$(GRADE) gds
	printf '%s  %s\n' $(BASE_SHA256_$(GRADE)) | sed 's|  |  $(BASE_PNR)/|' | sha256sum --check
	touch $@

# Release 1.4's final netlist and cell places of the 1.125 GHz grade, with the slack of the patch's cones, as
# views for CI, which runs the metal-only change at netlist level on them (make eco-netlist). They are made
# from the base that make base rebuilds: make METAL=1 release-1-4-views
RELEASE_1_4_VIEWS = views/release_1_4

.PHONY: release-1-4-views eco-netlist
release-1-4-views: $(BASE_PNR)/checksums.ok $(ECO_SLACK)
	mkdir -p $(RELEASE_1_4_VIEWS)
	gzip -n -9 -c $(BASE_PNR)/6_final.v > $(RELEASE_1_4_VIEWS)/cranberry_sic.v.gz
	python3 scripts/placement_def.py $(BASE_PNR)/6_final.def | gzip -n -9 > $(RELEASE_1_4_VIEWS)/cranberry_sic_placement.def.gz
	{ echo "# Generated by flow/cone_slack.tcl on release 1.4's final layout (make METAL=1 release-1-4-views)"; \
	    cat $(ECO_SLACK); } > $(RELEASE_1_4_VIEWS)/cone_slack.tsv

# The patch on release 1.4's netlist view, which must use the spares that release 1.4.1's layout used, and the
# patched netlist proved equal to the RTL
ECO_NETLIST_DIR = $(BUILD)/eco_netlist

eco-netlist: $(SYNTH_DIR)/$(TOP).v
	rm -rf $(ECO_NETLIST_DIR)
	mkdir -p $(ECO_NETLIST_DIR)
	gzip -d -c $(RELEASE_1_4_VIEWS)/cranberry_sic.v.gz > $(ECO_NETLIST_DIR)/base.v
	gzip -d -c $(RELEASE_1_4_VIEWS)/cranberry_sic_placement.def.gz > $(ECO_NETLIST_DIR)/base.def
	python3 scripts/eco_patch.py --patch $(ECO_PATCH) --base $(ECO_NETLIST_DIR)/base.v --base-def $(ECO_NETLIST_DIR)/base.def \
	    --slack $(RELEASE_1_4_VIEWS)/cone_slack.tsv --new $(SYNTH_DIR)/$(TOP).v \
	    $(foreach lib,$(SLOW_LIBS),--liberty $(lib)) $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) \
	    --netlist $(ECO_NETLIST_DIR)/patched.v --record $(ECO_NETLIST_DIR)/used_spares.tsv \
	    --renames $(ECO_NETLIST_DIR)/renames.tsv --report $(ECO_NETLIST_DIR)/patch.rpt
	cmp $(ECO_NETLIST_DIR)/used_spares.tsv $(VIEWS)/used_spares.tsv
	EQ_RENAME=$(ECO_NETLIST_DIR)/renames.tsv $(MAKE) EQ_DIR=$(ECO_NETLIST_DIR)/eq eq-netlist EQ_INPUT=$(ECO_NETLIST_DIR)/patched.v

.PHONY: eq-netlist
eq-netlist:
	$(call equivalence,$(EQ_INPUT))

