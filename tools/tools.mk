# ----------------------------------------------------------------------
# tools.mk
# Team tools and their command lines
# ----------------------------------------------------------------------

# ======================================================================
# Synthesis
# ======================================================================

SYNTHESIS = gatesyn tools/synthesis.tcl

# ======================================================================
# Layout
# ======================================================================

# Takes OpenROAD's command line and Tcl; the stage scripts in flow/ use
# OpenROAD commands only.
LAYOUT = laypnr -no_init -no_splash -threads $(THREADS) -exit

# ======================================================================
# Equivalence
# ======================================================================

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with its inputs one level below.
EQUIVALENCE_DIR = $(realpath $(BUILD))/equivalence

# Reference
# The scan outputs are tied in the RTL and driven by the chains in the
# layout, so the reference and the netlist both go without them. A
# synthesized netlist, whose scan outputs are still tied, keeps them
# (EQUIVALENCE_SCAN_TIED set).
define run_equivalence
	@echo "equivalence of $(1) with the RTL"
	@rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	@gatesyn ref --top $(DESIGN_TOP) $(foreach lib,$(SS_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	    $(if $(EQUIVALENCE_SCAN_TIED),,--remove-port scan_out) --findings $(EQUIVALENCE_DIR)/in/reference.findings \
	    --threads $(THREADS) -o $(EQUIVALENCE_DIR)/in/reference.v $(RTL_FILES) \
	    > $(EQUIVALENCE_DIR)/reference.log 2>&1 || { tail -n 20 $(EQUIVALENCE_DIR)/reference.log; exit 1; }
	@cp $(1) $(EQUIVALENCE_DIR)/in/netlist.v
	@cp -r $(BUILD)/1_synth_stages $(EQUIVALENCE_DIR)/in/stages
	@printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/reference.v', 'in/reference.v.boxes']" \
	    "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	    "verilog_design1_top: '$(DESIGN_TOP)'" \
	    "verilog_design2_top: '$(DESIGN_TOP)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SS_LIBS) $(MACRO_LIBS),'$(lib)'))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk', 'cfg_clk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 1800" \
	    "report_json: report.json" \
	    > $(EQUIVALENCE_DIR)/job.yaml
	@cd $(EQUIVALENCE_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; grep -h "Verdict" eqcheck.log || tail -n 20 eqcheck.log; \
	    if [ $$status -ne 0 ]; then echo "equivalence: FAIL (exit $$status)"; exit 1; fi
	@echo "equivalence: PASS"
endef

# ======================================================================
# Versions
# ======================================================================

TOOL_VERSIONS = gatesyn --version; laypnr --version; eqcheck --version; poppy --version

# ======================================================================
# Simulation
# ======================================================================

# Four-state run of one testbench: {files} is an argument file of sources
# and plusargs, {top} the testbench module.
SIMULATE = poppy sim --threads $(THREADS) --seed 1 -f {files} --top {top}

# ======================================================================
# Compare points of a functional change
# ======================================================================

# Two netlists whose registers pair by name, compared point by point: the
# run lists every compare point that differs, and eco_points.py turns the
# report into one point a line. Only a run in which every point is
# decided counts. $(1) the release's netlist, $(2) the new one, $(3) the
# points written.
ECO2_POINTS_DIR = $(realpath $(ECO2_BUILD))/points

define eco2_points
	@rm -rf $(ECO2_POINTS_DIR) && mkdir -p $(ECO2_POINTS_DIR)/in
	@cp $(1) $(ECO2_POINTS_DIR)/in/before.v
	@cp $(2) $(ECO2_POINTS_DIR)/in/after.v
	@printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/before.v']" \
	    "  - ['in/after.v']" \
	    "verilog_design1_top: '$(DESIGN_TOP)'" \
	    "verilog_design2_top: '$(DESIGN_TOP)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SS_LIBS) $(MACRO_LIBS),'$(lib)'))]" \
	    "registers: paired" \
	    "mode: strict" \
	    "clock: ['clk', 'cfg_clk']" \
	    "control_rule: off" \
	    "search: points" \
	    "max_reported_differences: 1000000" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 1800" \
	    "report_json: report.json" \
	    > $(ECO2_POINTS_DIR)/job.yaml
	@cd $(ECO2_POINTS_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; grep -h "Verdict" eqcheck.log || tail -n 20 eqcheck.log; \
	    if [ $$status -ne 0 ] && [ $$status -ne 2 ]; then echo "compare points: FAIL (exit $$status)"; exit 1; fi
	@sed -n 's/^ *output *\(\[[0-9]*:[0-9]*\]\)\? *\([^ ;]*\).*/\2/p' $(2) > $(ECO2_POINTS_DIR)/ports.txt
	@python3 tools/eco_points.py $(ECO2_POINTS_DIR)/report.json $(ECO2_POINTS_DIR)/ports.txt $(3)
endef
