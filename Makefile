# fpn_corrector: kit copies, synthesis, layout, checks and sign-off

TOP := fpn_corrector
BUILD := build
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export FLOW_HOME PLATFORM_DIR

KIT_DIR := $(BUILD)/kit
SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
EQUIV_DIR := $(BUILD)/equivalence
STAMPS := $(BUILD)/stamps

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Speed grades
# One layout signs off at 1.0 GHz (signoff/fpn_corrector.toml) and at 1.1 GHz
# (signoff/fpn_corrector_1100.toml), each with its own SDC per mode. A grade is named by its core
# clock in MHz, and GRADE picks the run that the own checks, worst paths and power breakdown read.
GRADES := 1000 1100
GRADE ?= 1000
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE is one of $(GRADES), not $(GRADE))
endif
grade_suffix = $(if $(filter-out 1000,$(1)),_$(1))
signoff_name = $(TOP)$(call grade_suffix,$(1))
signoff_out = $(BUILD)/signoff/$(call signoff_name,$(1))
signoff_run = signoff run -j $(THREADS) -D build=$(BUILD) signoff/$(call signoff_name,$(1)).toml

FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
MODE_SDCS := $(FUNC_SDC) $(SHIFT_SDC) constraints/func_1100.sdc constraints/shift_1100.sdc
GRADE_FUNC_SDC := constraints/func$(call grade_suffix,$(GRADE)).sdc
GRADE_SHIFT_SDC := constraints/shift$(call grade_suffix,$(GRADE)).sdc
SIGNOFF_NAME := $(call signoff_name,$(GRADE))

# Synthesis and every layout stage are built to the 1.1 GHz grade's functional SDC, whose core
# clock and crossing bounds are the tighter ones. Every other bound is the same in both grades.
FLOW_SDC := constraints/func_1100.sdc

KIT_SOURCES := $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_nldm_2*.lib*) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
SLOW_LIBS = $(sort $(wildcard $(KIT_DIR)/asap7sc7p5t_*_SS_*)) $(KIT_DIR)/fakeram_256x64.lib $(KIT_DIR)/fakeram_256x128.lib
SIM_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv \
	$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

include tools/tools.mk
include tools/checks.mk

SIGNOFF_OUT := $(call signoff_out,$(GRADE))
SLEW_SPEF := SS.spef

# The layout scripts take their paths from the environment.
export LAYOUT_DIR KIT_DIR
export NETLIST := $(SYNTH_DIR)/$(TOP).v
export SDC_FILE := $(FLOW_SDC)

.PHONY: all release worst-paths kit synth equivalence equivalence-place floorplan pdn scan-swap place cts route eco finish gds \
	check-floorplan xcheck signoff-early signoff signoff-grade bench bench-1100 ci clean FORCE unit-area \
	check-derates check-utilization check-slvt check-clock-layers check-spares check-clock-slew scan-sim check-selftest own-checks
.DELETE_ON_ERROR:

all: place

# Content stamps
# A stage runs again when the content of its inputs changes, not their dates. Its stamp holds
# the hash of the inputs and is rewritten only when that hash changes, so make's date test
# against the stamp sees content alone.
define stamp
$(STAMPS)/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Kit
$(eval $(call stamp,kit,flow/kit/tighten_liberty.py $(KIT_SOURCES)))
$(KIT_DIR)/done: $(STAMPS)/kit.sha256
	$(PYTHON) flow/kit/tighten_liberty.py --kit $(PLATFORM_DIR)/lib/NLDM --out $(KIT_DIR)
	cp $< $@
kit: $(KIT_DIR)/done

# Synthesis
$(eval $(call stamp,synth,tools/synth.tcl tools/tools.mk design.json $(RTL_FILES) $(FLOW_SDC) $(KIT_DIR)/done))
$(SYNTH_DIR)/$(TOP).v: $(STAMPS)/synth.sha256
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(SYNTHESIS_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log
	head -12 $(SYNTH_DIR)/cells_by_unit.txt
synth: $(SYNTH_DIR)/$(TOP).v

# Unit area
# One unit of the RTL at a commit, synthesized alone, to measure what a change saves. The
# unit's files come from that commit, so two commits compare without a checkout.
UNIT ?= fpn_lane_slice
UNIT_REV ?= HEAD
UNIT_DIR = $(BUILD)/unit_area/$(UNIT)_$(UNIT_REV)
unit-area: $(KIT_DIR)/done
	rm -rf $(UNIT_DIR) && mkdir -p $(UNIT_DIR)/source
	git archive $(UNIT_REV) rtl design.json | tar -x -C $(UNIT_DIR)/source
	$(call UNIT_SYNTHESIS_OF,$(UNIT),$$(cd $(UNIT_DIR)/source && $(PYTHON) -c 'import json, os; \
		print(" ".join(os.path.abspath(f) for f in json.load(open("design.json"))["files"]))'),$(UNIT_DIR)) \
		> $(UNIT_DIR)/synth.log 2>&1 || (tail -20 $(UNIT_DIR)/synth.log; exit 1)
	grep -E "^(cells|registers|area) " $(UNIT_DIR)/results.txt
	awk '/^=== /{unit=$$2} / cells$$/{print unit, $$1, $$2}' $(UNIT_DIR)/cells_by_module.txt

# Equivalence of a netlist with the RTL, scan outputs left out of both
define equivalence
$(EQUIV_DIR)/$(1)/report.json: $(2) $(SYNTH_DIR)/$(TOP).v
	rm -rf $(EQUIV_DIR)/$(1) && mkdir -p $(EQUIV_DIR)/$(1)/ref $(EQUIV_DIR)/$(1)/net
	$(PYTHON) flow/strip_port.py $(2) scan_out $(EQUIV_DIR)/$(1)/net/$(TOP).v
	cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/$(1)/hints
	$$(call EQUIV_REFERENCE,$(EQUIV_DIR)/$(1)) > $(EQUIV_DIR)/$(1)/ref.log 2>&1 || (tail -20 $(EQUIV_DIR)/$(1)/ref.log; exit 1)
	$$(call EQUIV_JOB,$(EQUIV_DIR)/$(1))
	$$(call EQUIV_RUN,$(EQUIV_DIR)/$(1)) > $(EQUIV_DIR)/$(1)/run.log 2>&1 || (tail -30 $(EQUIV_DIR)/$(1)/run.log; exit 1)
	tail -5 $(EQUIV_DIR)/$(1)/run.log
endef
$(eval $(call equivalence,synth,$(SYNTH_DIR)/$(TOP).v))
$(eval $(call equivalence,place,$(LAYOUT_DIR)/4_place.v))
equivalence: $(EQUIV_DIR)/synth/report.json
equivalence-place: $(EQUIV_DIR)/place/report.json

# Layout stages
# Each stage reads the database of the one before it from the layout folder and writes its own.
define layout_stage
$(eval $(call stamp,$(1),$(2) flow/settings.tcl $(LAYOUT_HOOKS) $(KIT_DIR)/done))
$(LAYOUT_DIR)/$(3): $(STAMPS)/$(1).sha256
	mkdir -p $(LAYOUT_DIR)
	$$(call LAYOUT_RUN,flow/$(1).tcl) > /dev/null || (tail -30 $(LAYOUT_DIR)/$(1).log; exit 1)
endef
$(eval $(call layout_stage,floorplan,flow/floorplan.tcl $(NETLIST),1_floorplan.odb))
$(eval $(call layout_stage,pdn,flow/pdn.tcl $(LAYOUT_DIR)/1_floorplan.odb,2_pdn.odb))
$(eval $(call layout_stage,scan_swap,flow/scan_swap.tcl $(LAYOUT_DIR)/2_pdn.odb,3_scan_swap.odb))
$(eval $(call layout_stage,place,flow/place.tcl flow/scan_stitch.tcl $(FLOW_SDC) $(LAYOUT_DIR)/3_scan_swap.odb,4_place.odb))
$(eval $(call layout_stage,cts,flow/cts.tcl flow/scan_order.tcl $(FLOW_SDC) $(LAYOUT_DIR)/4_place.odb,5_cts.odb))
$(eval $(call layout_stage,route,flow/route.tcl $(FLOW_SDC) $(LAYOUT_DIR)/5_cts.odb,6_route.odb))
$(eval $(call layout_stage,eco,flow/eco.tcl $(FLOW_SDC) $(LAYOUT_DIR)/6_route.odb,7_eco.odb))
$(eval $(call layout_stage,finish,flow/finish.tcl $(LAYOUT_DIR)/7_eco.odb,final.odb))
$(LAYOUT_DIR)/4_place.def $(LAYOUT_DIR)/4_place.v $(LAYOUT_DIR)/3_scan_swap.def: $(LAYOUT_DIR)/4_place.odb
$(LAYOUT_DIR)/5_cts.def: $(LAYOUT_DIR)/5_cts.odb
$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v: $(LAYOUT_DIR)/final.odb

$(eval $(call stamp,gds,flow/gds.py $(LAYOUT_DIR)/final.def))
$(LAYOUT_DIR)/final.gds: $(STAMPS)/gds.sha256
	$(PYTHON) flow/gds.py $(LAYOUT_DIR)/final.def $@

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn: $(LAYOUT_DIR)/2_pdn.odb
scan-swap: $(LAYOUT_DIR)/3_scan_swap.odb
place: $(LAYOUT_DIR)/4_place.odb
cts: $(LAYOUT_DIR)/5_cts.odb
route: $(LAYOUT_DIR)/6_route.odb
eco: $(LAYOUT_DIR)/7_eco.odb
finish: $(LAYOUT_DIR)/final.odb
gds: $(LAYOUT_DIR)/final.gds

# Final views
# Checks, pictures and hand-off read the final layout in FINAL_DIR.
FINAL_DIR := $(LAYOUT_DIR)
XCHECK_FILES := $(RTL_FILES) $(SIM_MODELS) tb/fpn_xcheck_tb.sv

# Hand-off views for chip integration
# The GDS, LEF, netlist, SPEF, register map, spare list, clock-layer report and the SDCs of both
# grades are grade-free and kept once. Each grade gets its own timing models
# (lib/fpn_corrector_GRADE_CORNER.lib, each naming its grade and SDC inside), aged timing report
# and port timing report (reports/GRADE/), all made from that grade's SDCs. Where that grade's
# whole sign-off run judged this same final.def, its timing reports are the run's own and the
# parasitics are the run's extraction. Otherwise each views session extracts the layout, and the
# aged timing report comes from the project's own report_checks in a session per mode and corner. Port timing,
# the unaged setup and the models always come from the project's own sessions, one per corner.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_PORT_CORNERS := SS FF
HANDOFF_RUN = LAYOUT_DIR=$(FINAL_DIR) HANDOFF_DIR=$(HANDOFF_DIR) $(CHECK_TCL) -threads $(THREADS) flow/handoff_views.tcl
UNAGED_CELL_DERATE := 1.05
grade_sdcs = constraints/func$(call grade_suffix,$(1)).sdc constraints/shift$(call grade_suffix,$(1)).sdc
HANDOFF_GRADES = $(foreach grade,$(GRADES),--grade $(grade) $(call signoff_out,$(grade)))

.PHONY: handoff handoff-grade
handoff: $(KIT_DIR)/done $(FINAL_DIR)/final.odb $(FINAL_DIR)/final.def $(FINAL_DIR)/final.v $(FINAL_DIR)/final.gds
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/spef $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/reports $(HANDOFF_DIR)/work
	$(PYTHON) scripts/clock_layers.py $(FINAL_DIR)/final.def > $(HANDOFF_DIR)/reports/clock_layers.rpt \
		|| { cat $(HANDOFF_DIR)/reports/clock_layers.rpt; echo "handoff: the clock wire on M6 and M7 is under its target"; exit 1; }
	cp $(FINAL_DIR)/final.gds $(HANDOFF_DIR)/$(TOP).gds
	cp $(FINAL_DIR)/final.v $(HANDOFF_DIR)/$(TOP).v
	cp $(MODE_SDCS) $(HANDOFF_DIR)/sdc/
	cp -r $(HANDOFF_REGMAP) $(HANDOFF_DIR)/regmap
	$(PYTHON) scripts/spare_list.py $(FINAL_DIR)/final.def $(SPARE_LIST_ARGS) --out $(HANDOFF_DIR)/spare_gates.csv
	$(PYTHON) flow/handoff.py signoff --def $(FINAL_DIR)/final.def $(HANDOFF_GRADES) --top $(TOP) --out $(HANDOFF_DIR)
	for grade in $(GRADES); do \
		$(MAKE) --no-print-directory handoff-grade GRADE=$$grade BUILD=$(BUILD) FINAL_DIR=$(FINAL_DIR) \
			HANDOFF_DIR=$(HANDOFF_DIR) THREADS=$(THREADS) || exit 1; \
	done
	$(PYTHON) flow/handoff.py lef $(HANDOFF_DIR)/work/abstract.lef --def $(FINAL_DIR)/final.def --out $(HANDOFF_DIR)/$(TOP).lef
	cat $(HANDOFF_DIR)/reports/clock_layers.rpt

# Manifest and completeness
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF_DIR) --def $(FINAL_DIR)/final.def \
		$(foreach grade,$(GRADES),--grade $(grade) $(call signoff_out,$(grade)) $(call grade_sdcs,$(grade))) \
		--out $(HANDOFF_DIR)/MANIFEST.txt
	$(PYTHON) flow/handoff.py check $(HANDOFF_DIR) --top $(TOP) --grades $(GRADES)

# The views of one grade (GRADE), into a set that handoff has started. The abstract does not
# depend on the grade and is written once, in the first grade's SS session.
GRADE_WORK = $(HANDOFF_DIR)/work/$(GRADE)
GRADE_REPORTS = $(HANDOFF_DIR)/reports/$(GRADE)

handoff-grade:
	@test -d $(HANDOFF_DIR)/work || { echo "handoff-grade: no set started in $(HANDOFF_DIR), run make handoff"; exit 1; }
	mkdir -p $(GRADE_WORK) $(GRADE_REPORTS)
	grep -v '^set_driving_cell' $(GRADE_FUNC_SDC) > $(GRADE_WORK)/views.sdc
	for corner in $(HANDOFF_CORNERS); do \
		log=$(GRADE_WORK)/views_$$corner.log; \
		lef=$$([ $$corner = SS ] && [ $(GRADE) = $(firstword $(GRADES)) ] && echo $(HANDOFF_DIR)/work/abstract.lef); \
		HANDOFF_CORNER=$$corner HANDOFF_GRADE=$(GRADE) HANDOFF_LEF=$$lef SDC_FILE=$(GRADE_WORK)/views.sdc \
			HANDOFF_SDC_NAME=$(GRADE_FUNC_SDC) $(HANDOFF_RUN) > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done
	[ -f $(GRADE_WORK)/source.txt ] || for sdc in $(GRADE_FUNC_SDC) $(GRADE_SHIFT_SDC); do \
		mode=$$(basename $$sdc .sdc | sed 's/_$(GRADE)$$//'); \
		for corner in $(HANDOFF_CORNERS); do \
			log=$(GRADE_WORK)/timing_$${mode}_$$corner.log; \
			HANDOFF_CORNER=$$corner HANDOFF_TIMING=$(GRADE_WORK)/timing/$$mode/$$corner SDC_FILE=$$sdc \
				$(HANDOFF_RUN) > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		done; \
	done

# Setup at SS with and without the ageing share of the late cell derate
	for sdc in $(GRADE_FUNC_SDC) $(GRADE_SHIFT_SDC); do \
		mode=$$(basename $$sdc .sdc | sed 's/_$(GRADE)$$//'); \
		unaged=$(GRADE_WORK)/unaged_$$mode.sdc; \
		$(PYTHON) flow/handoff.py unaged-sdc $$sdc --late $(UNAGED_CELL_DERATE) --out $$unaged || exit 1; \
		for run in aged:$$sdc unaged:$$unaged; do \
			kind=$${run%%:*}; log=$(GRADE_WORK)/$${kind}_$${mode}_SS.log; \
			HANDOFF_CORNER=SS HANDOFF_TIMING=$(GRADE_WORK)/derate/$$kind/$$mode/SS SDC_FILE=$${run#*:} \
				$(HANDOFF_RUN) > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		done; \
	done
	$(PYTHON) flow/handoff.py timing $(GRADE_WORK)/timing --top $(TOP) --grade $(GRADE) --sdc $(GRADE_FUNC_SDC) $(GRADE_SHIFT_SDC) \
		$$([ -f $(GRADE_WORK)/source.txt ] && echo --source $(GRADE_WORK)/source.txt) \
		--derate $(GRADE_WORK)/derate --unaged-late $(UNAGED_CELL_DERATE) \
		> $(GRADE_REPORTS)/timing_aged.rpt || { cat $(GRADE_REPORTS)/timing_aged.rpt; exit 1; }

# Port timing with the full SDC of each mode, driving cell included, as sign-off reads it
	for sdc in $(GRADE_FUNC_SDC) $(GRADE_SHIFT_SDC); do \
		mode=$$(basename $$sdc .sdc | sed 's/_$(GRADE)$$//'); \
		for corner in $(HANDOFF_PORT_CORNERS); do \
			log=$(GRADE_WORK)/ports_$${mode}_$$corner.log; \
			HANDOFF_CORNER=$$corner HANDOFF_PORTS=$(GRADE_WORK)/ports/$$mode/$$corner SDC_FILE=$$sdc \
				$(HANDOFF_RUN) > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		done; \
	done
	$(PYTHON) flow/handoff.py ports $(GRADE_WORK)/ports --top $(TOP) --grade $(GRADE) --sdc $(GRADE_FUNC_SDC) $(GRADE_SHIFT_SDC) \
		$$([ -f $(HANDOFF_DIR)/work/spef_source.txt ] && echo --spef-source $(HANDOFF_DIR)/work/spef_source.txt) \
		> $(GRADE_REPORTS)/port_timing.rpt || { cat $(GRADE_REPORTS)/port_timing.rpt; exit 1; }
	cat $(GRADE_REPORTS)/timing_aged.rpt $(GRADE_REPORTS)/port_timing.rpt

# Views that changed between two hand-off sets, such as a release's set and the one just built
NEW_HANDOFF ?= $(HANDOFF_DIR)

.PHONY: compare-handoff
compare-handoff:
	@test -n "$(OLD_HANDOFF)" || { echo "compare-handoff: set OLD_HANDOFF to the earlier hand-off set"; exit 1; }
	$(PYTHON) scripts/compare_handoff.py $(OLD_HANDOFF) $(NEW_HANDOFF)

# Layout pictures
# They read whatever final.def the layout folder holds and never rebuild the layout, so a run
# in another folder can be drawn with FINAL_DIR set to its layout folder.
PICTURE_DIR := $(BUILD)/picture

.PHONY: picture
picture:
	@test -f $(FINAL_DIR)/final.def || { echo "picture: no $(FINAL_DIR)/final.def"; exit 1; }
	mkdir -p $(PICTURE_DIR)
	$(PYTHON) scripts/layout_picture.py --platform $(PLATFORM_DIR) \
		$(FINAL_DIR)/final.def $(PICTURE_DIR)/$(TOP)_layout.png
	$(PYTHON) scripts/layout_picture.py --platform $(PLATFORM_DIR) --wires --size 800 \
		$(FINAL_DIR)/final.def $(PICTURE_DIR)/$(TOP)_routed.png

# Checks of the project's own
# The clock tree stage can order the scan chains anew by clock leaf (scan_order_by_leaf), so the
# chains are checked in 5_cts.def and the rest of the floorplan in 4_place.def.
check-floorplan: $(LAYOUT_DIR)/4_place.def $(LAYOUT_DIR)/5_cts.def
	$(PYTHON) scripts/check_floorplan.py $(LAYOUT_DIR)/4_place.def --start $(LAYOUT_DIR)/3_scan_swap.def \
		--chains $(LAYOUT_DIR)/5_cts.def

xcheck:
	$(XCHECK_RUN)

check-derates:
	$(PYTHON) scripts/sdc_derates.py $(MODE_SDCS)

check-utilization: $(LAYOUT_DIR)/3_scan_swap.def $(FINAL_DIR)/final.def
	$(PYTHON) scripts/utilization.py $(LAYOUT_DIR)/3_scan_swap.def
	$(PYTHON) scripts/utilization.py $(FINAL_DIR)/final.def

check-slvt: $(FINAL_DIR)/final.v
	$(PYTHON) scripts/slvt_share.py $(FINAL_DIR)/final.v

check-clock-layers: $(FINAL_DIR)/final.def
	$(PYTHON) scripts/clock_layers.py $(FINAL_DIR)/final.def

# Spare gates placed in their clusters, inputs tied, outputs open, off the scan nets
# An ECO's layout names the spares that it uses.
SPARES_USED :=
SPARE_LIST_ARGS = $(if $(SPARES_USED),--used $(SPARES_USED))

check-spares: $(FINAL_DIR)/final.def
	mkdir -p $(BUILD)/spares
	$(PYTHON) scripts/spare_list.py $(FINAL_DIR)/final.def $(SPARE_LIST_ARGS) --out $(BUILD)/spares/spare_gates.csv

# Clock slew reads the parasitics that the grade's whole sign-off run extracted, and the grade's SDCs.
check-clock-slew: $(FINAL_DIR)/final.def
	LAYOUT_DIR=$(FINAL_DIR) FINAL_DEF=$(FINAL_DIR)/final.def SPEF_FILE=$(SIGNOFF_OUT)/parasitics/$(SLEW_SPEF) \
		SDC_FILE=$(GRADE_FUNC_SDC) SHIFT_SDC_FILE=$(GRADE_SHIFT_SDC) \
		$(CHECK_TCL) -threads $(THREADS) scripts/clock_slew.tcl

# Slew estimate of each layout stage against sign-off's extraction at SS. It reads the
# stage databases as they stand and never rebuilds the layout.
SLEW_GAP_DIR := $(BUILD)/slew_gap

.PHONY: slew-gap
slew-gap:
	$(PYTHON) scripts/slew_gap.py --layout $(LAYOUT_DIR) --parasitics $(SIGNOFF_OUT)/parasitics \
		--out $(SLEW_GAP_DIR) --tool "$(CHECK_TCL) -threads $(THREADS)"

# Clock tree summary of the final DEF as it stands, without rebuilding the layout, so a run
# in another folder can be read with FINAL_DIR set to its layout folder.
CLOCK_TREE_DIR := $(BUILD)/clock_tree

.PHONY: clock-tree-report
clock-tree-report:
	mkdir -p $(CLOCK_TREE_DIR)
	$(PYTHON) scripts/clock_tree_report.py $(FINAL_DIR)/final.def > $(CLOCK_TREE_DIR)/report.txt \
		|| { cat $(CLOCK_TREE_DIR)/report.txt; rm $(CLOCK_TREE_DIR)/report.txt; exit 1; }
	cat $(CLOCK_TREE_DIR)/report.txt

scan-sim: $(FINAL_DIR)/final.v
	SCAN_SHIFT_SIM="$(SCAN_SHIFT_SIM)" scripts/scan_shift_sim.sh $(FINAL_DIR)/final.v $(BUILD)/scan_shift

# Each own check must fail on a tampered input.
check-selftest: $(LAYOUT_DIR)/4_place.def $(LAYOUT_DIR)/5_cts.def
	$(PYTHON) tests/own_checks_test.py
	$(PYTHON) -m model.selftest
	$(PYTHON) tests/regmap_test.py
	$(PYTHON) tests/power_breakdown_test.py
	$(PYTHON) tests/area_report_test.py
	$(PYTHON) tests/slew_gap_test.py
	$(PYTHON) tests/compare_handoff_test.py
	$(PYTHON) tests/handoff_manifest_test.py
	$(PYTHON) tests/spare_list_test.py
	$(PYTHON) tests/worst_paths_test.py
	$(PYTHON) tests/check_floorplan_test.py --placed $(LAYOUT_DIR)/4_place.def --start $(LAYOUT_DIR)/3_scan_swap.def \
		--chains $(LAYOUT_DIR)/5_cts.def
	LAYOUT_DIR=$(LAYOUT_DIR) $(CHECK_TCL) -threads $(THREADS) tests/scan_order_test.tcl

own-checks: check-derates check-utilization check-slvt check-clock-layers check-spares check-clock-slew scan-sim xcheck

# Register map view and the config case, both made from the register table of the interface document
REGMAP_DIR := $(BUILD)/regmap
HANDOFF_REGMAP := $(REGMAP_DIR)
CASES_DIR := $(BUILD)/cases
.PHONY: regmap
regmap:
	$(PYTHON) scripts/regmap.py doc/interface.rst --out $(REGMAP_DIR)
	$(PYTHON) -m model.generate --out $(CASES_DIR)
	$(PYTHON) -m model.generate --grade 1100 --out $(CASES_DIR)_1100
gds signoff release handoff: regmap

# Sign-off
# The early runs of the grades are separate targets, so that make -j runs them side by side
EARLY_RUNS := $(addprefix signoff-early-,$(GRADES))
.PHONY: $(EARLY_RUNS)
signoff-early: $(EARLY_RUNS)

$(EARLY_RUNS): signoff-early-%: $(LAYOUT_DIR)/4_place.def
	$(call signoff_run,$*) --early $(LAYOUT_DIR)/4_place.def --out $(BUILD)/signoff/early$(call grade_suffix,$*)

# The whole run of one grade (SIGNOFF_FLAGS=--release for the release bars)
signoff-grade: $(SYNTH_DIR)/$(TOP).v $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds
	$(call signoff_run,$(GRADE)) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)

# Each grade's whole run and own checks in turn, all of them even when one fails
signoff: $(SYNTH_DIR)/$(TOP).v $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds
	status=0; \
	for grade in $(GRADES); do \
		$(MAKE) signoff-grade GRADE=$$grade BUILD=$(BUILD) THREADS=$(THREADS) || status=1; \
		$(MAKE) -k own-checks GRADE=$$grade BUILD=$(BUILD) THREADS=$(THREADS) || status=1; \
	done; \
	exit $$status

# Worst paths of the grade's whole run, for the hand-off record: setup at SS and hold at FF and
# SS, func and shift mode. BUILD= reads the run of another build folder.
worst-paths:
	$(PYTHON) scripts/worst_paths.py --run $(SIGNOFF_OUT)

# Both grades' runs side by side, as the record gives them: the paths that both grades share
# print once with each grade's slack
.PHONY: worst-paths-grades
worst-paths-grades:
	$(PYTHON) scripts/worst_paths.py $(foreach grade,$(GRADES),--run $(call signoff_out,$(grade)))

# Worst setup slack of each path class at a layout stage as it stands (STAGE=4_place or 5_cts),
# with the stage's own wire estimate
STAGE := 4_place
.PHONY: path-classes
path-classes:
	@test -f $(LAYOUT_DIR)/$(STAGE).odb || { echo "path-classes: no $(LAYOUT_DIR)/$(STAGE).odb"; exit 1; }
	STAGE=$(STAGE) $(CHECK_TCL) -threads $(THREADS) scripts/path_classes.tcl | sed -n '/^class/,$$p'

# Area by unit, inside a decoder and of the cells that the layout adds. The layout part is left
# out when there is no final.def, and sign-off's worst slew and hold are quoted when the grade's
# whole run exists.
AREA_REPORT := $(BUILD)/area/area_report.rst
AREA_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
.PHONY: area-report
area-report:
	@test -f $(SYNTH_DIR)/$(TOP).v || { echo "area-report: no $(SYNTH_DIR)/$(TOP).v"; exit 1; }
	mkdir -p $(dir $(AREA_REPORT))
	$(PYTHON) scripts/area_report.py $(SYNTH_DIR) $(KIT_DIR) \
		$(if $(wildcard $(LAYOUT_DIR)/final.def),--layout $(LAYOUT_DIR) --lef $(AREA_LEFS) --sdc $(FLOW_SDC)) \
		$(if $(wildcard $(SIGNOFF_OUT)/timing),--signoff $(SIGNOFF_OUT)) --out $(AREA_REPORT)

# Power by cell class, unit and clock gate, from the power of the whole run
POWER_DIR := $(BUILD)/power$(call grade_suffix,$(GRADE))
.PHONY: power-breakdown
power-breakdown:
	@test -d $(SIGNOFF_OUT) || { echo "power-breakdown: no sign-off run in $(SIGNOFF_OUT)"; exit 1; }
	mkdir -p $(POWER_DIR)
	$(PYTHON) scripts/power_breakdown.py $(SIGNOFF_OUT) --limits signoff/$(SIGNOFF_NAME).limits.toml \
		--out $(POWER_DIR)/breakdown.rst --gates $(POWER_DIR)/gates.tsv

# The release: the whole run of each grade at the release bars, then the own checks of each and
# the hand-off views. Both grades are run before it stops, and only SIGNOFF PASS of both lets it
# go on.
release: $(SYNTH_DIR)/$(TOP).v $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds
	status=0; \
	for grade in $(GRADES); do \
		$(MAKE) signoff-grade GRADE=$$grade SIGNOFF_FLAGS=--release BUILD=$(BUILD) THREADS=$(THREADS) || status=1; \
	done; \
	exit $$status
	status=0; \
	for grade in $(GRADES); do \
		$(MAKE) -k own-checks GRADE=$$grade BUILD=$(BUILD) THREADS=$(THREADS) || status=1; \
	done; \
	exit $$status
	$(MAKE) handoff BUILD=$(BUILD) THREADS=$(THREADS)

bench: regmap
	$(call signoff_run,1000) --only lock,design,bench,coverage,mutants,rebuilt --out $(BUILD)/signoff/bench

# The 1.1 GHz grade's bench runs its own cases at the grade's three clocks. Coverage and mutants
# of the 1.0 GHz bench are judged above, and the grade's in its whole run.
bench-1100: regmap
	$(call signoff_run,1100) --only lock,design,bench,rebuilt --out $(BUILD)/signoff/bench_1100

# Unit test of the map decoders on the map store, over a fixed list of seeds. decoder-unit-broken
# passes only when every broken copy of the RTL makes the test fail. DECODER_UNIT_SIM can name
# Verilator instead, with the options that tests/decoder_unit/README.rst gives for the cell models.
DECODER_UNIT_DIR := $(BUILD)/decoder_unit
DECODER_UNIT_SEEDS := 1 2 3 4 5 6
DECODER_UNIT_FILES := rtl/fpn_map_decoder.sv rtl/fpn_map_fifo.sv rtl/fpn_map_store.sv rtl/fpn_sram_256x64.sv \
	rtl/fpn_clock_gate.sv $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	tb/models/fakeram_256x64.sv tests/decoder_unit/decoder_unit_tb.sv
DECODER_UNIT_RUN = $(PYTHON) tests/decoder_unit/run.py --out $(DECODER_UNIT_DIR) --seeds $(DECODER_UNIT_SEEDS) \
	--simulator "$(DECODER_UNIT_SIM)" $(DECODER_UNIT_FILES)

.PHONY: decoder-unit decoder-unit-broken
decoder-unit:
	$(DECODER_UNIT_RUN)

decoder-unit-broken:
	$(DECODER_UNIT_RUN) --broken

# Continuous integration
ci: bench xcheck decoder-unit place equivalence-place signoff-early check-floorplan check-selftest bench-1100

clean:
	rm -rf $(KIT_DIR) $(SYNTH_DIR) $(LAYOUT_DIR) $(EQUIV_DIR) $(STAMPS)
