# ----------------------------------------------------------------------
# kit_update.mk
# Late kit release, its check and bad inputs
# ----------------------------------------------------------------------

.PHONY: kit-update check-kit-update check-kit-update-cases

KIT_UPDATE ?= build/kit_update

# ======================================================================
# Inputs
# ======================================================================

# Capacitance scale of the release; every other layer keeps the kit's
KIT_CAP_SCALE = M1-M3=1.10 M4-M7=1.06

KIT_VTS     = LVT RVT SLVT
KIT_LIBS    = $(foreach vt,$(KIT_VTS),$(call ss_libs,$(vt)))
KIT_SET_RC  = $(PLATFORM_DIR)/setRC.tcl
KIT_RULES   = $(PLATFORM_DIR)/rcx_patterns.rules
KIT_INPUTS  = flow/kit_update.py flow/read_kit.tcl $(KIT_LIBS) $(KIT_SET_RC) $(KIT_RULES) $(TECH_LEF)
KIT_OUTPUTS = $(addprefix $(KIT_UPDATE)/,banned_cells.txt banned_rules.txt setRC.tcl rcx_patterns.rules)

# ======================================================================
# Release
# ======================================================================

# The stamp holds one sum over the kit files, the script and the scale,
# so the outputs are written again only when one of them changes.
$(KIT_UPDATE)/kit_update.stamp: FORCE
	@mkdir -p $(@D)
	@{ md5sum $(KIT_INPUTS) | cut -d' ' -f1 && echo '$(KIT_CAP_SCALE)'; } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(KIT_OUTPUTS) &: $(KIT_UPDATE)/kit_update.stamp
	@python3 flow/kit_update.py --liberty $(KIT_LIBS) --set-rc $(KIT_SET_RC) --read-kit flow/read_kit.tcl \
	    --rules $(KIT_RULES) --tech-lef $(TECH_LEF) --scale $(KIT_CAP_SCALE) --out $(KIT_UPDATE) \
	    | tee $(KIT_UPDATE)/kit_update.log

kit-update: $(KIT_OUTPUTS)

# ======================================================================
# Check
# ======================================================================

# release folder
kit_update_check = python3 checks/kit_update_check.py $(1) --lib-dir $(LIB_DIR) --set-rc $(KIT_SET_RC) \
    --read-kit flow/read_kit.tcl --rules $(KIT_RULES) --scale $(KIT_CAP_SCALE)

check-kit-update: kit-update
	@$(call kit_update_check,$(KIT_UPDATE))

# ======================================================================
# Bad inputs
# ======================================================================

# Each case edits one output of a copy of the release. The cases keep a
# folder of their own, since check-own-cases clears its folder after its
# prerequisites have run.
KIT_CASE_WORK = $(CHECK_WORK)/kit_cases

# case, output file
define kit_case
	rm -rf $(KIT_CASE_WORK)/$(1) && cp -r $(KIT_UPDATE) $(KIT_CASE_WORK)/$(1) && \
	sed -f $(CASES)/$(1)$(suffix $(2)).sed $(KIT_UPDATE)/$(2) > $(KIT_CASE_WORK)/$(1)/$(2)
endef

check-kit-update-cases: CASE_WORK = $(KIT_CASE_WORK)
check-kit-update-cases: kit-update
	@mkdir -p $(KIT_CASE_WORK)
	@$(call kit_case,kit_banned_dropped,banned_cells.txt)
	@$(call kit_case,kit_rc_unscaled,setRC.tcl)
	@$(call kit_case,kit_rules_unscaled,rcx_patterns.rules)
	@missed=0; \
	$(call own_case,kit_banned_dropped,AOI333xp33_ASAP7_75t_SL missing,$(call kit_update_check,$(KIT_CASE_WORK)/kit_banned_dropped)); \
	$(call own_case,kit_rc_unscaled,M3 capacitance ratio,$(call kit_update_check,$(KIT_CASE_WORK)/kit_rc_unscaled)); \
	$(call own_case,kit_rules_unscaled,M4 at 0.024 capacitance ratio,$(call kit_update_check,$(KIT_CASE_WORK)/kit_rules_unscaled)); \
	echo "kit cases: $$((3 - missed)) seen failing, $$missed missed"; [ $$missed -eq 0 ]

check-own-cases: check-kit-update-cases
