# ----------------------------------------------------------------------
# ports.tcl
# Port drivers, loads and budgets of rrq
# ----------------------------------------------------------------------

# ======================================================================
# Drivers and loads
# ======================================================================

# Every input, the clocks included, is driven by a drive-2 kit buffer, as
# from the output buffer of a neighbouring block or of the clock spine. Each
# output drives one port register of the next block through about 20 um of
# wire, taken as 4 fF.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ======================================================================
# Budgets
# ======================================================================

source /opt/signoff/sdc.tcl

set core_outside     [at_mean_arrival clk]
set register_outside [at_mean_arrival cfg_clk]

# AXI4 read port, west edge, clk
set axi_inputs  [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay  {*}$core_outside -min 0   $axi_inputs
set_input_delay  {*}$core_outside -max 445 $axi_inputs
set_output_delay {*}$core_outside -min 0   $axi_outputs
set_output_delay {*}$core_outside -max 445 $axi_outputs

# CXL.cache, east edge, clk
set cxl_inputs  [get_ports -filter "direction == input" cxl_*]
set cxl_outputs [get_ports -filter "direction == output" cxl_*]
set_input_delay  {*}$core_outside -min 0   $cxl_inputs
set_input_delay  {*}$core_outside -max 610 $cxl_inputs
set_output_delay {*}$core_outside -min 0   $cxl_outputs
set_output_delay {*}$core_outside -max 610 $cxl_outputs

# Local memory port, north edge, clk
set mem_inputs  [get_ports -filter "direction == input" mem_*]
set mem_outputs [get_ports -filter "direction == output" mem_*]
set_input_delay  {*}$core_outside -min 0   $mem_inputs
set_input_delay  {*}$core_outside -max 500 $mem_inputs
set_output_delay {*}$core_outside -min 0   $mem_outputs
set_output_delay {*}$core_outside -max 500 $mem_outputs

# Register port, south-west corner, cfg_clk
set reg_inputs  [get_ports -filter "direction == input" reg_*]
set reg_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay  {*}$register_outside -min 0    $reg_inputs
set_input_delay  {*}$register_outside -max 4000 $reg_inputs
set_output_delay {*}$register_outside -min 0    $reg_outputs
set_output_delay {*}$register_outside -max 4000 $reg_outputs

# Scan chains 0 to 6 hold clk registers and chain 7 the cfg_clk registers.
# The tester is given 40% of the chain clock's period on each side.
set core_scan_in      [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out     [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set register_scan_in  [get_ports {scan_in[7]}]
set register_scan_out [get_ports {scan_out[7]}]
set core_scan_budget     [expr {0.4 * [get_property [get_clocks clk] period]}]
set register_scan_budget [expr {0.4 * [get_property [get_clocks cfg_clk] period]}]
set_input_delay  {*}$core_outside     -min 0                     $core_scan_in
set_input_delay  {*}$core_outside     -max $core_scan_budget     $core_scan_in
set_output_delay {*}$core_outside     -min 0                     $core_scan_out
set_output_delay {*}$core_outside     -max $core_scan_budget     $core_scan_out
set_input_delay  {*}$register_outside -min 0                     $register_scan_in
set_input_delay  {*}$register_outside -max $register_scan_budget $register_scan_in
set_output_delay {*}$register_outside -min 0                     $register_scan_out
set_output_delay {*}$register_outside -max $register_scan_budget $register_scan_out
