# ----------------------------------------------------------------------
# Makefile
# Implementation flow of rrq, RTL to GDS
# ----------------------------------------------------------------------

SHELL      := /bin/bash
.SHELLFLAGS := -o pipefail -c
FLOW_HOME  ?= /opt/orfs/flow
BUILD      ?= build/rrq
REPORTS     = $(BUILD)/reports
LOGS        = $(BUILD)/logs

empty :=
space := $(empty) $(empty)
comma := ,

SETTINGS  ?= flow/settings.mk

include $(SETTINGS)
include tools/tools.mk
include checks/checks.mk
include flow/kit_update.mk
include protocol/model.mk
include flow/eco.mk
include flow/eco2.mk
include flow/eco3.mk
include flow/views.mk

RTL_FILES  ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC_FUNC   ?= constraints/func.sdc
PYTHON_EXE ?= python3

export RESULTS         = $(BUILD)
export REPORTS
export SDC_FUNC
export SIGNOFF_SDC_DIR = /opt/signoff

.PHONY: all synth floorplan pdn scan place report picture equivalence equivalence-netlist early \
        check-layout check-cases ci-flow ci ci-function signoff signoff-full signoff-slack signoff-eco eco-checks \
        cts global-route route final gds routed-picture versions clean macro-paths FORCE

all: report

# ======================================================================
# Content stamps
# ======================================================================

# A stage's stamp holds one sum over its input files and settings, and is
# rewritten only when that sum changes, so a stage reruns when the content
# of its inputs changes and never for a newer date alone.
define stamp
	@mkdir -p $(@D) $(REPORTS) $(LOGS)
	@{ md5sum $(1) | cut -d' ' -f1 && echo '$(foreach var,$(2),$(var)=$($(var)))'; } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ======================================================================
# 1 Synthesis
# ======================================================================

SYNTH_INPUTS = $(RTL_FILES) $(SDC_FUNC) tools/synthesis.tcl $(SS_LIBS) $(MACRO_LIBS)

$(BUILD)/1_synth.stamp: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_VARS))

$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp
	@echo "stage 1_synth"
	@rm -rf $(BUILD)/1_synth_stages
	@start=$$SECONDS; \
	DESIGN_TOP=$(DESIGN_TOP) SYNTH_RESULTS=$(BUILD) SYNTH_REPORTS=$(REPORTS) \
	SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(SDC_FUNC) SYNTH_LIBS="$(SS_LIBS)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    $(SYNTHESIS) > $(LOGS)/1_synth.log 2>&1 || { tail -n 30 $(LOGS)/1_synth.log; exit 1; }; \
	grep -h -E "^(cells|registers|area)" $(REPORTS)/1_synth_results.rpt; \
	echo "stage 1_synth took $$((SECONDS - start)) s"

synth: $(BUILD)/1_synth.v

# ======================================================================
# 2..8 Layout stages
# ======================================================================

FLOW_COMMON = flow/read_kit.tcl checks/flow_checks.tcl $(TECH_LEF) $(CELL_LEFS) \
              $(MACRO_LEFS) $(SS_LIBS) $(MACRO_LIBS)

# stage: name, input database or netlist, extra inputs, settings
define layout_stage
$(BUILD)/$(1).stamp: $(2) FORCE
	$$(call stamp,flow/$(1).tcl $(2) $(3) $$(FLOW_COMMON),$(4))

$(BUILD)/$(1).odb: $(BUILD)/$(1).stamp
	@echo "stage $(1)"
	@start=$$$$SECONDS; \
	$$(LAYOUT) -log $$(LOGS)/$(1).log flow/$(1).tcl > /dev/null 2>&1 \
	    || { grep -h "^flow:" $$(LOGS)/$(1).log; tail -n 20 $$(LOGS)/$(1).log; exit 1; }; \
	grep -h "^flow:" $$(LOGS)/$(1).log; \
	echo "stage $(1) took $$$$((SECONDS - start)) s"
endef

$(eval $(call layout_stage,2_floorplan,$(BUILD)/1_synth.v,$(SDC_FUNC),$(FLOORPLAN_VARS)))
$(eval $(call layout_stage,3_pdn,$(BUILD)/2_floorplan.odb,,$(PDN_VARS)))
$(eval $(call layout_stage,4_scan_swap,$(BUILD)/3_pdn.odb,,))
$(eval $(call layout_stage,5_global_place,$(BUILD)/4_scan_swap.odb,$(SDC_FUNC),$(PLACE_VARS) DONT_USE))
$(eval $(call layout_stage,6_scan_stitch,$(BUILD)/5_global_place.odb,,$(SCAN_VARS)))
$(eval $(call layout_stage,7_detail_place,$(BUILD)/6_scan_stitch.odb,$(SDC_FUNC),DONT_USE FP_TAP_CELL))

floorplan: $(BUILD)/2_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
scan:      $(BUILD)/6_scan_stitch.odb
place:     $(BUILD)/7_detail_place.odb
report:    $(REPORTS)/8_timing.rpt

$(BUILD)/8_report.stamp: $(BUILD)/7_detail_place.odb FORCE
	$(call stamp,flow/8_report.tcl $(BUILD)/7_detail_place.odb $(SDC_FUNC) $(FLOW_COMMON),)

$(REPORTS)/8_timing.rpt: $(BUILD)/8_report.stamp
	@echo "stage 8_report"
	@start=$$SECONDS; \
	$(LAYOUT) -log $(LOGS)/8_report.log flow/8_report.tcl > /dev/null 2>&1 \
	    || { tail -n 30 $(LOGS)/8_report.log; exit 1; }; \
	grep -h "^flow:" $(LOGS)/8_report.log; \
	echo "stage 8_report took $$((SECONDS - start)) s"

# ======================================================================
# 9..12 Clock tree to final views
# ======================================================================

# From the clock tree on, each stage reads both corners and the SLVT cells.
CORNER_COMMON = flow/read_corners.tcl $(SDC_FUNC) constraints/ports.tcl constraints/crossings.tcl \
                $(LAYOUT_EXTRA_LEFS) $(SLOW_LIBS) $(FAST_LIBS)

$(eval $(call layout_stage,9_cts,$(BUILD)/7_detail_place.odb,$(CORNER_COMMON),$(CORNER_VARS) $(CTS_VARS) DONT_USE))
$(eval $(call layout_stage,10_global_route,$(BUILD)/9_cts.odb,$(CORNER_COMMON),$(CORNER_VARS) $(GRT_VARS) DONT_USE))
$(eval $(call layout_stage,11_detail_route,$(BUILD)/10_global_route.odb,$(CORNER_COMMON),$(CORNER_VARS) $(DRT_VARS)))
$(eval $(call layout_stage,12_final,$(BUILD)/11_detail_route.odb,$(CORNER_COMMON),$(CORNER_VARS) $(FILL_VARS) FP_TAP_CELL))

$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/12_final.odb ;

cts:          $(BUILD)/9_cts.odb
global-route: $(BUILD)/10_global_route.odb
route:        $(BUILD)/11_detail_route.odb
final:        $(BUILD)/12_final.odb

# ======================================================================
# 13 GDS
# ======================================================================

$(BUILD)/13_gds.stamp: $(BUILD)/12_final.odb FORCE
	$(call stamp,flow/13_gds.py $(BUILD)/final.def $(GDS_FILES) $(TECH_LEF) $(CELL_LEFS) \
	    $(LAYOUT_EXTRA_LEFS) $(MACRO_LEFS),$(GDS_VARS))

$(BUILD)/final.gds: $(BUILD)/13_gds.stamp
	@echo "stage 13_gds"
	@start=$$SECONDS; \
	$(PYTHON_EXE) flow/13_gds.py > $(LOGS)/13_gds.log 2>&1 \
	    || { grep -h "^flow:" $(LOGS)/13_gds.log; tail -n 20 $(LOGS)/13_gds.log; exit 1; }; \
	grep -h "^flow:" $(LOGS)/13_gds.log; \
	echo "stage 13_gds took $$((SECONDS - start)) s"

gds: $(BUILD)/final.gds

routed-picture: $(BUILD)/routed.png

$(BUILD)/routed.png: $(BUILD)/12_final.odb flow/routed_picture.tcl
	@QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/routed_picture.tcl \
	    > $(LOGS)/routed_picture.log 2>&1 || { tail -n 20 $(LOGS)/routed_picture.log; exit 1; }

# ======================================================================
# Sign-off
# ======================================================================

SIGNOFF_OUT ?= build/signoff

# Between layouts: timing, design rules and clocks alone
signoff-slack: $(BUILD)/final.gds
	signoff run signoff/rrq.toml --only slack,electrical,clocks --out $(SIGNOFF_OUT)/slack

# Every check; about 20 minutes and up to 36 GB
signoff-full: $(BUILD)/final.gds
	signoff run signoff/rrq.toml --out $(SIGNOFF_OUT)/full -j 4 $(SIGNOFF_RECORD)

# Every check of the kit-update ECO, after its hand-off views
signoff-eco: eco handoff
	signoff run signoff/rrq_eco.toml --out $(SIGNOFF_OUT)/eco -j 4 $(SIGNOFF_RECORD)

# Own checks of the ECO: no banned cell, macros unchanged, and the scan,
# four-state, clock, Vt and utilization checks on its final views and
# parasitics
ECO_CHECKS = CHECK_NETLIST=$(ECO_BUILD)/final.v CHECK_DEF=$(ECO_BUILD)/final.def \
             CHECK_CLOCK_DESIGN=$(ECO_BUILD)/final.def CHECK_RECORD= \
             CHECK_SPEF=$(SIGNOFF_OUT)/eco/parasitics/SS.spef CHECK_WORK=$(ECO_BUILD)/checks

eco-checks: eco
	$(MAKE) --no-print-directory -k check-kit-update check-kit-update-cases check-eco-banned \
	    check-eco-macros check-eco-cases check-scan check-x-netlist check-clock check-vt check-util \
	    $(ECO_CHECKS)

# The release run: the release-1.0 levels built in the release commit's
# own tree and signed off there by its own release run (both levels, their
# own checks and hand-off views); release 1.1 built in its own tree on that
# build and signed off there; and release 1.2 built on main from release
# 1.1's final database, with its sign-off, hand-off views and own checks.
# Release 1.0 runs beside releases 1.2 and 1.1, one sign-off in each at a
# time, once the release-1.0 build has written their start. Each step runs
# even when an earlier one failed, so that every miss shows, and the run
# fails if any step did.
signoff:
	rm -rf $(R10) $(R11) $(ECO3_BUILD) $(SIGNOFF_OUT)/eco3
	@$(MAKE) --no-print-directory release-1.0 || { echo "release run: release-1.0 build failed"; exit 1; }
	@$(MAKE) --no-print-directory -j 2 release-run-1.0 release-run-1.1-1.2

.PHONY: release-run-1.0 release-run-1.1-1.2

release-run-1.0:
	@failed=0; \
	$(MAKE) --no-print-directory -C $(R10_SRC) signoff-full || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory -C $(R10_SRC) -k own-checks CHECK_NETLIST=build/rrq/final.v \
	    CHECK_DEF=build/rrq/final.def CHECK_CLOCK_DESIGN=build/rrq/final.def CHECK_RECORD= \
	    CHECK_SPEF=build/signoff/full/parasitics/SS.spef || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory -C $(R10_SRC) signoff-eco || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory -C $(R10_SRC) eco-checks || failed=$$((failed + 1)); \
	echo "release run 1.0: $$failed steps failed"; test $$failed -eq 0

release-run-1.1-1.2:
	@failed=0; \
	$(MAKE) --no-print-directory signoff-eco3 || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory eco3-checks || failed=$$((failed + 1)); \
	echo "release run 1.2: $$failed steps failed"; \
	$(MAKE) --no-print-directory signoff-1.1 || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory -C $(R11_SRC) eco2-checks || failed=$$((failed + 1)); \
	echo "release run 1.1 and 1.2: $$failed steps failed"; test $$failed -eq 0

# ======================================================================
# Picture, equivalence, early sign-off
# ======================================================================

picture: $(BUILD)/placed.png

$(BUILD)/placed.png: $(BUILD)/7_detail_place.odb flow/picture.tcl
	@QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl \
	    > $(LOGS)/picture.log 2>&1 || { tail -n 20 $(LOGS)/picture.log; exit 1; }

equivalence: $(BUILD)/7_detail_place.odb
	$(call run_equivalence,$(BUILD)/7_detail_place_func.v)

# A given netlist of a build, such as the functional ECO's synthesized one
equivalence-netlist:
	$(call run_equivalence,$(EQUIVALENCE_NETLIST))

early: $(BUILD)/7_detail_place.odb
	signoff run -j $(THREADS) signoff/rrq.toml --early $(BUILD)/placed.def

# ======================================================================
# Checks
# ======================================================================

CHECK_LAYOUT_INPUTS = --limits signoff/rrq.limits.toml --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

check-layout: $(BUILD)/7_detail_place.odb
	python3 checks/check_layout.py --def $(BUILD)/placed.def --floorplan $(REPORTS)/2_floorplan.json \
	    --settings $(SETTINGS) $(CHECK_LAYOUT_INPUTS)

check-cases: $(BUILD)/7_detail_place.odb
	BUILD=$(BUILD) LAYOUT="$(LAYOUT)" CHECK_LAYOUT_INPUTS="$(CHECK_LAYOUT_INPUTS)" bash checks/run_cases.sh

ci-flow: place check-layout check-cases equivalence

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)

# ======================================================================
# Landing check
# ======================================================================

# Each step runs even when an earlier one failed, and the summary counts
# them. The function checks, whose bench and mutants take most of the
# time, run beside the layout steps. The layout steps run at THREADS
# threads, so that they repeat exactly; the simulations are independent
# runs whose results do not depend on how many run at once, and take
# CI_JOBS at a time.
CI_STEPS = check-internal ci-eco3
CI_JOBS ?= 8

# The corners read the release-1.0 kit update's extraction rules
ci-function: $(ECO2_BANNED)
	signoff run -j $(CI_JOBS) signoff/rrq_eco3.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-function

ci:
	@mkdir -p build/ci
	@$(MAKE) --no-print-directory $(ECO2_BANNED) > build/ci/kit.log 2>&1 || { tail -n 20 build/ci/kit.log; exit 1; }
	@{ $(MAKE) --no-print-directory ci-function > build/ci/ci-function.log 2>&1; echo $$? > build/ci/ci-function.rc; } & \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "==== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "step $$step failed"; fi; \
	done; \
	wait; \
	echo "==== ci-function"; cat build/ci/ci-function.log; \
	if [ "$$(cat build/ci/ci-function.rc 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "step ci-function failed"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

FORCE:

# ======================================================================
# Paths through the macros
# ======================================================================

macro-paths: $(BUILD)/12_final.odb
	@MACRO_PATHS_DB=$(BUILD)/12_final.odb MACRO_PATHS_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	MACRO_PATHS_REPORT=$(REPORTS)/macro_paths.rpt \
	    $(LAYOUT) -log $(LOGS)/macro_paths.log flow/report_macro_paths.tcl > /dev/null 2>&1 \
	    || { tail -n 20 $(LOGS)/macro_paths.log; exit 1; }; \
	grep -h "^flow:" $(LOGS)/macro_paths.log
