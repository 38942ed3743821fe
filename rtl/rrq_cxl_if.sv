// ----------------------------------------------------------------------
// rrq_cxl_if.sv
// CXL.cache port registers and H2D routing
// ----------------------------------------------------------------------

module rrq_cxl_if (
  input  logic         clk,
  input  logic         rst_core,

  // H2D response
  input  logic         cxl_h2d_rsp_valid,
  input  logic [3:0]   cxl_h2d_rsp_opcode,
  input  logic [3:0]   cxl_h2d_rsp_state,
  input  logic [11:0]  cxl_h2d_rsp_cqid,

  // H2D data
  input  logic         cxl_h2d_data_valid,
  input  logic [11:0]  cxl_h2d_data_cqid,
  input  logic         cxl_h2d_data_poison,
  input  logic [511:0] cxl_h2d_data_data,

  // H2D snoop
  input  logic         cxl_h2d_req_valid,
  input  logic [2:0]   cxl_h2d_req_opcode,
  input  logic [45:0]  cxl_h2d_req_addr,
  input  logic [11:0]  cxl_h2d_req_uqid,

  // D2H snoop response
  output logic         cxl_d2h_rsp_valid,
  output logic [4:0]   cxl_d2h_rsp_opcode,
  output logic [11:0]  cxl_d2h_rsp_uqid,

  // D2H request credit
  input  logic         cxl_d2h_req_credit,
  output logic         d2h_credit_return,

  // GO for host reads
  output logic         host_go_valid,
  output logic [6:0]   host_go_slot,
  output logic         host_go_error,

  // GO for ownership requests
  output logic         own_go_valid,
  output logic [3:0]   own_go_entry,
  output logic [5:0]   own_go_line,
  output logic         own_go_error,

  // host read data
  output logic         host_data_valid,
  output logic [6:0]   host_data_slot,
  output logic         host_data_poison,
  output logic [511:0] host_data_data,

  // snoops to the flip tracker
  output logic         snoop_valid,
  output logic [2:0]   snoop_opcode,
  output logic [51:6]  snoop_addr,
  output logic [11:0]  snoop_uqid,

  // snoop responses from the flip tracker
  input  logic         snoop_rsp_valid,
  input  logic [4:0]   snoop_rsp_opcode,
  input  logic [11:0]  snoop_rsp_uqid
);

  localparam logic [3:0] OPCODE_GO       = 4'b0100;
  localparam logic [3:0] STATE_ERROR     = 4'b0100;
  localparam logic [3:0] STATE_EXCLUSIVE = 4'b0010;
  localparam logic [3:0] STATE_MODIFIED  = 4'b0110;

  // ====================================================================
  // Input registers
  // ====================================================================

  logic         rsp_valid_q;
  logic [3:0]   rsp_opcode_q;
  logic [3:0]   rsp_state_q;
  logic [11:0]  rsp_cqid_q;
  logic         data_valid_q;
  logic [6:0]   data_slot_q;
  logic         data_poison_q;
  logic [511:0] data_data_q;
  logic         snoop_valid_q;
  logic [2:0]   snoop_opcode_q;
  logic [45:0]  snoop_addr_q;
  logic [11:0]  snoop_uqid_q;
  logic         credit_q;

  // valids, dropped in reset
  always_ff @(posedge clk) begin
    if (rst_core) begin
      rsp_valid_q   <= 1'b0;
      data_valid_q  <= 1'b0;
      snoop_valid_q <= 1'b0;
      credit_q      <= 1'b0;
    end else begin
      rsp_valid_q   <= cxl_h2d_rsp_valid;
      data_valid_q  <= cxl_h2d_data_valid;
      snoop_valid_q <= cxl_h2d_req_valid;
      credit_q      <= cxl_d2h_req_credit;
    end
  end

  // payloads, loaded every cycle to keep logic off the input pins
  always_ff @(posedge clk) begin
    rsp_opcode_q   <= cxl_h2d_rsp_opcode;
    rsp_state_q    <= cxl_h2d_rsp_state;
    rsp_cqid_q     <= cxl_h2d_rsp_cqid;
    data_slot_q    <= cxl_h2d_data_cqid[6:0];
    data_poison_q  <= cxl_h2d_data_poison;
    data_data_q    <= cxl_h2d_data_data;
    snoop_opcode_q <= cxl_h2d_req_opcode;
    snoop_addr_q   <= cxl_h2d_req_addr;
    snoop_uqid_q   <= cxl_h2d_req_uqid;
  end

  // ====================================================================
  // Routing by cqid
  // ====================================================================

  logic rsp_is_go;

  assign rsp_is_go = rsp_valid_q && (rsp_opcode_q == OPCODE_GO);

  assign host_go_valid = rsp_is_go && !rsp_cqid_q[11];
  assign host_go_slot  = rsp_cqid_q[6:0];
  assign host_go_error = (rsp_state_q == STATE_ERROR);

  assign own_go_valid = rsp_is_go && rsp_cqid_q[11];
  assign own_go_entry = rsp_cqid_q[9:6];
  assign own_go_line  = rsp_cqid_q[5:0];
  // Only E or M grants ownership; I, S and Error abort the flip
  assign own_go_error = (rsp_state_q != STATE_EXCLUSIVE) && (rsp_state_q != STATE_MODIFIED);

  assign host_data_valid  = data_valid_q;
  assign host_data_slot   = data_slot_q;
  assign host_data_poison = data_poison_q;
  assign host_data_data   = data_data_q;

  assign snoop_valid  = snoop_valid_q;
  assign snoop_opcode = snoop_opcode_q;
  assign snoop_addr   = snoop_addr_q;
  assign snoop_uqid   = snoop_uqid_q;

  assign d2h_credit_return = credit_q;

  // ====================================================================
  // Output registers
  // ====================================================================

  always_ff @(posedge clk) begin
    if (rst_core) begin
      cxl_d2h_rsp_valid <= 1'b0;
    end else begin
      cxl_d2h_rsp_valid <= snoop_rsp_valid;
    end
  end

  // Response fields leave reset known, like their valid
  always_ff @(posedge clk) begin
    if (rst_core) begin
      cxl_d2h_rsp_opcode <= 5'd0;
      cxl_d2h_rsp_uqid   <= 12'd0;
    end else if (snoop_rsp_valid) begin
      cxl_d2h_rsp_opcode <= snoop_rsp_opcode;
      cxl_d2h_rsp_uqid   <= snoop_rsp_uqid;
    end
  end

endmodule
