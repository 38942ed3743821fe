# ----------------------------------------------------------------------
# eco3.mk
# Release-1.1 level and the metal-only ECO of release 1.2
# ----------------------------------------------------------------------

.PHONY: release-1.1 release-1.1-tree check-release-1.1-inputs check-release-1.1-inputs-case \
        release-1.1-manifest signoff-1.1

# ======================================================================
# Release 1.1
# ======================================================================

# The functional ECO of release 1.1 is built in the release commit's own
# tree, on the release-1.0 build of main, so that no edit on main can
# change the metal-only ECO's start.
RELEASE_1_1            = e92378b5cdb945d8a0802c7e310fb90fa659556f
RELEASE_1_1_DEF_SHA256 = 5415fa2318734241949eeb831147fd007dedf6f6ccbb9b5a778d480540121cfb
RELEASE_1_1_MANIFEST   = flow/release_1.1.sha256

R11      ?= build/release-1.1
R11_SRC   = $(R11)/src
R11_BUILD = $(R11_SRC)/build

# The release tree's own release-1.0 folder is main's, so that both
# releases share one build of release 1.0.
$(R11_SRC)/.commit: FORCE
	@if [ "$$(cat $@ 2>/dev/null)" = $(RELEASE_1_1) ] && python3 checks/release_inputs.py \
	        --manifest $(RELEASE_1_1_MANIFEST) --tree $(R11_SRC) > /dev/null; then exit 0; fi; \
	rm -rf $(R11_SRC) && mkdir -p $(R11_SRC); \
	git cat-file -e $(RELEASE_1_1)^{commit} 2>/dev/null \
	    || { echo "release 1.1: commit $(RELEASE_1_1) is not in this clone"; exit 1; }; \
	echo "release 1.1: tree of $(RELEASE_1_1) taken into $(R11_SRC)"; \
	git archive $(RELEASE_1_1) | tar -x -C $(R11_SRC) && \
	python3 checks/release_inputs.py --manifest $(RELEASE_1_1_MANIFEST) --tree $(R11_SRC) && \
	echo $(RELEASE_1_1) > $@

$(R11_BUILD)/release-1.0: $(R11_SRC)/.commit
	@mkdir -p $(R11_BUILD)
	@ln -sfn $(abspath $(R10)) $@

release-1.1-tree: $(R11_SRC)/.commit $(R11_BUILD)/release-1.0

check-release-1.1-inputs:
	@python3 checks/release_inputs.py --manifest $(RELEASE_1_1_MANIFEST) --tree $(R11_SRC)

# Bad input: one byte of the release's spare script changed in a copy
check-release-1.1-inputs-case: private CASE_WORK = $(R11)/case_logs
check-release-1.1-inputs-case: $(R11_SRC)/.commit
	@mkdir -p $(R11)/case_logs
	@rm -rf $(R11)/case && mkdir -p $(R11)/case && cp -r $(R11_SRC)/. $(R11)/case/ && rm -rf $(R11)/case/build
	@sed -i '0,/SPARE_GATES        400/s//SPARE_GATES        401/' $(R11)/case/flow/spares.tcl
	@missed=0; \
	$(call own_case,release_1.1_input_changed,release_inputs: FAIL .*flow/spares.tcl,python3 checks/release_inputs.py \
	    --manifest $(RELEASE_1_1_MANIFEST) --tree $(R11)/case); \
	[ $$missed -eq 0 ]

# Written once from the release commit; the committed copy is checked
release-1.1-manifest:
	@rm -rf $(R11)/manifest && mkdir -p $(R11)/manifest
	git archive $(RELEASE_1_1) | tar -x -C $(R11)/manifest
	python3 checks/release_inputs.py --write --manifest $(RELEASE_1_1_MANIFEST) --tree $(R11)/manifest \
	    --commit $(RELEASE_1_1) --generator "make release-1.1-manifest"

# The functional ECO to GDS and its hand-off views, in the release's tree
# with its own makefile, and its final DEF held to the release's checksum
release-1.1: release-1.0 release-1.1-tree
	$(MAKE) -C $(R11_SRC) --no-print-directory eco2 handoff-eco2 THREADS=$(THREADS)
	@sum=$$(sha256sum $(R11_BUILD)/rrq_eco2/final.def | cut -d' ' -f1); \
	if [ "$$sum" != "$(RELEASE_1_1_DEF_SHA256)" ]; then \
	    echo "release 1.1: rrq_eco2 final DEF has SHA-256 $$sum, the release recorded $(RELEASE_1_1_DEF_SHA256)"; exit 1; fi; \
	echo "release 1.1: rrq_eco2 final DEF matches the release (SHA-256 $$sum)"

# Sign-off of the release-1.1 level as released, in the release's tree
signoff-1.1: release-1.1
	cd $(R11_SRC) && signoff run signoff/rrq_eco2.toml --out build/signoff/eco2 -j 4 $(SIGNOFF_RECORD)

# ======================================================================
# 16 Metal-only ECO
# ======================================================================

ECO3_BUILD   ?= build/rrq_eco3
ECO3_REPORTS  = $(ECO3_BUILD)/reports
ECO3_LOGS     = $(ECO3_BUILD)/logs

$(ECO3_BUILD)/%: private REPORTS = $(ECO3_REPORTS)
$(ECO3_BUILD)/%: private LOGS    = $(ECO3_LOGS)

.PHONY: eco3-synth eco3-points

# Synthesis
# Main's RTL under the flow's settings with the kit update's banned cells:
# the new level's synthesized netlist, which equivalence holds the layout to
eco3-synth: $(ECO2_BANNED)
	@$(MAKE) --no-print-directory synth BUILD=$(ECO3_BUILD) \
	    DONT_USE="$(DONT_USE) $$(tr '\n' ' ' < $(ECO2_BANNED))"

# Compare points
# The release's synthesized netlist and main's, registers paired by name:
# the points that differ, and the registers that only main's has, are the
# change that the spare cells must carry.
ECO3_BEFORE = $(R11_BUILD)/rrq_eco2/1_synth.v

eco3-points: private ECO2_POINTS_DIR = $(realpath $(ECO3_BUILD))/points
eco3-points: eco3-synth
	@mkdir -p $(ECO3_REPORTS)
	python3 flow/eco2_patch.py cut --before $(ECO3_BEFORE) --after $(ECO3_BUILD)/1_synth.v \
	    --lef $(ECO2_LEFS) --before-out $(ECO3_BUILD)/cut_before.v --after-out $(ECO3_BUILD)/cut_after.v
	$(call eco2_points,$(ECO3_BUILD)/cut_before.v,$(ECO3_BUILD)/cut_after.v,$(ECO3_BUILD)/points.txt)

# Start: the released routed design of release 1.1, checked by its sum
export ECO3_START        = $(R11_BUILD)/rrq_eco2/final.def
export ECO3_START_SHA256 = $(RELEASE_1_1_DEF_SHA256)
ECO3_START_NETLIST       = $(R11_BUILD)/rrq_eco2/final.v
export ECO3_PATCH        = $(ECO3_BUILD)/patch_mapped.txt

# The start is built in release 1.1's own tree when it is missing; the
# patch step holds it to the release's checksum in any case.
$(ECO3_START) $(ECO3_START_NETLIST):
	@$(MAKE) --no-print-directory release-1.1

# Clock leaves take new flops up to one below the SDC's fanout limit of 32
export ECO3_LEAF_FANOUT = 31

ECO3_COMMON = flow/16_eco3.tcl $(FLOW_COMMON) $(CORNER_COMMON) $(ECO2_KIT)/setRC.tcl $(ECO2_KIT)/rcx_patterns.rules

# Map
# Each patch cell to the nearest free spare of its function, each flop to
# a leaf and a chain link of its own clock. The spare flops keep their
# names, so the crossing constraints and sign-off entry must name those
# that the map chose.
$(ECO3_BUILD)/16_eco3_map.stamp: $(ECO3_START) $(ECO3_START_NETLIST) FORCE
	$(call stamp,$(ECO3_START) $(ECO3_START_NETLIST) flow/eco3_patch.txt flow/eco3_map.py constraints/crossings.tcl \
	    signoff/rrq_eco3.toml,ECO3_LEAF_FANOUT)

$(ECO3_BUILD)/patch_mapped.txt: $(ECO3_BUILD)/16_eco3_map.stamp
	@echo "stage 16_eco3 map"
	python3 flow/eco3_map.py --def $(ECO3_START) --netlist $(ECO3_START_NETLIST) --patch flow/eco3_patch.txt \
	    --leaf-fanout $(ECO3_LEAF_FANOUT) --out $@ --report $(ECO3_REPORTS)/16_eco3_spares.rpt \
	    --nets $(ECO3_BUILD)/patch_nets.txt --registers $(ECO3_BUILD)/patch_registers.txt \
	    --held-nets $(ECO3_BUILD)/held_nets.txt
	@while read spare register; do \
	    case $$register in \
	    *shadow_status*) grep -q "$$spare" constraints/crossings.tcl \
	        || { echo "eco3: the crossing constraints do not name $$spare ($$register)"; exit 1; } ;; \
	    *snapshot_status*) grep -q "\"$$spare\"" signoff/rrq_eco3.toml \
	        || { echo "eco3: the crossing entry of rrq_eco3 does not name $$spare ($$register)"; exit 1; } ;; \
	    esac; \
	done < $(ECO3_BUILD)/patch_registers.txt

# step, file written
define eco3_run
	@echo "stage 16_eco3 $(1)"
	@mkdir -p $(ECO3_LOGS) $(ECO3_REPORTS)
	@start=$$SECONDS; \
	ECO_STEP=$(1) RESULTS=$(ECO3_BUILD) REPORTS=$(ECO3_REPORTS) KIT_UPDATE=$(ECO2_KIT) $(3) \
	    $(LAYOUT) -log $(ECO3_LOGS)/16_eco3_$(1)$(4).log flow/16_eco3.tcl > /dev/null 2>&1 \
	    || { grep -h "^flow:" $(ECO3_LOGS)/16_eco3_$(1)$(4).log; tail -n 20 $(ECO3_LOGS)/16_eco3_$(1)$(4).log; exit 1; }; \
	grep -h "^flow:" $(ECO3_LOGS)/16_eco3_$(1)$(4).log; \
	test -f $(2) || { echo "stage 16_eco3 $(1) wrote no $(2)"; exit 1; }; \
	echo "stage 16_eco3 $(1)$(4) took $$((SECONDS - start)) s"
endef

# Patch
$(ECO3_BUILD)/16_eco3_patch.stamp: $(ECO3_BUILD)/patch_mapped.txt FORCE
	$(call stamp,$(ECO3_START) $(ECO3_PATCH) $(ECO3_COMMON),$(CORNER_VARS))

$(ECO3_BUILD)/patched.def: $(ECO3_BUILD)/16_eco3_patch.stamp
	$(call eco3_run,patch,$@)

# Timing before any wire is drawn: the released design extracted, and the
# patched one with its held nets extracted and its changed nets estimated
# from placement, each mode at both corners
ECO3_TIMES = released-func released-shift patched-func patched-shift

$(ECO3_BUILD)/reports/16_eco3_released_%.txt: $(ECO3_BUILD)/patched.def
	$(call eco3_run,time,$@,ECO3_TIME_DEF=$(ECO3_START) ECO3_TIME_LABEL=released ECO3_MODE=$* ECO3_PARASITICS=extracted,_released_$*)

$(ECO3_BUILD)/reports/16_eco3_patched_%.txt: $(ECO3_BUILD)/patched.def
	$(call eco3_run,time,$@,ECO3_TIME_DEF=$(ECO3_BUILD)/patched.def ECO3_TIME_LABEL=patched ECO3_MODE=$* ECO3_PARASITICS=patched ECO3_NETS=$(ECO3_BUILD)/patch_nets.txt,_patched_$*)

.PHONY: eco3-patch eco3-estimate
eco3-patch: $(ECO3_BUILD)/patched.def

eco3-estimate: $(foreach time,$(ECO3_TIMES),$(ECO3_BUILD)/reports/16_eco3_$(subst -,_,$(time)).txt)

# Equivalence of the patched netlist with main's RTL, before any wire: the
# spare flops take the names of the registers that they hold, so that the
# checker pairs them as it pairs every other register
$(ECO3_BUILD)/patched_named.v: $(ECO3_BUILD)/patched.def flow/eco3_rename.py
	python3 flow/eco3_rename.py $(ECO3_BUILD)/patch_registers.txt $(ECO3_BUILD)/patched.v $@

.PHONY: eco3-equivalence
eco3-equivalence: $(ECO3_BUILD)/patched_named.v
	@$(MAKE) --no-print-directory equivalence-netlist BUILD=$(ECO3_BUILD) EQUIVALENCE_NETLIST=$(ECO3_BUILD)/patched_named.v \
	    SS_LIBS="$(SLOW_LIBS)"

# Bad input: the stage refuses a start whose DEF is not the release's, here
# the final DEF of release 1.0's kit-update ECO
.PHONY: check-eco3-start-case check-eco3-patch-case
check-eco3-start-case: private CASE_WORK = $(ECO3_BUILD)/cases
check-eco3-start-case:
	@mkdir -p $(ECO3_BUILD)/cases
	@missed=0; \
	$(call own_case,eco3_other_start,FAIL eco3: .*SHA-256,ECO_STEP=patch RESULTS=$(ECO3_BUILD)/cases \
	    REPORTS=$(ECO3_BUILD)/cases KIT_UPDATE=$(ECO2_KIT) ECO3_START=$(R10_BUILD)/rrq_eco/final.def \
	    ECO3_PATCH=$(ECO3_PATCH) $(LAYOUT) flow/16_eco3.tcl); \
	[ $$missed -eq 0 ]

# Bad input: a patch whose copy flops of STATUS[2] and STATUS[3] take each
# other's hold bit must fail equivalence
check-eco3-patch-case: private CASE_WORK = $(ECO3_BUILD)/cases/patch
check-eco3-patch-case: $(ECO3_BUILD)/patched.def
	@rm -rf $(CASE_WORK) && mkdir -p $(CASE_WORK)/reports
	@cp $(ECO3_BUILD)/1_synth.v $(CASE_WORK)/ && cp -r $(ECO3_BUILD)/1_synth_stages $(CASE_WORK)/
	@sed -f $(CASES)/eco3_patch_swapped.txt.sed $(ECO3_PATCH) > $(CASE_WORK)/patch_mapped.txt
	@! cmp -s $(ECO3_PATCH) $(CASE_WORK)/patch_mapped.txt || { echo "case eco3_patch_swapped: the sed script changed nothing"; exit 1; }
	@ECO_STEP=patch RESULTS=$(CASE_WORK) REPORTS=$(CASE_WORK)/reports KIT_UPDATE=$(ECO2_KIT) \
	    ECO3_PATCH=$(CASE_WORK)/patch_mapped.txt $(LAYOUT) -log $(CASE_WORK)/patch.log flow/16_eco3.tcl > /dev/null 2>&1 \
	    || { tail -n 20 $(CASE_WORK)/patch.log; exit 1; }
	@python3 flow/eco3_rename.py $(ECO3_BUILD)/patch_registers.txt $(CASE_WORK)/patched.v $(CASE_WORK)/patched_named.v
	@missed=0; \
	$(call own_case,eco3_patch_swapped,equivalence: FAIL,$(MAKE) --no-print-directory equivalence-netlist \
	    BUILD=$(CASE_WORK) EQUIVALENCE_NETLIST=$(CASE_WORK)/patched_named.v SS_LIBS="$(SLOW_LIBS)"); \
	[ $$missed -eq 0 ]

# ======================================================================
# Held route
# ======================================================================

# Only the nets whose pins change are routed. Every other net is held as
# special wiring in a scratch design, and the routed nets are spliced into
# the patched DEF; a released net that only gains pins takes a grafted
# branch and keeps its old wires. The spliced DEF is routed once more with
# the same nets and must come back with no violation and no changed byte,
# because the router clears what it finds before it counts.
ECO3_HELD = $(ECO3_BUILD)/held

# step, scratch DEF, routed DEF, reports folder
define eco3_held_session
	HELD_STEP=$(1) HELD_DEF=$(2) HELD_ROUTED=$(3) HELD_REPORTS=$(4) HELD_NETS=$(ECO3_BUILD)/held_nets.txt \
	    $(LAYOUT) -log $(4)/held_$(1).log flow/held_route.tcl > /dev/null 2>&1 \
	    || { grep -h "^flow:" $(4)/held_$(1).log; tail -n 20 $(4)/held_$(1).log; exit 1; }; \
	grep -h "^flow:" $(4)/held_$(1).log
endef

$(ECO3_BUILD)/16_eco3_route.stamp: $(ECO3_BUILD)/patched.def FORCE
	$(call stamp,$(ECO3_BUILD)/patched.def $(ECO3_BUILD)/held_nets.txt flow/held_route.py flow/held_route.tcl \
	    flow/read_kit.tcl $(TECH_LEF),ROUTE_SIGNAL_LAYERS GRT_TRUNK_LAYERS GRT_LOWER_LAYERS GRT_LOWER_ADJUSTMENT \
	    GRT_UPPER_LAYERS GRT_UPPER_ADJUSTMENT DRT_END_ITERATION)

$(ECO3_BUILD)/routed.def: $(ECO3_BUILD)/16_eco3_route.stamp
	@echo "stage 16_eco3 route"
	@rm -rf $(ECO3_HELD) && mkdir -p $(ECO3_HELD)/second
	@start=$$SECONDS; \
	python3 flow/held_route.py scratch --def $(ECO3_BUILD)/patched.def --release $(ECO3_START) \
	    --nets $(ECO3_BUILD)/held_nets.txt --lef $(TECH_LEF) --out $(ECO3_HELD)/scratch.def && \
	$(call eco3_held_session,route,$(ECO3_HELD)/scratch.def,$(ECO3_HELD)/routed.def,$(ECO3_HELD)) && \
	python3 flow/held_route.py splice --def $(ECO3_BUILD)/patched.def --routed $(ECO3_HELD)/routed.def \
	    --nets $(ECO3_BUILD)/held_nets.txt --out $(ECO3_HELD)/spliced.def && \
	$(call eco3_held_session,check,$(ECO3_HELD)/spliced.def,,$(ECO3_HELD)) && \
	awk '!/^#/ {print $$1}' $(ECO3_BUILD)/held_nets.txt > $(ECO3_HELD)/second/nets.txt && \
	python3 flow/held_route.py scratch --def $(ECO3_HELD)/spliced.def --nets $(ECO3_HELD)/second/nets.txt \
	    --lef $(TECH_LEF) --out $(ECO3_HELD)/second/scratch.def > /dev/null && \
	$(call eco3_held_session,route,$(ECO3_HELD)/second/scratch.def,$(ECO3_HELD)/second/routed.def,$(ECO3_HELD)/second) && \
	python3 flow/held_route.py splice --def $(ECO3_HELD)/spliced.def --routed $(ECO3_HELD)/second/routed.def \
	    --nets $(ECO3_HELD)/second/nets.txt --out $(ECO3_HELD)/second/spliced.def > /dev/null && \
	python3 flow/held_route.py compare --unchanged --before $(ECO3_HELD)/spliced.def \
	    --after $(ECO3_HELD)/second/spliced.def --report $(ECO3_REPORTS)/16_eco3_second_route.txt && \
	python3 flow/held_route.py compare --before $(ECO3_START) --after $(ECO3_HELD)/spliced.def \
	    --nets $(ECO3_BUILD)/held_nets.txt --lef $(TECH_LEF) --report $(ECO3_REPORTS)/16_eco3_nets_routed.txt && \
	cp $(ECO3_HELD)/spliced.def $@ && \
	echo "stage 16_eco3 route took $$((SECONDS - start)) s"

# ======================================================================
# Final views and GDS
# ======================================================================

$(ECO3_BUILD)/16_eco3.stamp: $(ECO3_BUILD)/routed.def FORCE
	$(call stamp,$(ECO3_BUILD)/routed.def $(ECO3_COMMON),$(CORNER_VARS))

$(ECO3_BUILD)/16_eco3.odb: $(ECO3_BUILD)/16_eco3.stamp
	$(call eco3_run,final,$@)

$(ECO3_BUILD)/final.def $(ECO3_BUILD)/final.v: $(ECO3_BUILD)/16_eco3.odb ;

# Timing of the routed design, extracted, each mode at both corners
$(ECO3_BUILD)/reports/16_eco3_routed_%.txt: $(ECO3_BUILD)/16_eco3.odb
	$(call eco3_run,time,$@,ECO3_TIME_DEF=$(ECO3_BUILD)/final.def ECO3_TIME_LABEL=routed ECO3_MODE=$* ECO3_PARASITICS=extracted,_routed_$*)

$(ECO3_BUILD)/16_eco3_gds.stamp: $(ECO3_BUILD)/16_eco3.odb FORCE
	$(call stamp,flow/13_gds.py $(ECO3_BUILD)/final.def $(GDS_FILES) $(TECH_LEF) $(CELL_LEFS) \
	    $(LAYOUT_EXTRA_LEFS) $(MACRO_LEFS),$(GDS_VARS))

$(ECO3_BUILD)/final.gds: $(ECO3_BUILD)/16_eco3_gds.stamp
	@echo "stage 13_gds of the metal-only ECO"
	@start=$$SECONDS; \
	RESULTS=$(ECO3_BUILD) $(PYTHON_EXE) flow/13_gds.py > $(ECO3_LOGS)/13_gds.log 2>&1 \
	    || { grep -h "^flow:" $(ECO3_LOGS)/13_gds.log; tail -n 20 $(ECO3_LOGS)/13_gds.log; exit 1; }; \
	grep -h "^flow:" $(ECO3_LOGS)/13_gds.log; \
	echo "stage 13_gds of the metal-only ECO took $$((SECONDS - start)) s"

# The synthesized netlist is the level's files.synth, which sign-off's
# equivalence and gate-level runs read
.PHONY: eco3 eco3-timing
eco3: eco3-synth $(ECO3_BUILD)/final.gds eco3-timing

eco3-timing: $(ECO3_BUILD)/reports/16_eco3_routed_func.txt $(ECO3_BUILD)/reports/16_eco3_routed_shift.txt

# ======================================================================
# Hand-off views, sign-off and own checks of release 1.2
# ======================================================================

# Views of the metal-only ECO, in a folder of their own; the committed ones
# stand in views/rrq_eco3, beside those of releases 1.0 and 1.1.
ECO3_HANDOFF = HANDOFF_SOURCE=$(ECO3_BUILD) HANDOFF=$(ECO3_BUILD)/handoff HANDOFF_DB=$(ECO3_BUILD)/16_eco3.odb \
               HANDOFF_RULES=$(ECO2_KIT)/rcx_patterns.rules HANDOFF_COMMITTED=views/rrq_eco3

.PHONY: handoff-eco3 handoff-eco3-commit signoff-eco3 eco3-checks ci-eco3

handoff-eco3: eco3
	@$(MAKE) --no-print-directory handoff $(ECO3_HANDOFF)

handoff-eco3-commit: handoff-eco3
	@$(MAKE) --no-print-directory handoff-commit $(ECO3_HANDOFF)

signoff-eco3: handoff-eco3
	signoff run signoff/rrq_eco3.toml --out $(SIGNOFF_OUT)/eco3 -j 4 $(SIGNOFF_RECORD)

# Own checks of release 1.2: no banned cell, macros as released, the
# spares used and free, scan shift, four-state, internal checks, clocks,
# Vt share and utilization on the final views and sign-off's parasitics,
# and the bad inputs of each
ECO3_CHECKS = CHECK_NETLIST=$(ECO3_BUILD)/final.v CHECK_DEF=$(ECO3_BUILD)/final.def \
              CHECK_CLOCK_DESIGN=$(ECO3_BUILD)/final.def CHECK_RECORD= \
              CHECK_SPEF=$(SIGNOFF_OUT)/eco3/parasitics/SS.spef CHECK_WORK=$(ECO3_BUILD)/checks \
              ECO_BUILD=$(ECO3_BUILD) ECO_NETLIST=$(ECO3_BUILD)/final.v ECO_DEF=$(ECO3_BUILD)/final.def \
              ECO_BANNED=$(ECO2_BANNED) ECO_FROZEN_DEF=$(ECO3_START) \
              SPARE_DEF=$(ECO3_BUILD)/final.def SPARE_NETLIST=$(ECO3_BUILD)/final.v \
              SPARE_USED=$(ECO3_PATCH) SPARE_UNUSED_NETLIST=$(ECO3_START_NETLIST) \
              CHECK_FLOORPLAN=$(R10_BUILD)/rrq/2_floorplan.odb

eco3-checks: eco3
	$(MAKE) --no-print-directory -k check-eco-banned check-eco-macros check-eco-cases check-spares \
	    check-spares-cases check-scan check-x check-internal check-clock check-vt check-util \
	    check-eco3-start-case check-eco3-patch-case check-release-inputs-case check-release-1.1-inputs-case \
	    eco3-equivalence $(ECO3_CHECKS)

# Landing check of the metal-only ECO: both release trees against their
# manifests, release 1.0 to its kit-update ECO and release 1.1 to its final
# DEF, main's RTL synthesized and proved equal to itself, the patch mapped
# onto the spares, wired in and timed before routing, proved equal to the
# RTL, the case of a start that is not the release's, and the early
# sign-off of the patched DEF
ci-eco3: release-1.1-tree
	@$(MAKE) --no-print-directory check-release-inputs-case
	@$(MAKE) --no-print-directory check-release-1.1-inputs-case
	@$(MAKE) --no-print-directory -C $(R10_SRC) final THREADS=$(THREADS) > $(R10)/ci_final.log 2>&1 \
	    || { tail -n 20 $(R10)/ci_final.log; exit 1; }
	@$(MAKE) --no-print-directory -C $(R10_SRC) eco THREADS=$(THREADS) > $(R10)/ci_eco.log 2>&1 \
	    || { tail -n 20 $(R10)/ci_eco.log; exit 1; }
	@$(MAKE) --no-print-directory -C $(R11_SRC) build/rrq_eco2/final.def THREADS=$(THREADS) > $(R11)/ci_eco2.log 2>&1 \
	    || { tail -n 20 $(R11)/ci_eco2.log; exit 1; }
	@sum=$$(sha256sum $(ECO3_START) | cut -d' ' -f1); \
	if [ "$$sum" != "$(RELEASE_1_1_DEF_SHA256)" ]; then \
	    echo "release 1.1: rrq_eco2 final DEF has SHA-256 $$sum, the release recorded $(RELEASE_1_1_DEF_SHA256)"; exit 1; fi; \
	echo "release 1.1: rrq_eco2 final DEF matches the release (SHA-256 $$sum)"
	@$(MAKE) --no-print-directory eco3-synth
	@$(MAKE) --no-print-directory equivalence-netlist BUILD=$(ECO3_BUILD) EQUIVALENCE_NETLIST=$(ECO3_BUILD)/1_synth.v \
	    EQUIVALENCE_SCAN_TIED=1
	@$(MAKE) --no-print-directory eco3-estimate
	@$(MAKE) --no-print-directory check-eco3-start-case
	@$(MAKE) --no-print-directory eco3-equivalence
	signoff run -j $(THREADS) signoff/rrq_eco3.toml --early $(ECO3_BUILD)/patched.def --out $(SIGNOFF_OUT)/eco3-early

# Pictures of the metal-only ECO: the whole layout as for the earlier
# levels, and the patch's wires alone over the cells, whole and in the
# south-west where the register file stands
.PHONY: eco3-pictures
eco3-pictures: $(ECO3_BUILD)/final.def
	@RESULTS=$(ECO3_BUILD) $(PYTHON_EXE) flow/floorplan_picture.py > $(ECO3_LOGS)/floorplan_picture.log 2>&1 \
	    || { tail -n 20 $(ECO3_LOGS)/floorplan_picture.log; exit 1; }
	@RESULTS=$(ECO3_BUILD) PATCH_NETS=$(ECO3_BUILD)/held_nets.txt PATCH_AREA="10 0 70 70" QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/patch_picture.tcl > $(ECO3_LOGS)/patch_picture.log 2>&1 \
	    || { tail -n 20 $(ECO3_LOGS)/patch_picture.log; exit 1; }
	@echo "pictures: $(ECO3_BUILD)/floorplan.png $(ECO3_BUILD)/patch.png $(ECO3_BUILD)/patch_zoom.png"
