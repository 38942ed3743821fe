# ----------------------------------------------------------------------
# eco2.mk
# Release-1.0 levels and the functional ECO of release 1.1
# ----------------------------------------------------------------------

.PHONY: release-1.0 release-1.0-tree check-release-inputs check-release-inputs-case \
        release-1.0-manifest signoff-1.0 eco2 eco2-synth eco2-patch check-eco2-start-case

# ======================================================================
# Release 1.0
# ======================================================================

# The release-1.0 levels are built from the release commit's own tree, so
# that no edit on main can change them. The manifest holds the SHA-256 of
# every file of that tree, and the DEF sum is that of the released ECO's
# final DEF.
RELEASE_1_0            = 326f2a194166d9e565a3dd9cfd81899a0c043b12
RELEASE_1_0_DEF_SHA256 = ed2316e06c44b4eeef1bac45edb8c2b240f9238ba4e2643a74b1fc363e389e63
RELEASE_1_0_MANIFEST   = flow/release_1.0.sha256

R10      ?= build/release-1.0
R10_SRC   = $(R10)/src
R10_BUILD = $(R10_SRC)/build

# Main's own settings stay out of the release trees. A tree takes a
# setting from the environment when its makefiles give it with ?=, and its
# spare script takes all of its settings from there, while main exports
# some of the same names with its own values, such as ECO_START from
# main's build folder. Every command run in a tree therefore goes without
# them; the names are those of the three release commits. A sub-make of
# main sees main's exports as its own environment, so each name goes
# whatever its origin, but for the machine's tool settings, which go only
# where main sets them.
RELEASE_DEFAULTS = BUILD CHECK_CLOCK_DESIGN CHECK_DEF CHECK_FLOORPLAN CHECK_NETLIST CHECK_RECORD \
                   CHECK_SDC CHECK_SPEF CHECK_WORK CI_JOBS CLOCK_MAX_LATENCY CLOCK_MAX_SKEW \
                   ECO2_BUILD ECO3_BUILD ECO_BANNED ECO_BUILD ECO_DEF ECO_FROZEN_DEF ECO_NETLIST \
                   ECO_START FLOW_HOME HANDOFF HANDOFF_DB HANDOFF_RULES HANDOFF_SOURCE \
                   INTERNAL_RUNS KIT_UPDATE PYTHON_EXE R10 R11 RTL_FILES SDC_FUNC SDC_SHIFT \
                   SETTINGS SIGNOFF_OUT SPARE_DEF SPARE_FLOPS SPARE_FOCUS SPARE_FOCUS_WEIGHT \
                   SPARE_GATES SPARE_GRID SPARE_MARGIN SPARE_NETLIST SPARE_TIE_FANOUT \
                   SPARE_UNUSED_NETLIST SPARE_USED SPARE_VT SYNTH_EFFORT THREADS VTS \
                   WIRE_AFTER WIRE_BEFORE WIRE_GROUPS R12 FP_RELEASE_DEF
RELEASE_MACHINE  = FLOW_HOME PYTHON_EXE
RELEASE_ENV      = env $(foreach var,$(filter-out $(RELEASE_MACHINE),$(RELEASE_DEFAULTS)),-u $(var)) \
                   $(foreach var,$(RELEASE_MACHINE),$(if $(filter file override,$(origin $(var))),-u $(var)))

# The tree is taken again only when it is missing or is not the release's
$(R10_SRC)/.commit: FORCE
	@if [ "$$(cat $@ 2>/dev/null)" = $(RELEASE_1_0) ] && python3 checks/release_inputs.py \
	        --manifest $(RELEASE_1_0_MANIFEST) --tree $(R10_SRC) > /dev/null; then exit 0; fi; \
	rm -rf $(R10_SRC) && mkdir -p $(R10_SRC); \
	git cat-file -e $(RELEASE_1_0)^{commit} 2>/dev/null \
	    || { echo "release 1.0: commit $(RELEASE_1_0) is not in this clone"; exit 1; }; \
	echo "release 1.0: tree of $(RELEASE_1_0) taken into $(R10_SRC)"; \
	git archive $(RELEASE_1_0) | tar -x -C $(R10_SRC) && \
	python3 checks/release_inputs.py --manifest $(RELEASE_1_0_MANIFEST) --tree $(R10_SRC) && \
	echo $(RELEASE_1_0) > $@

release-1.0-tree: $(R10_SRC)/.commit

check-release-inputs:
	@python3 checks/release_inputs.py --manifest $(RELEASE_1_0_MANIFEST) --tree $(R10_SRC)

# Bad input: one byte of the release's RTL changed in a copy of the tree
check-release-inputs-case: private CASE_WORK = $(R10)/case_logs
check-release-inputs-case: $(R10_SRC)/.commit
	@mkdir -p $(R10)/case_logs
	@rm -rf $(R10)/case && mkdir -p $(R10)/case && cp -r $(R10_SRC)/. $(R10)/case/ && rm -rf $(R10)/case/build
	@sed -i '0,/logic/s//logic /' $(R10)/case/rtl/rrq_regs.sv
	@missed=0; \
	$(call own_case,release_input_changed,release_inputs: FAIL .*rtl/rrq_regs.sv,python3 checks/release_inputs.py \
	    --manifest $(RELEASE_1_0_MANIFEST) --tree $(R10)/case); \
	[ $$missed -eq 0 ]

# Written once from the release commit; the committed copy is checked
release-1.0-manifest:
	@rm -rf $(R10)/manifest && mkdir -p $(R10)/manifest
	git archive $(RELEASE_1_0) | tar -x -C $(R10)/manifest
	python3 checks/release_inputs.py --write --manifest $(RELEASE_1_0_MANIFEST) --tree $(R10)/manifest \
	    --commit $(RELEASE_1_0)

# Both levels to GDS, the kit-update ECO and its hand-off views, in the
# release's tree with its own makefile
release-1.0: $(R10_SRC)/.commit
	$(RELEASE_ENV) $(MAKE) -C $(R10_SRC) --no-print-directory final gds THREADS=$(THREADS)
	$(RELEASE_ENV) $(MAKE) -C $(R10_SRC) --no-print-directory eco handoff THREADS=$(THREADS)
	@sum=$$(sha256sum $(R10_BUILD)/rrq_eco/final.def | cut -d' ' -f1); \
	if [ "$$sum" != "$(RELEASE_1_0_DEF_SHA256)" ]; then \
	    echo "release 1.0: rrq_eco final DEF has SHA-256 $$sum, the release recorded $(RELEASE_1_0_DEF_SHA256)"; exit 1; fi; \
	echo "release 1.0: rrq_eco final DEF matches the release (SHA-256 $$sum)"

# Sign-off of both release-1.0 levels, as released, in the release's tree
signoff-1.0: release-1.0
	cd $(R10_SRC) && $(RELEASE_ENV) signoff run signoff/rrq.toml --out build/signoff/full -j 4 $(SIGNOFF_RECORD)
	cd $(R10_SRC) && $(RELEASE_ENV) signoff run signoff/rrq_eco.toml --out build/signoff/eco -j 4 $(SIGNOFF_RECORD)

# ======================================================================
# 15 Functional ECO
# ======================================================================

ECO2_BUILD   ?= build/rrq_eco2
ECO2_REPORTS  = $(ECO2_BUILD)/reports
ECO2_LOGS     = $(ECO2_BUILD)/logs
ECO2_KIT      = $(R10_BUILD)/kit_update
ECO2_BANNED   = $(ECO2_KIT)/banned_cells.txt
export ECO2_START        = $(R10_BUILD)/rrq_eco/14_eco.odb
export ECO2_START_SHA256 = $(RELEASE_1_0_DEF_SHA256)
export ECO2_PATCH        = $(ECO2_BUILD)/patch.txt

# Clock leaves take new flops up to one below the SDC's fanout limit of 32
export ECO2_LEAF_FANOUT = 31

# New cells go to bins of this size in um whose cells fill at most this share
export ECO2_BIN     = 10.8
export ECO2_DENSITY = 0.60

# Repair rounds before routing, ended when both corners meet, and their
# setup margin: the estimates of the spread patch read about 30 ps from
# its extracted wires either way, so the margin is above the kit-update
# ECO's 5 ps
export ECO2_REPAIR_ROUNDS = 6
export ECO2_SETUP_MARGIN  = 20

# Setup repair may move cells (1) or only size and buffer (0)
export ECO2_SETUP_MOVES = 1

# Free sites on each side of a new or changed cell at legalization
export ECO2_PADDING = 1

# Threads of the detailed router, which runs alone
export ECO2_ROUTE_THREADS = 6

# Detailed route calls at most, each going on from the last one's wires
export ECO2_ROUTE_CALLS = 3

# Repair on the extracted routed design (1) or none (0), and its margins
export ECO2_POST_REPAIR       = 0
export ECO2_POST_SETUP_MARGIN = 5
export ECO2_POST_HOLD_MARGIN  = 5

# Hold margin from the inputs at FF without drivers, for the chip's model
export ECO2_INPUT_HOLD_MARGIN = 10

ECO2_LEFS = $(CELL_LEFS) $(LAYOUT_EXTRA_LEFS) $(MACRO_LEFS)

$(ECO2_BUILD)/%: private REPORTS = $(ECO2_REPORTS)
$(ECO2_BUILD)/%: private LOGS    = $(ECO2_LOGS)

# Synthesis
# Main's RTL and the release's RTL under the same settings: the flow's,
# with the kit update's banned cells. The first is the new level's
# synthesized netlist; the second only serves to find what changed.
$(ECO2_BANNED): $(R10_SRC)/.commit
	$(RELEASE_ENV) $(MAKE) -C $(R10_SRC) --no-print-directory kit-update

eco2-synth: $(ECO2_BANNED)
	@$(MAKE) --no-print-directory synth BUILD=$(ECO2_BUILD) \
	    DONT_USE="$(DONT_USE) $$(tr '\n' ' ' < $(ECO2_BANNED))"
	@$(MAKE) -C $(R10_SRC) --no-print-directory synth BUILD=$(abspath $(ECO2_BUILD))/before \
	    DONT_USE="$(DONT_USE) $$(tr '\n' ' ' < $(ECO2_BANNED))"

# Patch
# Registers that one netlist lacks become free inputs of both copies, the
# equivalence run lists the compare points that differ, and the new cones
# of those points make the patch.
eco2-patch: eco2-synth
	@mkdir -p $(ECO2_REPORTS)
	python3 flow/eco2_patch.py cut --before $(ECO2_BUILD)/before/1_synth.v --after $(ECO2_BUILD)/1_synth.v \
	    --lef $(ECO2_LEFS) --before-out $(ECO2_BUILD)/cut_before.v --after-out $(ECO2_BUILD)/cut_after.v
	$(call eco2_points,$(ECO2_BUILD)/cut_before.v,$(ECO2_BUILD)/cut_after.v,$(ECO2_BUILD)/points.txt)
	python3 flow/eco2_patch.py patch --before $(ECO2_BUILD)/before/1_synth.v --after $(ECO2_BUILD)/1_synth.v \
	    --lef $(ECO2_LEFS) --points $(ECO2_BUILD)/points.txt --layout $(R10_BUILD)/rrq_eco/final.v \
	    --out $(ECO2_PATCH) --report $(ECO2_REPORTS)/15_eco2_patch.rpt

ECO2_COMMON = flow/15_eco2.tcl flow/spares.tcl $(FLOW_COMMON) $(CORNER_COMMON) $(ECO2_KIT)/setRC.tcl \
              $(ECO2_KIT)/rcx_patterns.rules $(ECO2_BANNED)
ECO2_VARS   = ECO2_REPAIR_ROUNDS ECO2_SETUP_MARGIN ECO2_SETUP_MOVES ECO2_LEAF_FANOUT ECO2_PADDING ECO2_BIN ECO2_DENSITY ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_REPAIR_ROUNDS DONT_USE SPARE_GATES SPARE_FLOPS

# step, checkpoint written
define eco2_run
	@echo "stage 15_eco2 $(1)"
	@mkdir -p $(ECO2_LOGS) $(ECO2_REPORTS)
	@start=$$SECONDS; \
	ECO_STEP=$(1) RESULTS=$(ECO2_BUILD) REPORTS=$(ECO2_REPORTS) KIT_UPDATE=$(ECO2_KIT) \
	    $(LAYOUT) -log $(ECO2_LOGS)/15_eco2_$(1).log flow/15_eco2.tcl > /dev/null 2>&1 \
	    || { grep -h "^flow:" $(ECO2_LOGS)/15_eco2_$(1).log; tail -n 20 $(ECO2_LOGS)/15_eco2_$(1).log; exit 1; }; \
	grep -h "^flow:" $(ECO2_LOGS)/15_eco2_$(1).log; \
	test -f $(2) || { echo "stage 15_eco2 $(1) wrote no $(2)"; exit 1; }; \
	echo "stage 15_eco2 $(1) took $$((SECONDS - start)) s"
endef

$(ECO2_BUILD)/15_eco2_place.stamp: eco2-patch FORCE
	$(call stamp,$(ECO2_START) $(ECO2_PATCH) $(ECO2_COMMON),$(CORNER_VARS) $(ECO2_VARS) $(GRT_VARS))

$(ECO2_BUILD)/15_eco2_place.odb: $(ECO2_BUILD)/15_eco2_place.stamp
	$(call eco2_run,place,$@)

$(ECO2_BUILD)/15_eco2_hold.stamp: $(ECO2_BUILD)/15_eco2_place.odb FORCE
	$(call stamp,$(ECO2_BUILD)/15_eco2_place.odb $(ECO2_COMMON),$(CORNER_VARS) ECO2_INPUT_HOLD_MARGIN $(GRT_VARS))

$(ECO2_BUILD)/15_eco2_hold.odb: $(ECO2_BUILD)/15_eco2_hold.stamp
	$(call eco2_run,hold,$@)

$(ECO2_BUILD)/15_eco2_repair.stamp: $(ECO2_BUILD)/15_eco2_hold.odb FORCE
	$(call stamp,$(ECO2_BUILD)/15_eco2_hold.odb $(ECO2_COMMON),$(CORNER_VARS) $(ECO2_VARS) $(GRT_VARS))

$(ECO2_BUILD)/15_eco2_repair.odb: $(ECO2_BUILD)/15_eco2_repair.stamp
	$(call eco2_run,repair,$@)

$(ECO2_BUILD)/15_eco2_route.stamp: $(ECO2_BUILD)/15_eco2_repair.odb FORCE
	$(call stamp,$(ECO2_BUILD)/15_eco2_repair.odb $(ECO2_COMMON),$(CORNER_VARS) $(DRT_VARS) ECO2_ROUTE_CALLS ECO2_ROUTE_THREADS)

$(ECO2_BUILD)/15_eco2_route.odb: $(ECO2_BUILD)/15_eco2_route.stamp
	$(call eco2_run,route,$@)

$(ECO2_BUILD)/15_eco2_post.stamp: $(ECO2_BUILD)/15_eco2_route.odb FORCE
	$(call stamp,$(ECO2_BUILD)/15_eco2_route.odb $(ECO2_COMMON),$(CORNER_VARS) $(DRT_VARS) ECO2_ROUTE_CALLS \
	    ECO2_ROUTE_THREADS ECO2_POST_REPAIR ECO2_POST_SETUP_MARGIN ECO2_POST_HOLD_MARGIN)

$(ECO2_BUILD)/15_eco2_post.odb: $(ECO2_BUILD)/15_eco2_post.stamp
	$(call eco2_run,post,$@)

$(ECO2_BUILD)/15_eco2.stamp: $(ECO2_BUILD)/15_eco2_post.odb FORCE
	$(call stamp,$(ECO2_BUILD)/15_eco2_post.odb $(ECO2_COMMON),$(CORNER_VARS) $(FILL_VARS) FP_TAP_CELL)

$(ECO2_BUILD)/15_eco2.odb: $(ECO2_BUILD)/15_eco2.stamp
	$(call eco2_run,final,$@)

$(ECO2_BUILD)/final.def $(ECO2_BUILD)/final.v: $(ECO2_BUILD)/15_eco2.odb ;

$(ECO2_BUILD)/15_eco2_gds.stamp: $(ECO2_BUILD)/15_eco2.odb FORCE
	$(call stamp,flow/13_gds.py $(ECO2_BUILD)/final.def $(GDS_FILES) $(TECH_LEF) $(CELL_LEFS) \
	    $(LAYOUT_EXTRA_LEFS) $(MACRO_LEFS),$(GDS_VARS))

$(ECO2_BUILD)/final.gds: $(ECO2_BUILD)/15_eco2_gds.stamp
	@echo "stage 13_gds of the functional ECO"
	@start=$$SECONDS; \
	RESULTS=$(ECO2_BUILD) $(PYTHON_EXE) flow/13_gds.py > $(ECO2_LOGS)/13_gds.log 2>&1 \
	    || { grep -h "^flow:" $(ECO2_LOGS)/13_gds.log; tail -n 20 $(ECO2_LOGS)/13_gds.log; exit 1; }; \
	grep -h "^flow:" $(ECO2_LOGS)/13_gds.log; \
	echo "stage 13_gds of the functional ECO took $$((SECONDS - start)) s"

eco2: $(ECO2_BUILD)/final.gds

# Bad input: the stage refuses a start whose DEF is not the release's, here
# the database of the design before the kit update
check-eco2-start-case: private CASE_WORK = $(ECO2_BUILD)/cases
check-eco2-start-case: $(ECO2_START)
	@mkdir -p $(ECO2_BUILD)/cases
	@missed=0; \
	$(call own_case,eco2_other_start,FAIL eco2: .*SHA-256,ECO_STEP=place RESULTS=$(ECO2_BUILD)/cases \
	    REPORTS=$(ECO2_BUILD)/cases KIT_UPDATE=$(ECO2_KIT) ECO2_START=$(R10_BUILD)/rrq/12_final.odb \
	    $(LAYOUT) flow/15_eco2.tcl); \
	[ $$missed -eq 0 ]

# ======================================================================
# Hand-off views, sign-off and own checks of release 1.1
# ======================================================================

# Views of the functional ECO, in a folder of its own; the committed ones
# stand in views/rrq_eco2, beside the release-1.0 views in views/.
ECO2_HANDOFF = HANDOFF_SOURCE=$(ECO2_BUILD) HANDOFF=$(ECO2_BUILD)/handoff HANDOFF_DB=$(ECO2_BUILD)/15_eco2.odb \
               HANDOFF_RULES=$(ECO2_KIT)/rcx_patterns.rules HANDOFF_COMMITTED=views/rrq_eco2

.PHONY: handoff-eco2 handoff-eco2-commit signoff-eco2 eco2-checks ci-eco2

handoff-eco2: eco2
	@$(MAKE) --no-print-directory handoff $(ECO2_HANDOFF)

handoff-eco2-commit: handoff-eco2
	@$(MAKE) --no-print-directory handoff-commit $(ECO2_HANDOFF)

signoff-eco2: handoff-eco2
	signoff run signoff/rrq_eco2.toml --out $(SIGNOFF_OUT)/eco2 -j 4 $(SIGNOFF_RECORD)

# Own checks of release 1.1: no banned cell, macros as released, the
# spares, scan shift, four-state, internal checks, clocks, Vt share and
# utilization on the final views and sign-off's parasitics, and the bad
# inputs of each. ECO_BUILD is the folder of eco.mk's rules for the
# kit-update ECO's views, which at the level's own folder would give its
# final views a second recipe, so it names a folder below the checks'; it
# holds only the cases of check-eco-cases.
ECO2_CHECKS = CHECK_NETLIST=$(ECO2_BUILD)/final.v CHECK_DEF=$(ECO2_BUILD)/final.def \
              CHECK_CLOCK_DESIGN=$(ECO2_BUILD)/final.def CHECK_RECORD= \
              CHECK_SPEF=$(SIGNOFF_OUT)/eco2/parasitics/SS.spef CHECK_WORK=$(ECO2_BUILD)/checks \
              ECO_BUILD=$(ECO2_BUILD)/checks/eco ECO_NETLIST=$(ECO2_BUILD)/final.v ECO_DEF=$(ECO2_BUILD)/final.def \
              ECO_BANNED=$(ECO2_BANNED) ECO_FROZEN_DEF=$(R10_BUILD)/rrq_eco/final.def \
              SPARE_DEF=$(ECO2_BUILD)/final.def SPARE_NETLIST=$(ECO2_BUILD)/final.v \
              CHECK_FLOORPLAN=$(R10_BUILD)/rrq/2_floorplan.odb

eco2-checks: eco2
	$(MAKE) --no-print-directory -k check-eco-banned check-eco-macros check-eco-cases check-spares \
	    check-spares-cases check-scan check-x check-internal check-clock check-vt check-util \
	    check-eco2-start-case check-release-inputs-case $(ECO2_CHECKS)

# Landing check of the functional ECO: the release-1.0 tree against its
# manifest, both levels to the ECO's start, main's RTL synthesized and
# proved equal to itself, the patch through the hold step, and the early
# sign-off of its placed DEF
ci-eco2: $(R10_SRC)/.commit
	@$(MAKE) --no-print-directory check-release-inputs-case
	@$(RELEASE_ENV) $(MAKE) --no-print-directory -C $(R10_SRC) final THREADS=$(THREADS) > $(R10)/ci_final.log 2>&1 \
	    || { tail -n 20 $(R10)/ci_final.log; exit 1; }
	@$(RELEASE_ENV) $(MAKE) --no-print-directory -C $(R10_SRC) eco THREADS=$(THREADS) > $(R10)/ci_eco.log 2>&1 \
	    || { tail -n 20 $(R10)/ci_eco.log; exit 1; }
	@$(MAKE) --no-print-directory $(ECO2_BUILD)/15_eco2_hold.odb
	@$(MAKE) --no-print-directory check-eco2-start-case
	@$(MAKE) --no-print-directory equivalence-netlist BUILD=$(ECO2_BUILD) EQUIVALENCE_NETLIST=$(ECO2_BUILD)/1_synth.v \
	    EQUIVALENCE_SCAN_TIED=1
	@ECO_STEP=def RESULTS=$(ECO2_BUILD) REPORTS=$(ECO2_REPORTS) KIT_UPDATE=$(ECO2_KIT) \
	    $(LAYOUT) -log $(ECO2_LOGS)/15_eco2_def.log flow/15_eco2.tcl > /dev/null 2>&1 \
	    || { tail -n 20 $(ECO2_LOGS)/15_eco2_def.log; exit 1; }
	signoff run -j $(THREADS) signoff/rrq_eco2.toml --early $(ECO2_BUILD)/placed.def --out $(SIGNOFF_OUT)/eco2-early

# Pictures of the functional ECO's final layout, as of the frozen design's
.PHONY: eco2-pictures
eco2-pictures: $(ECO2_BUILD)/final.def
	@RESULTS=$(ECO2_BUILD) $(PYTHON_EXE) flow/floorplan_picture.py > $(ECO2_LOGS)/floorplan_picture.log 2>&1 \
	    || { tail -n 20 $(ECO2_LOGS)/floorplan_picture.log; exit 1; }
	@RESULTS=$(ECO2_BUILD) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/routed_picture.tcl \
	    > $(ECO2_LOGS)/routed_picture.log 2>&1 || { tail -n 20 $(ECO2_LOGS)/routed_picture.log; exit 1; }
	@echo "pictures: $(ECO2_BUILD)/floorplan.png $(ECO2_BUILD)/routed.png"
