# ----------------------------------------------------------------------
# func.sdc
# Mission mode constraints of rrq
# ----------------------------------------------------------------------

# ======================================================================
# Clocks
# ======================================================================

create_clock -name clk     -period 1000  [get_ports clk]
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

# Scan shift is off in mission mode
set_case_analysis 0 [get_ports scan_en]

# ======================================================================
# Ports and crossings
# ======================================================================

set constraints_dir [file dirname [info script]]
source [file join $constraints_dir ports.tcl]
source [file join $constraints_dir crossings.tcl]

# ======================================================================
# Resets
# ======================================================================

# rst_n is asynchronous and enters the clk reset synchronizer alone. Its
# zero delay on clk only starts the bound, which keeps the pin to the first
# stage within one clk period.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
# The reset pin has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]

# cfg_rst_n enters the cfg_clk reset synchronizer alone, under the same bound
set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports cfg_rst_n]
# The reset pin has no hold relation to cfg_clk
set_false_path -hold -from [get_ports cfg_rst_n]

# ======================================================================
# Design rules
# ======================================================================

set_max_transition 250 [current_design]
set_max_fanout     32  [current_design]
