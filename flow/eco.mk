# ----------------------------------------------------------------------
# eco.mk
# Kit-update ECO of the frozen routed design
# ----------------------------------------------------------------------

.PHONY: eco check-eco-banned check-eco-macros check-eco-cases

# ======================================================================
# Inputs and settings
# ======================================================================

# The frozen design is read, never built: its database is an input of the
# stamp alone, so that no ECO target starts the flow before it.
ECO_BUILD        ?= build/rrq_eco
ECO_REPORTS       = $(ECO_BUILD)/reports
ECO_LOGS          = $(ECO_BUILD)/logs
export KIT_UPDATE ?= build/kit_update
export ECO_START  ?= $(BUILD)/12_final.odb
ECO_FROZEN_DEF   ?= $(BUILD)/final.def

ECO_KIT = $(addprefix $(KIT_UPDATE)/,banned_cells.txt banned_rules.txt setRC.tcl rcx_patterns.rules)

# Repair
# The repair times the global routes of the edited nets, as at global
# route, and keeps the margins of that stage for the detailed route. A
# round that leaves setup or hold failing at either corner is followed by
# another on its new routes.
export ECO_SETUP_MARGIN  = 5
export ECO_HOLD_MARGIN   = 10
export ECO_REPAIR_ROUNDS = 3

ECO_VARS = ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_REPAIR_ROUNDS DONT_USE

# The stamps keep their reports and logs in the ECO's folder, and the
# prerequisites of its files keep their own.
$(ECO_BUILD)/%: private REPORTS = $(ECO_REPORTS)
$(ECO_BUILD)/%: private LOGS    = $(ECO_LOGS)

# ======================================================================
# 14 ECO
# ======================================================================

ECO_COMMON = flow/14_eco.tcl $(FLOW_COMMON) $(CORNER_COMMON)

# step, checkpoint written
define eco_run
	@echo "stage 14_eco $(1)"
	@start=$$SECONDS; \
	ECO_STEP=$(1) RESULTS=$(ECO_BUILD) REPORTS=$(ECO_REPORTS) $(LAYOUT) -log $(ECO_LOGS)/14_eco_$(1).log flow/14_eco.tcl > /dev/null 2>&1 \
	    || { grep -h "^flow:" $(ECO_LOGS)/14_eco_$(1).log; tail -n 20 $(ECO_LOGS)/14_eco_$(1).log; exit 1; }; \
	grep -h "^flow:" $(ECO_LOGS)/14_eco_$(1).log; \
	test -f $(2) || { echo "stage 14_eco $(1) wrote no $(2)"; exit 1; }; \
	echo "stage 14_eco $(1) took $$((SECONDS - start)) s"
endef

# Edits, repair and global routes
$(ECO_BUILD)/14_eco_place.stamp: $(ECO_KIT) FORCE
	$(call stamp,$(ECO_START) $(ECO_KIT) $(ECO_COMMON),$(CORNER_VARS) $(ECO_VARS) $(GRT_VARS))

$(ECO_BUILD)/14_eco_place.odb: $(ECO_BUILD)/14_eco_place.stamp
	$(call eco_run,place,$@)

# Detailed routes
$(ECO_BUILD)/14_eco_route.stamp: $(ECO_BUILD)/14_eco_place.odb FORCE
	$(call stamp,$(ECO_BUILD)/14_eco_place.odb $(ECO_COMMON),$(CORNER_VARS) $(DRT_VARS))

$(ECO_BUILD)/14_eco_route.odb: $(ECO_BUILD)/14_eco_route.stamp
	$(call eco_run,route,$@)

# Fill, views and the ECO's report
$(ECO_BUILD)/14_eco.stamp: $(ECO_BUILD)/14_eco_route.odb FORCE
	$(call stamp,$(ECO_BUILD)/14_eco_route.odb $(ECO_KIT) $(ECO_COMMON),$(CORNER_VARS) $(FILL_VARS) FP_TAP_CELL)

$(ECO_BUILD)/14_eco.odb: $(ECO_BUILD)/14_eco.stamp
	$(call eco_run,final,$@)

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v: $(ECO_BUILD)/14_eco.odb ;

# GDS
$(ECO_BUILD)/14_eco_gds.stamp: $(ECO_BUILD)/14_eco.odb FORCE
	$(call stamp,flow/13_gds.py $(ECO_BUILD)/final.def $(GDS_FILES) $(TECH_LEF) $(CELL_LEFS) \
	    $(LAYOUT_EXTRA_LEFS) $(MACRO_LEFS),$(GDS_VARS))

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/14_eco_gds.stamp
	@echo "stage 13_gds of the ECO"
	@start=$$SECONDS; \
	RESULTS=$(ECO_BUILD) $(PYTHON_EXE) flow/13_gds.py > $(ECO_LOGS)/13_gds.log 2>&1 \
	    || { grep -h "^flow:" $(ECO_LOGS)/13_gds.log; tail -n 20 $(ECO_LOGS)/13_gds.log; exit 1; }; \
	grep -h "^flow:" $(ECO_LOGS)/13_gds.log; \
	echo "stage 13_gds of the ECO took $$((SECONDS - start)) s"

eco: $(ECO_BUILD)/final.gds

# ======================================================================
# ECO checks
# ======================================================================

# The ECO's views by default; each can be given on make's command line
ECO_NETLIST ?= $(ECO_BUILD)/final.v
ECO_DEF     ?= $(ECO_BUILD)/final.def
ECO_BANNED  ?= $(KIT_UPDATE)/banned_cells.txt

check-eco-banned:
	@python3 checks/eco_banned.py --banned $(ECO_BANNED) --netlist $(ECO_NETLIST) --def $(ECO_DEF)

check-eco-macros:
	@python3 checks/eco_macros.py --frozen $(ECO_FROZEN_DEF) --def $(ECO_DEF) --lef $(MACRO_LEFS)

# Bad inputs
# Each case is a copy of the ECO's views or banned list, spoiled by its
# sed script, that its check must refuse.
check-eco-cases: private CASE_WORK = $(ECO_BUILD)/cases
check-eco-cases:
	@rm -rf $(CASE_WORK) && mkdir -p $(CASE_WORK)
	@sed -f $(CASES)/eco_banned_netlist.v.sed $(ECO_NETLIST) > $(CASE_WORK)/eco_banned_netlist.v
	@sed -f $(CASES)/eco_banned_def.def.sed $(ECO_DEF) > $(CASE_WORK)/eco_banned_def.def
	@sed -f $(CASES)/eco_banned_list_empty.txt.sed $(ECO_BANNED) > $(CASE_WORK)/eco_banned_list_empty.txt
	@sed -f $(CASES)/eco_macro_moved.def.sed $(ECO_DEF) > $(CASE_WORK)/eco_macro_moved.def
	@missed=0; \
	$(call own_case,eco_banned_netlist,eco_banned: FAIL .*netlist,python3 checks/eco_banned.py \
	    --banned $(ECO_BANNED) --netlist $(CASE_WORK)/eco_banned_netlist.v --def $(ECO_DEF)); \
	$(call own_case,eco_banned_def,eco_banned: FAIL .*DEF,python3 checks/eco_banned.py \
	    --banned $(ECO_BANNED) --netlist $(ECO_NETLIST) --def $(CASE_WORK)/eco_banned_def.def); \
	$(call own_case,eco_banned_list_empty,eco_banned: FAIL .*no cell,python3 checks/eco_banned.py \
	    --banned $(CASE_WORK)/eco_banned_list_empty.txt --netlist $(ECO_NETLIST) --def $(ECO_DEF)); \
	$(call own_case,eco_macro_moved,eco_macros: FAIL,python3 checks/eco_macros.py \
	    --frozen $(ECO_FROZEN_DEF) --def $(CASE_WORK)/eco_macro_moved.def --lef $(MACRO_LEFS)); \
	echo "eco cases: $$((4 - missed)) seen failing, $$missed missed"; [ $$missed -eq 0 ]
