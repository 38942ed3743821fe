# ----------------------------------------------------------------------
# sdc_unconstrained.sdc
# Functional constraints without the reset inputs
# ----------------------------------------------------------------------

create_clock -name clk     -period 1111  [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]
set_case_analysis 0 [get_ports scan_en]

source constraints/ports.tcl
source constraints/crossings.tcl

# rst_n and cfg_rst_n have no delay, so their synchronizers go untimed
