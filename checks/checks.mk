# ----------------------------------------------------------------------
# checks.mk
# Own checks of netlist, layout and RTL
# ----------------------------------------------------------------------

.PHONY: own-checks check-scan check-x check-x-rtl check-x-netlist check-clock \
        check-vt check-util check-own-cases check-internal floorplan-def \
        check-spares check-spares-cases check-wire check-wire-cases

own-checks: check-scan check-x check-internal check-clock check-vt check-util

# ======================================================================
# Inputs
# ======================================================================

# The placed design until the routed one exists; each can be given on
# make's command line, for example CHECK_NETLIST=build/rrq/final.v.
CHECK_WORK         ?= $(BUILD)/checks
CHECK_NETLIST      ?= $(BUILD)/7_detail_place.v
CHECK_RECORD       ?= $(REPORTS)/6_scan_chains.json
CHECK_DEF          ?= $(BUILD)/placed.def
CHECK_CLOCK_DESIGN ?= $(BUILD)/7_detail_place.odb
CHECK_SPEF         ?=
CHECK_SDC          ?= $(SDC_FUNC)
CHECK_FLOORPLAN    ?= $(BUILD)/2_floorplan.odb

# Views of all three Vts, so that a netlist after any repair or ECO reads
CHECK_VTS  = LVT RVT SLVT
CHECK_LIBS = $(foreach vt,$(CHECK_VTS),$(call ss_libs,$(vt))) $(MACRO_LIBS)
CHECK_LEFS = $(TECH_LEF) $(MACRO_LEFS) \
             $(foreach vt,$(CHECK_VTS),$(LEF_DIR)/asap7sc7p5t_28_$(VT_SUFFIX_$(vt))_1x_220121a.lef)

MACRO_MODELS = $(wildcard rtl/models/*.sv)
ICG_MODEL    = tb/cells/icg_model.sv
CELL_MODELS  = $(CHECK_WORK)/cells.v

# ======================================================================
# Cell models
# ======================================================================

# Functions of every cell from Liberty, with flops on nonblocking
# assignments, so that a flop behind a clock gate or a tree buffer takes
# the old value of its neighbour. Liberty gives the clock gates no
# function: each takes the clock gate model under its own name.
$(CELL_MODELS): $(ICG_MODEL)
	@mkdir -p $(@D)
	@TMPDIR=/tmp yosys -q -p "$(foreach lib,$(filter-out $(MACRO_LIBS),$(CHECK_LIBS)),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.new" \
	    > $(CHECK_WORK)/cells.log 2>&1 || { tail -n 20 $(CHECK_WORK)/cells.log; exit 1; }
	@for cell in $$(zcat -f $(foreach lib,$(CHECK_LIBS),$(if $(findstring _SEQ_,$(lib)),$(lib))) | grep -o 'cell *( *ICG[A-Za-z0-9_]*' | sed 's/.*( *//'); do \
	    sed "s/ICGx1_ASAP7_75t_R/$$cell/" $(ICG_MODEL); \
	done >> $@.new
	@mv $@.new $@

# ======================================================================
# Scan shift
# ======================================================================

# netlist, work folder, stitch record
scan_shift = python3 checks/scan_shift.py $(1) --models $(CELL_MODELS) $(MACRO_MODELS) \
    $(if $(3),--record $(3)) --work $(2) --simulate '$(SIMULATE)'

check-scan: $(CELL_MODELS)
	@$(call scan_shift,$(CHECK_NETLIST),$(CHECK_WORK)/scan,$(CHECK_RECORD))

# ======================================================================
# Four-state reset
# ======================================================================

check-x: check-x-rtl check-x-netlist

# label, sources, plusargs, work folder
four_state = python3 checks/four_state.py --label $(1) --sources $(2) --plusargs $(3) \
    --work $(4) --simulate '$(SIMULATE)'

# scan_out is tied low in the RTL and driven by the chains in the netlist
check-x-rtl:
	@$(call four_state,rtl,$(RTL_FILES) $(MACRO_MODELS) $(ICG_MODEL),+scan_tied,$(CHECK_WORK)/x)

check-x-netlist: $(CELL_MODELS)
	@$(call four_state,netlist,$(CELL_MODELS) $(MACRO_MODELS) $(CHECK_NETLIST),,$(CHECK_WORK)/x)

# ======================================================================
# Internal checks
# ======================================================================

# The testbench's checks on state inside the design, which the sign-off
# runs leave out because their bench sees the ports only. Every run of the
# bench is made unless INTERNAL_RUNS gives run numbers from 1.
INTERNAL_RUNS ?=

# sources, work folder, run numbers
internal_checks = python3 checks/internal_checks.py --sources $(1) --work $(2) \
    --define RRQ_INTERNAL_CHECKS --design design.json $(if $(3),--runs $(3)) --simulate '$(SIMULATE)'

check-internal:
	@$(call internal_checks,$(RTL_FILES) $(MACRO_MODELS) $(ICG_MODEL),$(CHECK_WORK)/internal,$(INTERNAL_RUNS))

# ======================================================================
# Clock tree
# ======================================================================

# The frozen design keeps its own targets; the ECO's run passes the limits
CLOCK_MAX_LATENCY   ?= 320
CLOCK_MAX_SKEW      ?= 70
CLOCK_LIMIT_LATENCY  = 350
CLOCK_LIMIT_SKEW     = 80

# design, work folder
clock_report = mkdir -p $(2) && \
    CLOCK_DESIGN=$(1) CLOCK_SDC=$(CHECK_SDC) CLOCK_SPEF=$(CHECK_SPEF) \
    CLOCK_LEFS="$(CHECK_LEFS)" CLOCK_LIBS="$(CHECK_LIBS)" \
    CLOCK_MAX_LATENCY=$(CLOCK_MAX_LATENCY) CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) \
    CLOCK_LIMIT_LATENCY=$(CLOCK_LIMIT_LATENCY) CLOCK_LIMIT_SKEW=$(CLOCK_LIMIT_SKEW) \
    $(LAYOUT) -log $(2)/clock_report.log checks/clock_report.tcl > /dev/null 2>&1; \
    status=$$?; grep -h "^clock_report:" $(2)/clock_report.log \
    || echo "clock_report: FAIL no report, see $(2)/clock_report.log"; exit $$status

check-clock:
	@$(call clock_report,$(CHECK_CLOCK_DESIGN),$(CHECK_WORK)/clock)

# ======================================================================
# Vt share and utilization
# ======================================================================

check-vt:
	@python3 checks/vt_share.py $(CHECK_NETLIST) --max-slvt 0.35

# The floorplan is held to the frozen core and reports the starting
# utilization of the current netlist, which a change after the freeze may
# move by up to 2 points; the placed or final DEF is only reported. The
# floorplan's DEF is written at each run, so the check never starts the
# flow.
FROZEN_CORE = 238.14x119.34

check-util: floorplan-def
	@python3 checks/utilization.py $(CHECK_WORK)/floorplan.def --lef $(CHECK_LEFS) --core $(FROZEN_CORE) --target 0.53 --tolerance 0.02
	@python3 checks/utilization.py $(CHECK_DEF) --lef $(CHECK_LEFS)

floorplan-def:
	@mkdir -p $(CHECK_WORK)
	@printf 'read_db %s\nwrite_def %s\n' $(CHECK_FLOORPLAN) $(CHECK_WORK)/floorplan.def > $(CHECK_WORK)/floorplan_def.tcl
	@$(LAYOUT) -log $(CHECK_WORK)/floorplan_def.log $(CHECK_WORK)/floorplan_def.tcl > /dev/null 2>&1 \
	    || { echo "utilization: FAIL cannot write the floorplan DEF from $(CHECK_FLOORPLAN)"; exit 1; }

# ======================================================================
# Bad inputs
# ======================================================================

# A case passes when its check fails with the expected message
CASES = tests/cases
CASE_WORK = $(CHECK_WORK)/cases

define own_case
	log=$(CASE_WORK)/$(1).log; \
	if $(3) > $$log 2>&1; then echo "case $(1): MISS, the check passed"; missed=$$((missed + 1)); \
	elif grep -q -E -- '$(2)' $$log; then echo "case $(1): seen failing ($$(grep -m1 -E -- '$(2)' $$log))"; \
	else echo "case $(1): MISS, failed without '$(2)', see $$log"; missed=$$((missed + 1)); fi
endef

check-own-cases: $(CELL_MODELS) floorplan-def
	@rm -rf $(CASE_WORK) && mkdir -p $(CASE_WORK)
	@sed -f $(CASES)/scan_chain_cut.v.sed $(CHECK_NETLIST) > $(CASE_WORK)/scan_chain_cut.v
	@awk -f $(CASES)/scan_flops_swapped.v.awk $(CHECK_NETLIST) $(CHECK_NETLIST) > $(CASE_WORK)/scan_flops_swapped.v
	@sed -f $(CASES)/four_state_reset_removed.sv.sed rtl/rrq_mem_if.sv > $(CASE_WORK)/rrq_mem_if.sv
	@sed -f $(CASES)/vt_slvt_heavy.v.sed $(CHECK_NETLIST) > $(CASE_WORK)/vt_slvt_heavy.v
	@sed -f $(CASES)/utilization_core_cut.def.sed $(CHECK_WORK)/floorplan.def > $(CASE_WORK)/utilization_core_cut.def
	@missed=0; \
	$(call own_case,scan_chain_cut,scan_shift: FAIL,$(call scan_shift,$(CASE_WORK)/scan_chain_cut.v,$(CASE_WORK)/scan_chain_cut,$(CHECK_RECORD))); \
	$(call own_case,scan_flops_swapped,scan_shift: FAIL,$(call scan_shift,$(CASE_WORK)/scan_flops_swapped.v,$(CASE_WORK)/scan_flops_swapped,)); \
	$(call own_case,four_state_reset_removed,mem_rsp_ready unknown in [1-9],$(call four_state,rtl,$(patsubst rtl/rrq_mem_if.sv,$(CASE_WORK)/rrq_mem_if.sv,$(RTL_FILES)) $(MACRO_MODELS) $(ICG_MODEL),+scan_tied,$(CASE_WORK)/four_state_reset_removed)); \
	$(call own_case,clock_no_tree,clock_report: FAIL no clock tree,($(call clock_report,$(BUILD)/7_detail_place.odb,$(CASE_WORK)/clock_no_tree))); \
	$(call own_case,vt_slvt_heavy,vt_share: FAIL,python3 checks/vt_share.py $(CASE_WORK)/vt_slvt_heavy.v); \
	$(call own_case,utilization_core_cut,utilization: FAIL,python3 checks/utilization.py \
	    $(CASE_WORK)/utilization_core_cut.def --lef $(CHECK_LEFS) --core $(FROZEN_CORE) --target 0.53 --tolerance 0.02); \
	echo "own cases: $$((6 - missed)) seen failing, $$missed missed"; [ $$missed -eq 0 ]

# ======================================================================
# Wire length
# ======================================================================

# Routed length of the functional ECO against the released design that it
# starts from, with the new nets split by name prefix
WIRE_BEFORE ?= $(R10_BUILD)/rrq_eco/final.def
WIRE_AFTER  ?= $(ECO2_BUILD)/final.def
WIRE_GROUPS ?= eco2_ spare_

# before DEF, after DEF
wire_compare = python3 checks/wire_compare.py $(1) $(2) $(foreach prefix,$(WIRE_GROUPS),--group $(prefix))

check-wire:
	@$(call wire_compare,$(WIRE_BEFORE),$(WIRE_AFTER))

check-wire-cases: private CASE_WORK = $(CHECK_WORK)/wire_cases
check-wire-cases:
	@rm -rf $(CASE_WORK) && mkdir -p $(CASE_WORK)
	@sed -f $(CASES)/wire_compare_unparsed.def.sed $(WIRE_AFTER) > $(CASE_WORK)/wire_compare_unparsed.def
	@missed=0; \
	$(call own_case,wire_compare_truncated,wire_compare: FAIL .*cut short,$(call wire_compare,$(WIRE_BEFORE),$(CASES)/wire_compare_truncated.def)); \
	$(call own_case,wire_compare_unparsed,wire_compare: FAIL .*unparsed line,$(call wire_compare,$(WIRE_BEFORE),$(CASE_WORK)/wire_compare_unparsed.def)); \
	$(call own_case,wire_compare_missing,wire_compare: FAIL cannot read,$(call wire_compare,$(WIRE_BEFORE),$(CASE_WORK)/missing.def)); \
	echo "wire cases: $$((3 - missed)) seen failing, $$missed missed"; [ $$missed -eq 0 ]

# ======================================================================
# Spare cells
# ======================================================================

# The views of a design with spares, given on make's command line. The
# grid and focus must be those that placed the spares, which read the
# same names from the environment.
SPARE_DEF          ?= $(ECO_BUILD)/final.def
SPARE_NETLIST      ?= $(ECO_BUILD)/final.v
SPARE_GRID         ?= 6x3
SPARE_FOCUS        ?= u_flip_tracker* u_issue* u_bias_cache*
SPARE_FOCUS_WEIGHT ?= 4

# A metal-only ECO's mapped patch names the spares in use
SPARE_USED         ?=
SPARE_UNUSED_NETLIST ?=

# DEF, netlist
spare_check = python3 checks/spare_check.py --def $(1) --netlist $(2) --grid $(SPARE_GRID) \
    --focus '$(SPARE_FOCUS)' --focus-weight $(SPARE_FOCUS_WEIGHT) $(if $(SPARE_USED),--used $(SPARE_USED)) \
    $(if $(SPARE_FLOP_MIN),--flop-min $(SPARE_FLOP_MIN) --corner-bins '$(SPARE_CORNER_BINS)' --corner-flops $(SPARE_CORNER_FLOPS))

check-spares:
	@$(call spare_check,$(SPARE_DEF),$(SPARE_NETLIST))

check-spares-cases: private CASE_WORK = $(CHECK_WORK)/spare_cases
check-spares-cases:
	@rm -rf $(CASE_WORK) && mkdir -p $(CASE_WORK)
	@sed -f $(CASES)/spare_input_signal.v.sed $(SPARE_NETLIST) > $(CASE_WORK)/spare_input_signal.v
	@missed=0; \
	$(call own_case,spare_input_signal,spare_check: FAIL .*on rst_n,$(call spare_check,$(SPARE_DEF),$(CASE_WORK)/spare_input_signal.v)); \
	$(if $(SPARE_USED),$(call own_case,spare_used_tied,spare_check: FAIL .*used spare .* still tied,$(call spare_check,$(SPARE_DEF),$(SPARE_UNUSED_NETLIST)));) \
	$(if $(SPARE_FLOP_MIN),$(call own_case,spare_corner_short,spare_check: FAIL .*spare flops$(comma) at least,$(call spare_check,$(SPARE_DEF),$(SPARE_NETLIST)) --corner-flops 4);) \
	echo "spare cases: $$(($(if $(SPARE_USED),2,1) + $(if $(SPARE_FLOP_MIN),1,0) - missed)) seen failing, $$missed missed"; [ $$missed -eq 0 ]

# ======================================================================
# Drop-in figures
# ======================================================================

# The mean clock arrival at the port registers, which the chip balances
# against, at each corner within DROP_IN_TOLERANCE of release 1.2's
# (sign-off figures of its release run), and the input hold of the fast
# timing model above zero. Each corner is read in a session of its own,
# from the hand-off parasitics.
DROP_IN_HANDOFF   ?= $(BUILD)/handoff
DROP_IN_DB        ?= $(BUILD)/12_final.odb
DROP_IN_TOLERANCE  = 25
DROP_IN_SS         = 229.9
DROP_IN_TT         = 181.7
DROP_IN_FF         = 156.2

# corner, SDC, kind, reference, work folder
drop_in = mkdir -p $(5) && \
    DROP_DB=$(DROP_IN_DB) DROP_CORNER=$(1) DROP_SPEF=$(DROP_IN_HANDOFF)/rrq_$(1).spef DROP_SDC=$(2) \
    DROP_LIBS="$(foreach vt,$(LAYOUT_VTS),$(call corner_libs,$(vt),$(1))) $(MACRO_LIBS)" \
    DROP_KIND=$(3) DROP_REFERENCE=$(4) DROP_TOLERANCE=$(DROP_IN_TOLERANCE) \
    $(LAYOUT) -log $(5)/drop_in_$(1)_$(3).log checks/drop_in.tcl > /dev/null 2>&1; \
    status=$$?; grep -h "^drop_in:" $(5)/drop_in_$(1)_$(3).log \
    || echo "drop_in: FAIL no report, see $(5)/drop_in_$(1)_$(3).log"; exit $$status

.PHONY: check-drop-in check-drop-in-cases

check-drop-in:
	@failed=0; \
	$(foreach corner,SS TT FF,($(call drop_in,$(corner),$(SDC_FUNC),arrival,$(DROP_IN_$(corner)),$(CHECK_WORK)/drop_in)) \
	    || failed=$$((failed + 1));) \
	($(call drop_in,FF,$(DROP_IN_HANDOFF)/model_func.sdc,input_hold,0,$(CHECK_WORK)/drop_in)) || failed=$$((failed + 1)); \
	[ $$failed -eq 0 ]

# Bad inputs: a reference 60 ps above and 60 ps below release 1.2's, so that
# one of them is off by more than the allowance whichever side of the
# reference the layout's arrival lies, and a model whose inputs take a
# negative minimum delay
check-drop-in-cases: private CASE_WORK = $(CHECK_WORK)/drop_in_cases
check-drop-in-cases:
	@rm -rf $(CASE_WORK) && mkdir -p $(CASE_WORK)
	@sed -f $(CASES)/drop_in_negative_min.sdc.sed $(DROP_IN_HANDOFF)/model_func.sdc > $(CASE_WORK)/model_func.sdc
	@! cmp -s $(DROP_IN_HANDOFF)/model_func.sdc $(CASE_WORK)/model_func.sdc || { echo "case drop_in_negative_min: the sed script changed nothing"; exit 1; }
	@missed=0; \
	$(call own_case,drop_in_arrival_high,drop_in: FAIL SS arrival,($(call drop_in,SS,$(SDC_FUNC),arrival,$$(awk "BEGIN { print $(DROP_IN_SS) + 60 }"),$(CASE_WORK)))); \
	$(call own_case,drop_in_arrival_low,drop_in: FAIL SS arrival,($(call drop_in,SS,$(SDC_FUNC),arrival,$$(awk "BEGIN { print $(DROP_IN_SS) - 60 }"),$(CASE_WORK)))); \
	$(call own_case,drop_in_negative_min,drop_in: FAIL FF input hold,($(call drop_in,FF,$(CASE_WORK)/model_func.sdc,input_hold,0,$(CASE_WORK)))); \
	echo "drop-in cases: $$((3 - missed)) seen failing, $$missed missed"; [ $$missed -eq 0 ]
