# ----------------------------------------------------------------------
# rrq_1g.toml
# Sign-off configuration of rrq_1g, the 1 GHz grade
# ----------------------------------------------------------------------

include  = "signoff/rrq_1g.limits.toml"
design   = "design.json"
patience = 3                      # about 87,000 cells and eleven macros

# The level's build, release 1.2's final design as rebuilt in its own
# commit's tree, and the late kit release, on which the level is built
[vars]
build   = "build/rrq_1g"
release = "build/release-1.2/src/build/rrq_eco3"
kit     = "build/kit_update"

[files]
synth = "$build/1_synth.v"
def   = "$build/final.def"
gds   = "$build/final.gds"

# A drop-in for release 1.2: its pins and outline, as the limits file requires
[frozen]
start = "$release/final.def"

# ======================================================================
# Corners
# ======================================================================

# Every corner extracts with the rules of the kit release, whose wire
# capacitance is higher than the kit's own.
[[corner]]
name = "SS"
rcx  = "$kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx  = "$kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx  = "$kit/rcx_patterns.rules"

# ======================================================================
# Macros
# ======================================================================

# The kit's fakeregfile model has other ports than its LEF, so every macro
# is simulated with its own model.
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ======================================================================
# Ports
# ======================================================================

# The locked budgets hold in func. In shift the same budgets are kept, and
# the scan ports give the tester 40% of their chain clock in both modes.
[[timing.port]]
name      = "axi_*"
modes     = ["shift"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = "cxl_*"
modes     = ["shift"]
input_ns  = [0.0, 0.610]
output_ns = [0.0, 0.610]

[[timing.port]]
name      = "mem_*"
modes     = ["shift"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name       = "scan_in*"
input_pct  = [0, 40]

[[timing.port]]
name       = "scan_out*"
output_pct = [0, 40]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 4

# ======================================================================
# Scan
# ======================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan and the chains are stitched after placement"

# ======================================================================
# Crossings
# ======================================================================

# The reset entries hold in func alone. The shift mode only shifts the
# chains, with both resets held inactive, so it has no crossing to list.
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset pin, sampled by its own two-flop synchronizer in clk"

[[crossing]]
scheme = "synchroniser"
from   = ["cfg_rst_n"]
modes  = ["func"]
reason = "register port reset pin, sampled by its own two-flop synchronizer in cfg_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.ctrl_enable_q", "u_regs.sequence_q", "u_regs.snapshot_request_q"]
reason = "enable, disable sequence bit and snapshot request, each through its own two-flop synchronizer into clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.idle_report_q", "u_regs.echo_report_q", "u_regs.snapshot_ack_q"]
reason = "idle report, sequence echo and snapshot acknowledge, each through its own two-flop synchronizer into cfg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.cfg_win_enable_q", "u_regs.cfg_win_base_q", "u_regs.cfg_win_limit_q", "u_regs.cfg_win_dpa_q",
          "u_regs.cfg_table_base_q", "u_regs.cfg_d2h_credits_q", "u_regs.cfg_local_limit_q", "u_regs.cfg_inject_mode_q"]
reason = "static registers, refused to writes until the core reports disabled and idle, copied into clk at the synchronized enable rise"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.snapshot_q", "u_regs.snapshot_status_q"]
reason = "counter and status snapshot, held from the acknowledge rise until the request falls, taken into the shadow while the synchronized acknowledge is high"

# ======================================================================
# Structure
# ======================================================================

[[allow]]
what   = "constant_output"
names  = ["axi_rresp[0]"]
reason = "the block answers only OKAY (2'b00) and SLVERR (2'b10), so bit 0 of RRESP is always 0"

[[allow]]
what   = "unread_input"
names  = ["cxl_h2d_data_cqid[7]", "cxl_h2d_data_cqid[8]", "cxl_h2d_data_cqid[9]",
          "cxl_h2d_data_cqid[10]", "cxl_h2d_data_cqid[11]"]
reason = "H2D data answers only host reads, whose cqid is the 7-bit slot with the upper bits 0"

[[allow]]
what   = "unread_input"
names  = ["cxl_h2d_rsp_cqid[10]"]
reason = "bit 10 is 0 in every cqid that the block sends, read or ownership request"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has bits above 28; the widest, TABLE_BASE, holds DPA[40:12] in bits 28 to 0"

[[allow]]
what   = "unread_input"
names  = ["cxl_h2d_req_opcode[0]", "cxl_h2d_req_opcode[1]", "cxl_h2d_req_opcode[2]"]
reason = "every snoop is answered as one that takes the line (specification, section 7.2), so its opcode is not needed"

# ======================================================================
# Power
# ======================================================================

[power]
workload = "test=workload,seed=1"

# ======================================================================
# Hand-off views
# ======================================================================

# The committed text views of release 2.0 are those that make handoff-1g
# builds from the final design; those of the earlier releases stay in
# views/, views/rrq_eco2/ and views/rrq_eco3/.
[[rebuilt]]
committed = "views/rrq_1g/rrq.lef"
built     = "build/rrq_1g/handoff/rrq.lef"

[[rebuilt]]
committed = "views/rrq_1g/rrq_*.lib"
built     = "build/rrq_1g/handoff/rrq_*.lib"

[[rebuilt]]
committed = "views/rrq_1g/rrq_*.sdc"
built     = "build/rrq_1g/handoff/rrq_*.sdc"
