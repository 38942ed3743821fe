# ----------------------------------------------------------------------
# eco3.mk
# Releases 1.1 and 1.2, each built in its own tree
# ----------------------------------------------------------------------

.PHONY: release-1.1 release-1.1-tree check-release-1.1-inputs check-release-1.1-inputs-case \
        release-1.1-manifest signoff-1.1 checks-1.1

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
	$(RELEASE_ENV) $(MAKE) -C $(R11_SRC) --no-print-directory eco2 handoff-eco2 THREADS=$(THREADS)
	@sum=$$(sha256sum $(R11_BUILD)/rrq_eco2/final.def | cut -d' ' -f1); \
	if [ "$$sum" != "$(RELEASE_1_1_DEF_SHA256)" ]; then \
	    echo "release 1.1: rrq_eco2 final DEF has SHA-256 $$sum, the release recorded $(RELEASE_1_1_DEF_SHA256)"; exit 1; fi; \
	echo "release 1.1: rrq_eco2 final DEF matches the release (SHA-256 $$sum)"

# Sign-off of the release-1.1 level as released, in the release's tree
signoff-1.1: release-1.1
	cd $(R11_SRC) && $(RELEASE_ENV) signoff run signoff/rrq_eco2.toml --out build/signoff/eco2 -j 4 $(SIGNOFF_RECORD)

# Own checks of release 1.1 in its tree: those of its eco2-checks, on the
# views and sign-off's parasitics, with the tree's paths. ECO_BUILD names
# a folder below the checks' for the reason given at main's eco2-checks;
# the tree's own eco2-checks sets it to the level's folder.
R11_CHECK_TARGETS = check-eco-banned check-eco-macros check-eco-cases check-spares check-spares-cases \
                    check-scan check-x check-internal check-clock check-vt check-util \
                    check-eco2-start-case check-release-inputs-case
R11_CHECKS        = CHECK_NETLIST=build/rrq_eco2/final.v CHECK_DEF=build/rrq_eco2/final.def \
                    CHECK_CLOCK_DESIGN=build/rrq_eco2/final.def CHECK_RECORD= \
                    CHECK_SPEF=build/signoff/eco2/parasitics/SS.spef CHECK_WORK=build/rrq_eco2/checks \
                    ECO_BUILD=build/rrq_eco2/checks/eco ECO_NETLIST=build/rrq_eco2/final.v \
                    ECO_DEF=build/rrq_eco2/final.def \
                    ECO_BANNED=build/release-1.0/src/build/kit_update/banned_cells.txt \
                    ECO_FROZEN_DEF=build/release-1.0/src/build/rrq_eco/final.def \
                    SPARE_DEF=build/rrq_eco2/final.def SPARE_NETLIST=build/rrq_eco2/final.v \
                    CHECK_FLOORPLAN=build/release-1.0/src/build/rrq/2_floorplan.odb

checks-1.1: release-1.1
	$(RELEASE_ENV) $(MAKE) -C $(R11_SRC) --no-print-directory -k $(R11_CHECK_TARGETS) $(R11_CHECKS)

# ======================================================================
# Release 1.2
# ======================================================================

.PHONY: release-1.2 release-1.2-tree check-release-1.2-inputs check-release-1.2-inputs-case \
        release-1.2-manifest signoff-1.2 eco3-checks ci-eco3 eco3-pictures

# The metal-only ECO of release 1.2 is built in the release commit's own
# tree, on main's builds of releases 1.0 and 1.1, so that no edit on main
# can change the level handed over.
RELEASE_1_2            = 863163e66ad6154ef86d9213cea121199e93f2f3
RELEASE_1_2_DEF_SHA256 = fcd9ed262b00f27bc4623d90c919f16ed121f2d03e45f71abe4557d3f1d3fbaa
RELEASE_1_2_MANIFEST   = flow/release_1.2.sha256

R12      ?= build/release-1.2
R12_SRC   = $(R12)/src
R12_BUILD = $(R12_SRC)/build

$(R12_SRC)/.commit: FORCE
	@if [ "$$(cat $@ 2>/dev/null)" = $(RELEASE_1_2) ] && python3 checks/release_inputs.py \
	        --manifest $(RELEASE_1_2_MANIFEST) --tree $(R12_SRC) > /dev/null; then exit 0; fi; \
	rm -rf $(R12_SRC) && mkdir -p $(R12_SRC); \
	git cat-file -e $(RELEASE_1_2)^{commit} 2>/dev/null \
	    || { echo "release 1.2: commit $(RELEASE_1_2) is not in this clone"; exit 1; }; \
	echo "release 1.2: tree of $(RELEASE_1_2) taken into $(R12_SRC)"; \
	git archive $(RELEASE_1_2) | tar -x -C $(R12_SRC) && \
	python3 checks/release_inputs.py --manifest $(RELEASE_1_2_MANIFEST) --tree $(R12_SRC) && \
	echo $(RELEASE_1_2) > $@

# The tree's release-1.0 and release-1.1 folders are main's
$(R12_BUILD)/release-1.0: $(R12_SRC)/.commit
	@mkdir -p $(R12_BUILD)
	@ln -sfn $(abspath $(R10)) $@

$(R12_BUILD)/release-1.1: $(R12_SRC)/.commit
	@mkdir -p $(R12_BUILD)
	@ln -sfn $(abspath $(R11)) $@

# Main checks both earlier trees first: the tree's own rules for them
# delete a tree that fails its manifest, and cannot take it again when
# build/ lies outside the clone.
release-1.2-tree: $(R10_SRC)/.commit release-1.1-tree $(R12_SRC)/.commit $(R12_BUILD)/release-1.0 \
                  $(R12_BUILD)/release-1.1

check-release-1.2-inputs:
	@python3 checks/release_inputs.py --manifest $(RELEASE_1_2_MANIFEST) --tree $(R12_SRC)

# Bad input: one byte of the release's patch changed in a copy
check-release-1.2-inputs-case: private CASE_WORK = $(R12)/case_logs
check-release-1.2-inputs-case: $(R12_SRC)/.commit
	@mkdir -p $(R12)/case_logs
	@rm -rf $(R12)/case && mkdir -p $(R12)/case
	@find $(R12_SRC) -mindepth 1 -maxdepth 1 ! -name build -exec cp -r {} $(R12)/case/ \;
	@sed -i '0,/near=spare_g01_sdfhx1_0/s//near=spare_g01_sdfhx1_1/' $(R12)/case/flow/eco3_patch.txt
	@missed=0; \
	$(call own_case,release_1.2_input_changed,release_inputs: FAIL .*flow/eco3_patch.txt,python3 checks/release_inputs.py \
	    --manifest $(RELEASE_1_2_MANIFEST) --tree $(R12)/case); \
	[ $$missed -eq 0 ]

# Written once from the release commit; the committed copy is checked
release-1.2-manifest:
	@rm -rf $(R12)/manifest && mkdir -p $(R12)/manifest
	git archive $(RELEASE_1_2) | tar -x -C $(R12)/manifest
	python3 checks/release_inputs.py --write --manifest $(RELEASE_1_2_MANIFEST) --tree $(R12)/manifest \
	    --commit $(RELEASE_1_2) --generator "make release-1.2-manifest"

# The start, release 1.1's final DEF, is built in its own tree when it is
# missing; the tree's patch step holds it to the release's checksum.
$(R11_BUILD)/rrq_eco2/final.def: | release-1.1-tree
	@$(MAKE) --no-print-directory release-1.1

# The metal-only ECO to GDS and its hand-off views, in the release's tree
# with its own makefile, and its final DEF held to the release's checksum
release-1.2: release-1.2-tree $(R11_BUILD)/rrq_eco2/final.def
	$(RELEASE_ENV) $(MAKE) -C $(R12_SRC) --no-print-directory eco3 handoff-eco3 THREADS=$(THREADS)
	@def=$(R12_BUILD)/rrq_eco3/final.def; \
	test -f $$def || { echo "release 1.2: the build wrote no $$def"; exit 1; }; \
	sum=$$(sha256sum $$def | cut -d' ' -f1); \
	if [ "$$sum" != "$(RELEASE_1_2_DEF_SHA256)" ]; then \
	    echo "release 1.2: rrq_eco3 final DEF has SHA-256 $$sum, the release recorded $(RELEASE_1_2_DEF_SHA256)"; exit 1; fi; \
	echo "release 1.2: rrq_eco3 final DEF matches the release (SHA-256 $$sum)"

# Sign-off of the release-1.2 level as released, in the release's tree
signoff-1.2: release-1.2
	cd $(R12_SRC) && $(RELEASE_ENV) signoff run signoff/rrq_eco3.toml --out build/signoff/eco3 -j 4 $(SIGNOFF_RECORD)

# Own checks of release 1.2 in its tree: those of its eco3-checks, with the
# tree's paths and ECO_BUILD below the checks' folder as for release 1.1,
# and the case of a changed release file. The equivalence run of the
# patched netlist takes the level's folder as BUILD, which meets eco3.mk's
# rules for the same views, so ECO3_BUILD moves aside for that run alone;
# the tree expands its own SLOW_LIBS.
R12_CHECK_TARGETS = check-eco-banned check-eco-macros check-eco-cases check-spares check-spares-cases \
                    check-scan check-x check-internal check-clock check-vt check-util \
                    check-eco3-start-case check-eco3-patch-case check-release-inputs-case \
                    check-release-1.1-inputs-case build/rrq_eco3/patched_named.v
R12_CHECKS        = CHECK_NETLIST=build/rrq_eco3/final.v CHECK_DEF=build/rrq_eco3/final.def \
                    CHECK_CLOCK_DESIGN=build/rrq_eco3/final.def CHECK_RECORD= \
                    CHECK_SPEF=build/signoff/eco3/parasitics/SS.spef CHECK_WORK=build/rrq_eco3/checks \
                    ECO_BUILD=build/rrq_eco3/checks/eco ECO_NETLIST=build/rrq_eco3/final.v \
                    ECO_DEF=build/rrq_eco3/final.def \
                    ECO_BANNED=build/release-1.0/src/build/kit_update/banned_cells.txt \
                    ECO_FROZEN_DEF=build/release-1.1/src/build/rrq_eco2/final.def \
                    SPARE_DEF=build/rrq_eco3/final.def SPARE_NETLIST=build/rrq_eco3/final.v \
                    SPARE_USED=build/rrq_eco3/patch_mapped.txt \
                    SPARE_UNUSED_NETLIST=build/release-1.1/src/build/rrq_eco2/final.v \
                    CHECK_FLOORPLAN=build/release-1.0/src/build/rrq/2_floorplan.odb
R12_EQUIVALENCE   = BUILD=build/rrq_eco3 EQUIVALENCE_NETLIST=build/rrq_eco3/patched_named.v \
                    SS_LIBS='$$(SLOW_LIBS)' ECO3_BUILD=build/rrq_eco3/checks/eco3

eco3-checks: release-1.2
	@failed=0; \
	$(RELEASE_ENV) $(MAKE) -C $(R12_SRC) --no-print-directory -k $(R12_CHECK_TARGETS) $(R12_CHECKS) \
	    || failed=$$((failed + 1)); \
	$(RELEASE_ENV) $(MAKE) -C $(R12_SRC) --no-print-directory equivalence-netlist $(R12_EQUIVALENCE) \
	    || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory check-release-1.2-inputs-case || failed=$$((failed + 1)); \
	echo "release 1.2 checks: $$failed of 3 parts failed"; [ $$failed -eq 0 ]

# Landing check of the metal-only ECO: release 1.2's own, run in its tree,
# and the case of a changed release-1.2 file
ci-eco3: release-1.2-tree
	@$(MAKE) --no-print-directory check-release-1.2-inputs-case
	@$(RELEASE_ENV) $(MAKE) -C $(R12_SRC) --no-print-directory ci-eco3 THREADS=$(THREADS)

# Pictures of the metal-only ECO, in the release's tree
eco3-pictures: release-1.2
	@$(RELEASE_ENV) $(MAKE) -C $(R12_SRC) --no-print-directory eco3-pictures
