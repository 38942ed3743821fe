# ----------------------------------------------------------------------
# crossings.tcl
# Bounds on the paths between clk and cfg_clk
# ----------------------------------------------------------------------

# One mission-mode clk period bounds every crossing, in both modes
# (Proxima-RRQ constraints, section 5)
set crossing_bound 1000

# ======================================================================
# cfg_clk to clk
# ======================================================================

set core_synchronizers [get_cells {
    u_regs.u_enable_sync.stage1_q*
    u_regs.u_sequence_sync.stage1_q*
    u_regs.u_snapshot_request_sync.stage1_q*
}]
set static_copies [get_cells {
    u_regs.win_enable*
    u_regs.win_base*
    u_regs.win_limit*
    u_regs.win_offset*
    u_regs.table_base*
    u_regs.d2h_credits*
    u_regs.local_limit*
    u_regs.inject_mode*
}]

# Enable, sequence bit and snapshot request enter two-flop synchronizers.
# The bound replaces the setup check between the unrelated clocks.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks cfg_clk] -to $core_synchronizers
# A synchronizer input has no hold relation to the sampling clock
set_false_path -hold -from [get_clocks cfg_clk] -to $core_synchronizers

# The static registers are copied at the synchronized enable rise, and the
# register port refuses to write them until the core has reported idle.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks cfg_clk] -to $static_copies
# Static values have no hold relation to the copying clock
set_false_path -hold -from [get_clocks cfg_clk] -to $static_copies

# ======================================================================
# clk to cfg_clk
# ======================================================================

set register_synchronizers [get_cells {
    u_regs.u_idle_sync.stage1_q*
    u_regs.u_echo_sync.stage1_q*
    u_regs.u_snapshot_ack_sync.stage1_q*
}]
set counter_shadows [get_cells {u_regs.shadow_q* u_regs.shadow_status_q*}]

# Idle report, sequence echo and snapshot acknowledge enter two-flop synchronizers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $register_synchronizers
# A synchronizer input has no hold relation to the sampling clock
set_false_path -hold -from [get_clocks clk] -to $register_synchronizers

# The counter and status snapshot is held from the acknowledge rise until
# the request falls, and the shadow takes it while the synchronized
# acknowledge is high.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $counter_shadows
# Held snapshot words have no hold relation to the shadow clock
set_false_path -hold -from [get_clocks clk] -to $counter_shadows
