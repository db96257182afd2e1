# Kalimba-LOD: synthesis, layout, hand-off views and checks
#
# Each stage keeps a hash of its inputs' content in build/kalimba_lod/stamps and runs again only when that
# hash changes. Every stage saves its database, so a run starts again at the first stage whose inputs moved.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

LANES ?= 6
NUM_CORES ?= 5
PYTHON_EXE ?= python3
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build/kalimba_lod
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FLOORPLAN_ARGS ?=

include tools/tools.mk
include tools/checks.mk
include model/murphi/model.mk

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(PLATFORM_DIR)/lib/NLDM
export PLATFORM_DIR

SYNTH_DIR := $(BUILD)/synth
STAMPS := $(BUILD)/stamps
ORFS_WORK := $(abspath $(BUILD)/orfs)
RESULTS := $(ORFS_WORK)/results/asap7/kalimba_lod/base
LOGS := $(ORFS_WORK)/logs/asap7/kalimba_lod/base
REPORTS := $(ORFS_WORK)/reports/asap7/kalimba_lod/base
HANDOFF := $(BUILD)/views
FLOORPLAN_MK := $(abspath $(BUILD)/floorplan.mk)
FLOORPLAN_TCL_DATA := $(abspath $(BUILD)/floorplan_geometry.tcl)
FUNC_SDC := constraints/kalimba_lod.func.sdc
LAYOUT_SDC := constraints/kalimba_lod.layout.sdc

# Cells that layout does not take. The small xp sizes crowd the pins, but the HB delay cells stay free for hold
# repair, where one of them stands for several buffers (ahead of the SRAM inputs, about five). The clock gates
# may be copied and sized by the tree builder, in the low and regular thresholds only.
DONT_USE := *x1p*_ASAP7* A*xp*_ASAP7* O*xp*_ASAP7* I*xp*_ASAP7* N*xp*_ASAP7* X*xp*_ASAP7* M*xp*_ASAP7* \
	HAxp*_ASAP7* SDF* ICG*DC_ASAP7* ICG*_ASAP7_75t_SL DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) FLOW_HOME=$(FLOW_HOME) \
	FLOORPLAN_MK=$(FLOORPLAN_MK) FLOORPLAN_TCL_DATA=$(FLOORPLAN_TCL_DATA) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)'

LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef

STAMP = python3 scripts/stamp.py

# Figures of a saved stage into $(BUILD)/reports/STAGE.txt, with its worst paths beside it
define STAGE_REPORT
	mkdir -p $(abspath $(BUILD)/reports)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/report.tcl) RUN_LOG_NAME_STEM=report_$(1) KL_STAGE=$(1) \
	  KL_REPORT=$(abspath $(BUILD)/reports/$(1).txt) > $(BUILD)/reports/$(1).log 2>&1
	cat $(BUILD)/reports/$(1).txt
endef

# DEF of a saved stage, for the checks and pictures
define STAGE_DEF
	KL_ODB=$(RESULTS)/$(1).odb KL_DEF=$(2) $(OPENROAD_EXE) -exit -no_init flow/write_def.tcl > $(2).log 2>&1
endef

.PHONY: all synth floorplan place cts route final eco gds picture views equivalence check-floorplan signoff \
	signoff-early bench function gate-place gate-route ci layout-picture clean FORCE
all: final

FORCE:

# Input hashes, each stage's on top of the one before
$(STAMPS)/synth: FORCE
	@$(STAMP) $@ $(RTL_FILES) tools/synth.tcl constraints LANES=$(LANES)

$(STAMPS)/floorplan: $(STAMPS)/synth FORCE
	@$(STAMP) $@ $(STAMPS)/synth LAYOUT_TOOL=$(OPENROAD_EXE) PNR_AIM=$(PNR_AIM) scripts/floorplan.py flow/config.mk flow/setrc.tcl flow/floorplan.tcl \
	  flow/scan_swap.tcl flow/macro_place.tcl flow/pins.tcl flow/pdn.tcl FLOORPLAN_ARGS=$(FLOORPLAN_ARGS)

$(STAMPS)/place: $(STAMPS)/floorplan FORCE
	@$(STAMP) $@ $(STAMPS)/floorplan flow/scan_stitch.tcl flow/place_repair.tcl flow/port_buffers.tcl flow/spare_cells.tcl

$(STAMPS)/cts: $(STAMPS)/place FORCE
	@$(STAMP) $@ $(STAMPS)/place flow/cts_pre.tcl flow/cts_post.tcl flow/scan_restitch.tcl

$(STAMPS)/route: $(STAMPS)/cts FORCE
	@$(STAMP) $@ $(STAMPS)/cts flow/route_layers.tcl tools/route_repair.tcl flow/port_reference.tcl

$(STAMPS)/final: $(STAMPS)/route FORCE
	@$(STAMP) $@ $(STAMPS)/route flow/final_pre.tcl

# Synthesis
synth: $(SYNTH_DIR)/kalimba_lod.v
$(SYNTH_DIR)/kalimba_lod.v: $(STAMPS)/synth
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(SYNTH_CMD) $(SYNTH_DIR) $(NUM_CORES) $(LANES) $(FUNC_SDC) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log
	grep -h "$(SYNTH_SUMMARY_LINES)" $(SYNTH_DIR)/synth.log

# Floorplan: outline, scan flops, SRAM rows, taps and power grid
floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan | $(SYNTH_DIR)/kalimba_lod.v
	mkdir -p $(RESULTS)
	python3 scripts/floorplan.py --netlist $(SYNTH_DIR)/kalimba_lod.v --lef $(LEFS) $(FLOORPLAN_ARGS) \
	  --make $(FLOORPLAN_MK) --tcl $(FLOORPLAN_TCL_DATA) --json $(BUILD)/floorplan.json
	cp $(SYNTH_DIR)/kalimba_lod.v $(RESULTS)/1_2_yosys.v
	echo "source $(abspath $(LAYOUT_SDC))" > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	$(call STAGE_DEF,2_floorplan,$(BUILD)/floorplan.def)

# Placement, with scan chains stitched after the first global placement
place: $(RESULTS)/3_place.odb
$(RESULTS)/3_place.odb: $(STAMPS)/place | $(RESULTS)/2_floorplan.odb
	$(ORFS) do-place
	$(call STAGE_DEF,3_place,$(BUILD)/placed.def)
	$(call STAGE_REPORT,3_place)

# Clock tree
cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(STAMPS)/cts | $(RESULTS)/3_place.odb
	$(ORFS) do-cts
	$(call STAGE_REPORT,4_cts)

# Global and detailed routing
route: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(STAMPS)/route | $(RESULTS)/4_cts.odb
	$(ORFS) do-route
	$(call STAGE_REPORT,5_route)

# Fill, final report, netlist and DEF
final: $(RESULTS)/6_final.odb
$(RESULTS)/6_final.odb: $(STAMPS)/final | $(RESULTS)/5_route.odb
	$(ORFS) do-finish
	$(call STAGE_REPORT,6_final)

# ECO round on the final database, with the edits of ECO_EDITS (by default the clock buffers that the routed tree
# needs larger, then the hold buffers that the routed layout no longer needs). Its filled database starts the
# flow variant eco, whose final report, DEF, netlist, parasitics and GDS the flow writes as for the base layout.
ECO_EDITS ?= flow/eco_clock_slew.tcl flow/eco_hold_recovery.tcl
# Sign-off read 2 to 4 ps less setup slack than the flow's extraction (run f3), so the round aims 10 ps above 0
export KL_ECO_SETUP_MARGIN ?= 10
ECO_RESULTS := $(ORFS_WORK)/results/asap7/kalimba_lod/eco
$(STAMPS)/eco: $(STAMPS)/final FORCE
	@$(STAMP) $@ $(STAMPS)/final flow/eco.tcl flow/port_slack.tcl $(ECO_EDITS) ECO_EDITS='$(ECO_EDITS)' \
	  KL_ECO_SETUP_MARGIN=$(KL_ECO_SETUP_MARGIN) KL_EXTRACT_ARGS='$(KL_EXTRACT_ARGS)'

eco: $(BUILD)/eco.gds
$(ECO_RESULTS)/6_1_fill.odb: $(STAMPS)/eco | $(RESULTS)/6_final.odb
	rm -rf $(ECO_RESULTS)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=7_eco KL_ECO_RESULTS=$(ECO_RESULTS) \
	  KL_ECO_EDITS='$(if $(ECO_EDITS),$(abspath $(ECO_EDITS)))' > $(BUILD)/eco.log 2>&1
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

$(BUILD)/eco.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.def $(BUILD)/eco.def
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/report.tcl) RUN_LOG_NAME_STEM=report_eco KL_STAGE=6_final \
	  KL_REPORT=$(abspath $(BUILD)/reports/eco.txt) > $(BUILD)/reports/eco.log 2>&1
	cat $(BUILD)/reports/eco.txt
	cp $(ECO_RESULTS)/6_final.gds $@

# GDS and DEF of the base layout under the names that sign-off reads (-D layout=final)
gds: $(BUILD)/final.gds
$(BUILD)/final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds
	$(call STAGE_DEF,6_final,$(BUILD)/final.def)
	cp $(RESULTS)/6_final.gds $@

# The layout that sign-off, the views and the checks take: eco (the ECO round's) or final (the flow's)
LAYOUT ?= eco
LAYOUT_RESULTS := $(ORFS_WORK)/results/asap7/kalimba_lod/$(if $(filter eco,$(LAYOUT)),eco,base)
LAYOUT_GDS := $(BUILD)/$(LAYOUT).gds
LAYOUT_ORFS = $(ORFS) FLOW_VARIANT=$(if $(filter eco,$(LAYOUT)),eco,base)

# Pictures of the floorplan and of the sign-off layout
picture: $(BUILD)/floorplan.png $(BUILD)/$(LAYOUT).png
$(BUILD)/floorplan.png: $(RESULTS)/2_floorplan.odb
	KL_DEF=$(BUILD)/floorplan.def KL_PNG=$(abspath $@) KL_RESOLUTION=0.25 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $@.log 2>&1
$(BUILD)/$(LAYOUT).png: $(LAYOUT_GDS)
	awk '/^SPECIALNETS/{skip=1} !skip{print} /^END SPECIALNETS/{skip=0}' $(BUILD)/$(LAYOUT).def > $(BUILD)/$(LAYOUT)_signals.def
	KL_DEF=$(BUILD)/$(LAYOUT)_signals.def KL_PNG=$(abspath $@) KL_RESOLUTION=0.4 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $@.log 2>&1

# The README's picture: the sign-off layout with its cells colored by unit
layout-picture: $(LAYOUT_GDS)
	$(PYTHON_EXE) scripts/unit_picture.py --def $(BUILD)/$(LAYOUT).def --lef $(LEFS) --png doc/layout.png --width 760

# Hand-off views: LEF, Liberty at each corner, netlist, parasitics and the constraints of each mode. The parasitics
# are extracted from the layout's DEF as sign-off extracts them. Each Liberty view is written in a session of its
# own corner, and each mode's constraints in one with every corner loaded, so that one reference pin suits them
# all. LEF, Liberty and constraints begin with a line that names the last commit of the layout's sources, so that
# a commit of documents or views alone leaves them unchanged.
VIEWS_COMMIT = $(shell git log -1 --format=%h -- design.json Makefile rtl constraints flow scripts tools)
VIEWS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(LEFS)

# Kit Liberty for our own timing sessions. The clock gate's falling clock arc loses its condition on ENA and SE,
# with which the timer passes no clock through a gate whose SE is held at 1, so that in the shift mode most
# registers would have no clock.
TIMER_LIBS := $(BUILD)/timer_libs
TIMER_LIB_FILES_slow = $(foreach vt,L R SL,$(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
	$(TIMER_LIBS)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz) \
	$(ASAP7_LIB)/fakeram_256x128.lib $(ASAP7_LIB)/fakeram_256x64.lib
TIMER_LIB_FILES_typical = $(subst _SS_,_TT_,$(TIMER_LIB_FILES_slow))
TIMER_LIB_FILES_fast = $(subst _SS_,_FF_,$(TIMER_LIB_FILES_slow))
$(TIMER_LIBS)/%.lib: $(ASAP7_LIB)/%.lib
	mkdir -p $(@D)
	awk '/timing \(\) \{/ {fall = 0} /timing_type : combinational_fall;/ {fall = 1} \
	  fall && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ {fall = 0; removed++; next} {print} END {exit !removed}' $< > $@

views: $(HANDOFF)/kalimba_lod.lef
$(HANDOFF)/kalimba_lod.lef: $(LAYOUT_GDS) $(filter $(TIMER_LIBS)/%,$(foreach corner,slow typical fast,$(TIMER_LIB_FILES_$(corner))))
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	KL_LEFS='$(VIEWS_LEFS)' KL_LIB_FILES='$(TIMER_LIB_FILES_slow)' KL_DEF=$(BUILD)/$(LAYOUT).def KL_SETRC=flow/setrc.tcl \
	  KL_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules KL_SPEF=$(HANDOFF)/kalimba_lod.spef \
	  openroad -exit -no_init -no_splash flow/views_spef.tcl > $(HANDOFF)/spef.log 2>&1
	$(LAYOUT_ORFS) run RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=views_slow KL_CORNER=slow \
	  KL_VIEWS=$(abspath $(HANDOFF)) KL_SPEF=$(abspath $(HANDOFF))/kalimba_lod.spef \
	  KL_LIB_FILES='$$(SLOW_LIB_FILES)' > $(HANDOFF)/slow.log 2>&1
	$(LAYOUT_ORFS) run RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=views_typical KL_CORNER=typical \
	  KL_VIEWS=$(abspath $(HANDOFF)) KL_SPEF=$(abspath $(HANDOFF))/kalimba_lod.spef \
	  KL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' > $(HANDOFF)/typical.log 2>&1
	$(LAYOUT_ORFS) run RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=views_fast KL_CORNER=fast \
	  KL_VIEWS=$(abspath $(HANDOFF)) KL_SPEF=$(abspath $(HANDOFF))/kalimba_lod.spef \
	  KL_LIB_FILES='$$(FAST_LIB_FILES)' > $(HANDOFF)/fast.log 2>&1
	for mode in func shift; do \
	  KL_LEFS='$(VIEWS_LEFS)' KL_LIB_FILES_slow='$(TIMER_LIB_FILES_slow)' KL_LIB_FILES_typical='$(TIMER_LIB_FILES_typical)' \
	    KL_LIB_FILES_fast='$(TIMER_LIB_FILES_fast)' KL_DEF=$(BUILD)/$(LAYOUT).def KL_SPEF=$(HANDOFF)/kalimba_lod.spef \
	    KL_MODE_SDC=constraints/kalimba_lod.$$mode.sdc KL_HANDOFF_SDC=$(HANDOFF)/kalimba_lod.$$mode.sdc \
	    KL_VIEWS_COMMIT=$(VIEWS_COMMIT) openroad -exit -no_init -no_splash -threads 4 flow/views_sdc.tcl \
	    > $(HANDOFF)/$$mode.sdc.log 2>&1 & \
	  sessions="$$sessions $$!"; \
	done; \
	for session in $$sessions; do wait $$session || exit 1; done
	for view in $(HANDOFF)/kalimba_lod.lef $(HANDOFF)/kalimba_lod_{slow,typical,fast}.lib; do \
	  head -1 $$view | grep -q '$(VIEWS_WRITER_HEADER)' || { echo "$$view: the writer's header line is missing"; exit 1; }; \
	done
	sed -i '1s|.*|# Generated by make views from commit $(VIEWS_COMMIT)|' $(HANDOFF)/kalimba_lod.lef
	sed -i '1s|.*|/* Generated by make views from commit $(VIEWS_COMMIT) */|' $(HANDOFF)/kalimba_lod_{slow,typical,fast}.lib
	cp $(LAYOUT_GDS) $(HANDOFF)/kalimba_lod.gds
	ls -l $(HANDOFF)

# The hand-off constraints alone, in a fresh timing session for each mode and corner, named
# check-handoff-sdc-MODE-CORNER: the views' netlist, parasitics and constraints with the kit's Liberty. It fails on
# any message from reading the constraints, on a loaded net without parasitics, on constraints other than those
# sign-off read (but for the reference pins), and where an interface's worst port slack is more than 1 ps from
# sign-off's on the same layout. SIGNOFF_RUN names that sign-off's folder under build/signoff.
SIGNOFF_RUN ?= kalimba_lod
HANDOFF_CHECK_NETLIST ?= $(HANDOFF)/kalimba_lod.v
HANDOFF_CHECKS := $(foreach mode,func shift,$(foreach corner,slow typical fast,check-handoff-sdc-$(mode)-$(corner)))
SIGNOFF_CORNER_slow := SS
SIGNOFF_CORNER_typical := TT
SIGNOFF_CORNER_fast := FF

.PHONY: check-handoff-sdc $(HANDOFF_CHECKS)
check-handoff-sdc: $(HANDOFF_CHECKS)
$(HANDOFF_CHECKS): check-handoff-sdc-%: $(filter $(TIMER_LIBS)/%,$(foreach corner,slow typical fast,$(TIMER_LIB_FILES_$(corner))))
	mkdir -p $(BUILD)/checks
	mode=$(firstword $(subst -, ,$*)); corner=$(lastword $(subst -, ,$*)); \
	CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_LIBS='$(TIMER_LIB_FILES_$(lastword $(subst -, ,$*)))' \
	  CHECK_NETLIST=$(HANDOFF_CHECK_NETLIST) CHECK_SPEF=$(HANDOFF)/kalimba_lod.spef CHECK_SDC=$(HANDOFF)/kalimba_lod.$$mode.sdc \
	  CHECK_SIGNOFF=build/signoff/$(SIGNOFF_RUN)/timing/$$mode/$(SIGNOFF_CORNER_$(lastword $(subst -, ,$*))) \
	  CHECK_REPORT=$(BUILD)/checks/handoff_$*.tsv CHECK_PATHS=$(BUILD)/checks/handoff_$*.paths CHECK_TOLERANCE_PS=1 \
	  sta -no_init -no_splash -threads 4 -exit scripts/check_handoff_sdc.tcl > $(BUILD)/checks/handoff_$*.log 2>&1; \
	  status=$$?; grep -E '^(  |func|shift|FAIL|check-handoff-sdc)' $(BUILD)/checks/handoff_$*.log || tail -3 $(BUILD)/checks/handoff_$*.log; \
	  [ $$status = 0 ] && grep -q "^check-handoff-sdc: $$mode $$corner pass" $(BUILD)/checks/handoff_$*.log

# Port timing of the Liberty views against the port budgets and sign-off's slacks, written to doc/port_timing.rst
# from the functional mode's hand-off checks. Every port's cell sits at its pin, so every row must agree with
# sign-off within the tolerance.
.PHONY: port-timing-table
port-timing-table: $(foreach corner,slow typical fast,check-handoff-sdc-func-$(corner))
	$(PYTHON_EXE) scripts/port_timing_table.py $(foreach corner,slow typical fast,--lib-$(corner) \
	  $(HANDOFF)/kalimba_lod_$(corner).lib --check-$(corner) $(BUILD)/checks/handoff_func-$(corner).tsv) \
	  --sdc $(HANDOFF)/kalimba_lod.func.sdc --command "make port-timing-table" \
	  --out doc/port_timing.rst

# Equivalence of the layout's netlist with the RTL
equivalence: $(if $(filter eco,$(LAYOUT)),$(LAYOUT_GDS),$(RESULTS)/6_final.odb)
	$(call EQUIVALENCE_RUN,$(realpath $(BUILD))/equivalence,$(LAYOUT_RESULTS)/6_final.v,$(SYNTH_DIR))

# Checks on the layout
check-floorplan: $(RESULTS)/3_place.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/placed.def --lef $(LEFS) --config flow/config.mk \
	  --geometry $(BUILD)/floorplan.json $(if $(wildcard $(BUILD)/$(LAYOUT).def),--routed $(BUILD)/$(LAYOUT).def)

# Constraints and taps of the placed design, ahead of routing
signoff-early: $(RESULTS)/3_place.odb
	signoff run signoff/kalimba_lod.toml --early $(BUILD)/placed.def --out build/signoff-early

# Testbench runs in the simulator, and the sign-off's function checks with their own output folder
bench:
	tb/run_bench.sh

function:
	signoff run signoff/kalimba_lod.toml --only $(FUNCTION_CHECKS) --out build/ci/function

FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# CI gates of the placed and the routed design, less what signoff/pending lists
gate-place: $(RESULTS)/3_place.odb
	python3 scripts/check_stage.py --report $(BUILD)/reports/3_place.txt --log $(BUILD)/reports/3_place.log

gate-route: $(RESULTS)/5_route.odb
	python3 scripts/check_stage.py --report $(BUILD)/reports/5_route.txt --log $(BUILD)/reports/5_route.log \
	  --route-log $(LOGS)/5_2_route.log

# Continuous integration: function checks, the flow through detailed routing with its gates, the early
# sign-off of the placed design, equivalence of the last netlist, the floorplan and scan check, the freeze
# check and the register port's skew check
ci:
	$(MAKE) function
	$(MAKE) final
	$(MAKE) gate-route
	signoff run signoff/kalimba_lod.toml --early $(BUILD)/placed.def --out build/ci/early
	$(MAKE) equivalence LAYOUT=final || grep -q '^equivalence ' signoff/pending
	$(MAKE) check-floorplan LAYOUT=final
	$(MAKE) check-freeze
	$(MAKE) regs-skew

# Project checks on the final layout: scan shift, control outputs after reset, SLVT share, clock trees, and the
# freeze on the synthesized netlist
CHECKS := $(BUILD)/checks
CHECK_NETLIST ?= $(LAYOUT_RESULTS)/6_final.v
CHECK_DEF ?= $(BUILD)/$(LAYOUT).def
CHECK_SPEF_slow ?= $(LAYOUT_RESULTS)/6_final.spef
CHECK_SPEF_fast ?= $(LAYOUT_RESULTS)/6_final.spef
CHECK_SDC_func ?= constraints/kalimba_lod.func.sdc
CHECK_SDC_shift ?= constraints/kalimba_lod.shift.sdc
CHECK_CLOCK_SLEW_PS ?= 60
CHECK_LIBS_slow = $(foreach vt,L R SL,$(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz) \
	$(ASAP7_LIB)/fakeram_256x128.lib $(ASAP7_LIB)/fakeram_256x64.lib
CHECK_LIBS_fast = $(subst _SS_,_FF_,$(CHECK_LIBS_slow))
CHECK_MODELS := --kit-models $(PLATFORM_DIR)/verilog/stdcell --models tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv
CLOCK_CHECKS := $(foreach mode,func shift,$(foreach corner,slow fast,check-clock-tree-$(mode)-$(corner)))

.PHONY: checks check-scan-shift check-reset-x check-vt-share check-clock-tree $(CLOCK_CHECKS) check-freeze
checks: check-scan-shift check-reset-x check-vt-share check-clock-tree check-freeze check-handoff-sdc

check-scan-shift:
	python3 scripts/check_scan_shift.py --netlist $(CHECK_NETLIST) --lef $(LEFS) $(CHECK_MODELS) \
	  --bench tb/scan_shift_tb.sv --work $(CHECKS)/scan_shift --simulate '$(SCAN_SHIFT_SIM)'

check-reset-x:
	python3 scripts/check_reset_x.py --rtl $(RTL_FILES) $(CHECK_MODELS) \
	  --bench tb/reset_x_tb.sv --work $(CHECKS)/reset_x_rtl --simulate '$(RESET_X_RTL_SIM)'
	python3 scripts/check_reset_x.py --netlist $(CHECK_NETLIST) $(CHECK_MODELS) \
	  --bench tb/reset_x_tb.sv --work $(CHECKS)/reset_x_netlist --simulate '$(RESET_X_NETLIST_SIM)'

check-vt-share:
	python3 scripts/check_vt_share.py --netlist $(CHECK_NETLIST) $(if $(wildcard $(CHECK_DEF)),--def $(CHECK_DEF))

# One timing session for each mode and corner, named check-clock-tree-MODE-CORNER
check-clock-tree: $(CLOCK_CHECKS)
$(CLOCK_CHECKS): check-clock-tree-%:
	mkdir -p $(CHECKS)
	CHECK_MODE=$(firstword $(subst -, ,$*)) CHECK_CORNER=$(lastword $(subst -, ,$*)) \
	  CHECK_SDC=$(CHECK_SDC_$(firstword $(subst -, ,$*))) CHECK_SPEF=$(CHECK_SPEF_$(lastword $(subst -, ,$*))) \
	  CHECK_LIBS='$(CHECK_LIBS_$(lastword $(subst -, ,$*)))' CHECK_NETLIST=$(CHECK_NETLIST) \
	  CHECK_KIT_SLEW_PS=$(CHECK_CLOCK_SLEW_PS) CHECK_REPORT=$(CHECKS)/clock_$*.txt \
	  sta -no_init -exit scripts/check_clock_tree.tcl > $(CHECKS)/clock_$*.log 2>&1; status=$$?; \
	  grep -E '^(func|shift|FAIL|check-clock-tree)' $(CHECKS)/clock_$*.log; exit $$status

# Freeze under random intersection stalls, register by register on the synthesized netlist, and the index bounds
# on the RTL. FREEZE_PATCH names a bad input: the RTL copy in the run folder gets that patch (and is synthesized
# again for the netlist run), and the check must then fail.
FREEZE_NETLIST ?= $(SYNTH_DIR)/kalimba_lod.v
FREEZE_PATCH ?=
check-freeze:
	status=0; \
	python3 scripts/check_freeze.py --rtl $(RTL_FILES) $(CHECK_MODELS) --bench tb/freeze_tb.sv --cases tests/cases \
	  --work $(CHECKS)/freeze_rtl --simulate '$(FREEZE_RTL_SIM)' $(if $(FREEZE_PATCH),--patch $(FREEZE_PATCH)) || status=1; \
	python3 scripts/check_freeze.py --netlist $(FREEZE_NETLIST) --lef $(LEFS) $(CHECK_MODELS) --bench tb/freeze_tb.sv \
	  --cases tests/cases --work $(CHECKS)/freeze_netlist --simulate '$(FREEZE_NETLIST_SIM)' \
	  $(if $(FREEZE_PATCH),--patch $(FREEZE_PATCH) --patch-rtl $(RTL_FILES) --synthesize '$(FREEZE_SYNTH)') || status=1; \
	exit $$status

# Register port netlist with skewed flop inputs under rst_n near each edge of a write
REGS_SKEW_RTL ?= rtl/kl_pkg.sv rtl/kl_sync.sv rtl/kl_reset_sync.sv rtl/kl_regs.sv
.PHONY: regs-skew
regs-skew:
	python3 tests/units/regs_skew.py --rtl $(REGS_SKEW_RTL) --kit-models $(PLATFORM_DIR)/verilog/stdcell \
	  --bench tests/units/kl_regs_skew_tb.sv --work build/units/regs_skew --synthesize '$(REGS_SKEW_SYNTH)' \
	  --simulate '$(REGS_SKEW_SIM)'

# Setup slack of the freeze's reach on the final layout at SS: isect_ready to the freeze copies, and the copies to
# the clock gates' enables
.PHONY: freeze-paths
freeze-paths:
	mkdir -p $(CHECKS)
	CHECK_LIBS='$(CHECK_LIBS_slow)' CHECK_NETLIST=$(CHECK_NETLIST) CHECK_SPEF=$(CHECK_SPEF_slow) CHECK_SDC=$(CHECK_SDC_func) \
	  CHECK_REPORT=$(CHECKS)/freeze_paths.txt sta -no_init -no_splash -exit scripts/report_freeze_paths.tcl \
	  > $(CHECKS)/freeze_paths.log 2>&1; status=$$?; grep -E '^(isect|freeze|report-freeze)' $(CHECKS)/freeze_paths.log; \
	  [ $$status = 0 ] && grep -q '^report-freeze-paths: done' $(CHECKS)/freeze_paths.log

# Whole sign-off on the final layout, then the project's own checks. SIGNOFF_ARGS adds options of the sign-off
# command, such as --release or --record.
SIGNOFF_ARGS ?=
signoff: $(LAYOUT_GDS) views picture check-floorplan equivalence
	signoff run signoff/kalimba_lod.toml -D build=$(BUILD) -D layout=$(LAYOUT) $(SIGNOFF_ARGS); status=$$?; \
	  $(MAKE) --no-print-directory -k -j 2 checks || status=1; exit $$status

clean:
	rm -rf $(BUILD)
