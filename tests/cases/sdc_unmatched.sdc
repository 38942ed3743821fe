# ----------------------------------------------------------------------
# sdc_unmatched.sdc
# Functional constraints with a bound on a missing register
# ----------------------------------------------------------------------

source constraints/func.sdc

# A synchronizer that the RTL does not have
set_max_delay 1111 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_cells u_regs.u_missing_sync.stage1_q*]
