# ----------------------------------------------------------------------
# Makefile
# Implementation flow of rrq_1g, RTL to GDS
# ----------------------------------------------------------------------

SHELL      := /bin/bash
.SHELLFLAGS := -o pipefail -c
FLOW_HOME  ?= /opt/orfs/flow
BUILD      ?= build/rrq_1g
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

SYNTH_INPUTS = $(RTL_FILES) $(SDC_FUNC) tools/synthesis.tcl $(SS_LIBS) $(MACRO_LIBS) $(KIT_BANNED)

$(BUILD)/1_synth.stamp: $(KIT_BANNED) FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_VARS))

$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp
	@echo "stage 1_synth"
	@rm -rf $(BUILD)/1_synth_stages
	@start=$$SECONDS; \
	DESIGN_TOP=$(DESIGN_TOP) SYNTH_RESULTS=$(BUILD) SYNTH_REPORTS=$(REPORTS) \
	SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(SDC_FUNC) SYNTH_LIBS="$(SS_LIBS)" \
	SYNTH_DONT_USE="$(DONT_USE) $$(cat $(KIT_BANNED))" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    $(SYNTHESIS) > $(LOGS)/1_synth.log 2>&1 || { tail -n 30 $(LOGS)/1_synth.log; exit 1; }; \
	grep -h -E "^(cells|registers|area)" $(REPORTS)/1_synth_results.rpt; \
	echo "stage 1_synth took $$((SECONDS - start)) s"

synth: $(BUILD)/1_synth.v

# ======================================================================
# 2..8 Layout stages
# ======================================================================

FLOW_COMMON = flow/read_kit.tcl flow/kit_release.tcl checks/flow_checks.tcl $(TECH_LEF) $(CELL_LEFS) \
              $(MACRO_LEFS) $(SS_LIBS) $(MACRO_LIBS) $(KIT_FILES)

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

# Release 1.2's final DEF, built in its own tree when it is missing
$(FP_RELEASE_DEF):
	@$(MAKE) --no-print-directory release-1.2

$(BUILD)/2_floorplan.stamp: $(FP_RELEASE_DEF)

$(eval $(call layout_stage,2_floorplan,$(BUILD)/1_synth.v,$(SDC_FUNC) $(FP_RELEASE_DEF),$(FLOORPLAN_VARS)))
$(eval $(call layout_stage,3_pdn,$(BUILD)/2_floorplan.odb,,$(PDN_VARS)))
$(eval $(call layout_stage,4_scan_swap,$(BUILD)/3_pdn.odb,,))
$(eval $(call layout_stage,5_global_place,$(BUILD)/4_scan_swap.odb,$(SDC_FUNC),$(PLACE_VARS) DONT_USE))
$(eval $(call layout_stage,6_scan_stitch,$(BUILD)/5_global_place.odb,,$(SCAN_VARS)))
$(eval $(call layout_stage,7_detail_place,$(BUILD)/6_scan_stitch.odb,$(SDC_FUNC) flow/spares.tcl $(REPORTS)/2_floorplan.json,DONT_USE FP_TAP_CELL $(SPARE_VARS)))

floorplan: $(BUILD)/2_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
scan:      $(BUILD)/6_scan_stitch.odb
place:     $(BUILD)/7_detail_place.odb
report:    $(REPORTS)/8_timing.rpt

$(BUILD)/8_report.stamp: $(BUILD)/7_detail_place.odb FORCE
	$(call stamp,flow/8_report.tcl flow/timing_classes.tcl $(BUILD)/7_detail_place.odb $(SDC_FUNC) $(FLOW_COMMON),)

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
$(eval $(call layout_stage,10_input_hold,$(BUILD)/10_global_route.odb,$(CORNER_COMMON),$(CORNER_VARS) INPUT_HOLD_MARGIN DONT_USE))
$(eval $(call layout_stage,11_detail_route,$(BUILD)/10_input_hold.odb,$(CORNER_COMMON) flow/macro_pins.tcl,$(CORNER_VARS) $(DRT_VARS)))
$(eval $(call layout_stage,11_route_eco,$(BUILD)/11_detail_route.odb,$(CORNER_COMMON) flow/macro_pins.tcl,$(CORNER_VARS) $(DRT_VARS) $(ROUTE_ECO_VARS) DONT_USE))
$(eval $(call layout_stage,12_final,$(BUILD)/11_route_eco.odb,$(CORNER_COMMON) flow/timing_classes.tcl,$(CORNER_VARS) $(FILL_VARS) FP_TAP_CELL))

$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/12_final.odb ;

cts:          $(BUILD)/9_cts.odb
global-route: $(BUILD)/10_global_route.odb
input-hold:   $(BUILD)/10_input_hold.odb
route:        $(BUILD)/11_detail_route.odb
route-eco:    $(BUILD)/11_route_eco.odb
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
# Hand-off views, sign-off and own checks of rrq_1g
# ======================================================================

# The views of release 2.0 stand in a folder of their own, beside those of
# the earlier releases.
HANDOFF_1G = HANDOFF_SOURCE=$(BUILD) HANDOFF=$(BUILD)/handoff HANDOFF_DB=$(BUILD)/12_final.odb \
             HANDOFF_RULES=$(KIT_UPDATE)/rcx_patterns.rules HANDOFF_COMMITTED=views/rrq_1g

.PHONY: handoff-1g handoff-1g-commit signoff-1g checks-1g

handoff-1g: $(BUILD)/final.gds
	@$(MAKE) --no-print-directory handoff $(HANDOFF_1G)

handoff-1g-commit: handoff-1g
	@$(MAKE) --no-print-directory handoff-commit $(HANDOFF_1G)

signoff-1g: handoff-1g
	signoff run signoff/rrq_1g.toml --out $(SIGNOFF_OUT)/1g -j 4 $(SIGNOFF_RECORD)

# Own checks of rrq_1g on its final views, hand-off parasitics and the
# sign-off's SS parasitics: no banned cell, macros as in release 1.2, the
# spares, scan shift, four-state, internal checks, clocks at the limits,
# the drop-in figures, Vt share and utilization, and the bad inputs of each
CHECKS_1G = CHECK_NETLIST=$(BUILD)/final.v CHECK_DEF=$(BUILD)/final.def CHECK_CLOCK_DESIGN=$(BUILD)/final.def \
            CHECK_SPEF=$(SIGNOFF_OUT)/1g/parasitics/SS.spef CHECK_RECORD=$(REPORTS)/6_scan_chains.json \
            CLOCK_MAX_LATENCY=350 CLOCK_MAX_SKEW=80 \
            ECO_BUILD=$(BUILD)/own_checks ECO_NETLIST=$(BUILD)/final.v ECO_DEF=$(BUILD)/final.def \
            ECO_BANNED=$(KIT_BANNED) ECO_FROZEN_DEF=$(FP_RELEASE_DEF) \
            SPARE_DEF=$(BUILD)/final.def SPARE_NETLIST=$(BUILD)/final.v

checks-1g: handoff-1g
	$(MAKE) --no-print-directory -k check-eco-banned check-eco-macros check-eco-cases check-spares \
	    check-spares-cases check-scan check-x check-internal check-clock check-drop-in check-drop-in-cases \
	    check-vt check-util check-own-cases check-layout check-cases $(CHECKS_1G)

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

# The release run: releases 1.0, 1.1 and 1.2 built, signed off as released
# and checked in their own trees, and rrq_1g built, signed off and checked
# on main, once release 1.2 has given it its floorplan. Two sign-offs of
# released levels side by side took at most 33.8 GB of the machine's 47 GB
# (run 15), so they run in two streams, two at a time: one signs off rrq and
# then rrq_eco3, the other rrq_eco and then rrq_eco2. rrq_1g, the largest,
# is signed off alone once both have ended. A third stream builds the
# releases and runs each level's own checks once its sign-off has written
# the parasitics. Each stream waits for the other streams' steps that it
# needs. Each step runs even when an earlier one failed, so that every miss
# shows, and the run fails if any step did.
RELEASE_RUN = build/release-run

signoff:
	rm -rf $(R10) $(R11) $(R12) $(BUILD) $(KIT_UPDATE) $(RELEASE_RUN)
	@mkdir -p $(RELEASE_RUN) && touch $(RELEASE_RUN)/failed
	@$(MAKE) --no-print-directory -j 3 release-run-signoffs-a release-run-signoffs-b \
	    release-run-builds \
	    || echo release-run-streams >> $(RELEASE_RUN)/failed
	@failed=$$(grep -c . $(RELEASE_RUN)/failed); \
	for step in $$(cat $(RELEASE_RUN)/failed); do echo "release run: $$step failed"; done; \
	echo "release run: $$failed steps failed"; test $$failed -eq 0

.PHONY: release-run-signoffs-a release-run-signoffs-b release-run-builds release-run-verdict-case

# step, command: the output goes to the step's log, a failed step to the
# list, and the step's mark is written in any case for the other stream
define release_step
echo "==== $(1)"; \
if ( $(2) ) 2>&1 | tee $(RELEASE_RUN)/$(1).log | sed -u "s/^/$(1): /"; then echo "$(1): passed"; \
else echo $(1) >> $(RELEASE_RUN)/failed; echo "$(1): FAILED, see $(RELEASE_RUN)/$(1).log"; fi; \
touch $(RELEASE_RUN)/$(1).done
endef

# step, command: signoff run exits 0 on SIGNOFF OPEN and SIGNOFF PARTIAL,
# so a sign-off step passes only when its last verdict line is SIGNOFF PASS
define release_signoff
echo "==== $(1)"; \
( $(2) ) 2>&1 | tee $(RELEASE_RUN)/$(1).log | sed -u "s/^/$(1): /"; status=$$?; \
verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(RELEASE_RUN)/$(1).log | tail -n 1 | cut -d' ' -f2 | tr -d :); \
if [ $$status -eq 0 ] && [ "$$verdict" = PASS ]; then echo "$(1): passed, SIGNOFF PASS"; \
else echo $(1) >> $(RELEASE_RUN)/failed; \
    echo "$(1): FAILED, verdict $${verdict:-missing}, exit $$status, see $(RELEASE_RUN)/$(1).log"; fi; \
touch $(RELEASE_RUN)/$(1).done
endef

# step of the other stream
release_wait = until [ -e $(RELEASE_RUN)/$(1).done ]; do sleep 20; done

# Sign-offs. Each level is built once, by the other stream, so a sign-off
# takes its build as made (-o). The release trees are held to their
# manifests, and a recorded sign-off would rewrite their runs/signoff.csv,
# so theirs run without SIGNOFF_RECORD and compare with what each release
# recorded; rrq_1g takes it.
release-run-signoffs-a:
	@$(call release_wait,build-1.0); \
	$(call release_signoff,signoff-1.0,$(RELEASE_ENV) $(MAKE) --no-print-directory -C $(R10_SRC) \
	    -o build/rrq/final.gds signoff-full SIGNOFF_RECORD=); \
	$(call release_wait,build-1.2); \
	$(call release_signoff,signoff-1.2,$(MAKE) --no-print-directory -o release-1.2 signoff-1.2 SIGNOFF_RECORD=); \
	$(call release_wait,signoff-1.1); \
	$(call release_signoff,signoff-1g,$(MAKE) --no-print-directory signoff-1g)

release-run-signoffs-b:
	@$(call release_wait,build-1.1); \
	$(call release_signoff,signoff-1.0-eco,$(RELEASE_ENV) $(MAKE) --no-print-directory -C $(R10_SRC) \
	    -o eco -o handoff signoff-eco SIGNOFF_RECORD=); \
	$(call release_signoff,signoff-1.1,$(MAKE) --no-print-directory -o release-1.1 signoff-1.1 SIGNOFF_RECORD=)

# Builds, then the own checks of each level after its sign-off
release-run-builds:
	@$(call release_step,build-1.0,$(MAKE) --no-print-directory release-1.0); \
	$(call release_step,build-1.1,$(MAKE) --no-print-directory -o release-1.0 release-1.1); \
	$(call release_step,build-1.2,$(MAKE) --no-print-directory release-1.2); \
	$(call release_wait,signoff-1.0); \
	$(call release_step,checks-1.0,$(RELEASE_ENV) $(MAKE) --no-print-directory -C $(R10_SRC) -k own-checks \
	    CHECK_NETLIST=build/rrq/final.v CHECK_DEF=build/rrq/final.def CHECK_CLOCK_DESIGN=build/rrq/final.def \
	    CHECK_RECORD= CHECK_SPEF=build/signoff/full/parasitics/SS.spef); \
	$(call release_wait,signoff-1.0-eco); \
	$(call release_step,checks-1.0-eco,$(RELEASE_ENV) $(MAKE) --no-print-directory -C $(R10_SRC) -o eco eco-checks); \
	$(call release_wait,signoff-1.2); \
	$(call release_step,checks-1.2,$(MAKE) --no-print-directory -o release-1.2 eco3-checks); \
	$(call release_wait,signoff-1.1); \
	$(call release_step,checks-1.1,$(MAKE) --no-print-directory -o release-1.1 checks-1.1); \
	$(call release_wait,signoff-1g); \
	$(call release_step,checks-1g,$(MAKE) --no-print-directory checks-1g)

# Bad input: a sign-off that ends SIGNOFF OPEN or PARTIAL, or with no
# verdict, must count as a failed step although it exits 0, and one that
# ends SIGNOFF PASS must not. A stand-in for the command, put first on
# PATH, prints the verdict that CASE_VERDICT names, and the step is the
# release run's own sign-off of release 1.2. The loop takes another name
# than verdict, which the step sets.
release-run-verdict-case: private RELEASE_RUN = build/release-run-case
release-run-verdict-case: release-1.2-tree
	@rm -rf $(RELEASE_RUN) && mkdir -p $(RELEASE_RUN)/bin && touch $(RELEASE_RUN)/failed
	@cp tests/cases/signoff_verdict.sh $(RELEASE_RUN)/bin/signoff && chmod +x $(RELEASE_RUN)/bin/signoff
	@PATH=$(abspath $(RELEASE_RUN))/bin:$$PATH; \
	[ "$$(command -v signoff)" = $(abspath $(RELEASE_RUN))/bin/signoff ] \
	    || { echo "case: the stand-in is not first on PATH"; exit 1; }; \
	for given in OPEN PARTIAL NONE PASS; do \
	    export CASE_VERDICT=$$given; \
	    $(call release_signoff,signoff-1.2-$$given,$(MAKE) --no-print-directory -o release-1.2 signoff-1.2 SIGNOFF_RECORD=); \
	done; \
	missed=0; \
	for given in OPEN PARTIAL NONE; do \
	    if grep -qx signoff-1.2-$$given $(RELEASE_RUN)/failed; then echo "case signoff_$$given: seen failing"; \
	    else echo "case signoff_$$given: MISS, counted as passed"; missed=$$((missed + 1)); fi; \
	done; \
	if grep -qx signoff-1.2-PASS $(RELEASE_RUN)/failed; then \
	    echo "case signoff_PASS: MISS, SIGNOFF PASS counted as failed"; missed=$$((missed + 1)); fi; \
	echo "verdict cases: $$((4 - missed)) as expected, $$missed missed"; [ $$missed -eq 0 ]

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

CHECK_LAYOUT_INPUTS = --limits signoff/rrq_1g.limits.toml --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

check-layout: $(BUILD)/7_detail_place.odb
	python3 checks/check_layout.py --def $(BUILD)/placed.def --floorplan $(REPORTS)/2_floorplan.json \
	    --settings $(SETTINGS) $(CHECK_LAYOUT_INPUTS)

check-cases: $(BUILD)/7_detail_place.odb
	BUILD=$(BUILD) LAYOUT="$(LAYOUT)" CHECK_LAYOUT_INPUTS="$(CHECK_LAYOUT_INPUTS)" FP_RELEASE_DEF=$(FP_RELEASE_DEF) bash checks/run_cases.sh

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
CI_STEPS = check-internal ci-1g
CI_JOBS ?= 8

# The corners read the kit release's extraction rules
ci-function: $(KIT_FILES)
	signoff run -j $(CI_JOBS) signoff/rrq_1g.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-function

# The three release trees against their manifests with their bad inputs,
# release 1.2 built to its final DEF (the floorplan's source), main's RTL
# synthesized, placed and proved equal to the RTL before and after
# placement, the layout checks with their bad inputs, and the early
# sign-off of the placed design
.PHONY: ci-1g
ci-1g:
	@mkdir -p build/ci
	@$(MAKE) --no-print-directory check-release-inputs-case
	@$(MAKE) --no-print-directory check-release-1.1-inputs-case
	@$(MAKE) --no-print-directory check-release-1.2-inputs-case
	@$(MAKE) --no-print-directory $(FP_RELEASE_DEF) > build/ci/release.log 2>&1 \
	    || { tail -n 20 build/ci/release.log; exit 1; }
	@$(MAKE) --no-print-directory place
	@$(MAKE) --no-print-directory equivalence-netlist EQUIVALENCE_NETLIST=$(BUILD)/1_synth.v EQUIVALENCE_SCAN_TIED=1
	@$(MAKE) --no-print-directory equivalence
	@$(MAKE) --no-print-directory check-layout
	@$(MAKE) --no-print-directory check-cases
	signoff run -j $(THREADS) signoff/rrq_1g.toml --early $(BUILD)/placed.def --out $(SIGNOFF_OUT)/1g-early

ci:
	@mkdir -p build/ci
	@$(MAKE) --no-print-directory kit-update > build/ci/kit.log 2>&1 || { tail -n 20 build/ci/kit.log; exit 1; }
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
