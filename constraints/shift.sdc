# ----------------------------------------------------------------------
# shift.sdc
# Scan shift constraints of rrq
# ----------------------------------------------------------------------

# ======================================================================
# Clocks
# ======================================================================

create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ======================================================================
# Derates
# ======================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view alone, so their delays and checks take
# the kit cells' widest ratios of SS and FF to TT (Proxima-RRQ constraints,
# section 3.2). Hold checks take the early check derate, which is therefore
# above 1 as well.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x256 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.70 $sram_cells
set_timing_derate -late  -cell_delay 1.50 $sram_cells
set_timing_derate -early -cell_check 1.50 $sram_cells
set_timing_derate -late  -cell_check 1.75 $sram_cells

# ======================================================================
# Mode
# ======================================================================

# Every scan flip-flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# The tester holds both resets inactive, so that shifting never clears a chain
set_case_analysis 1 [get_ports {rst_n cfg_rst_n}]

# ======================================================================
# Ports and crossings
# ======================================================================

set constraints_dir [file dirname [info script]]
source [file join $constraints_dir ports.tcl]
source [file join $constraints_dir crossings.tcl]

# ======================================================================
# Design rules
# ======================================================================

set_max_transition 250 [current_design]
set_max_fanout     32  [current_design]
