// ----------------------------------------------------------------------
// rrq_issue.sv
// Local and D2H request queues and ports
// ----------------------------------------------------------------------

module rrq_issue (
  input  logic           clk,
  input  logic           rst_core,

  output logic           mem_req_valid,
  input  logic           mem_req_ready,
  output logic           mem_req_write,
  output logic [37:0]    mem_req_addr,
  output logic [63:0]    mem_req_wdata,
  output logic [7:0]     mem_req_tag,
  output logic           cxl_d2h_req_valid,
  output logic [4:0]     cxl_d2h_req_opcode,
  output logic [45:0]    cxl_d2h_req_addr,
  output logic [11:0]    cxl_d2h_req_cqid,
  input  logic           d2h_credit_return,
  input  logic [7:0]     d2h_credits,
  input  logic [7:0]     local_limit,
  input  logic           cfg_load,
  output logic           slot_expect_valid,
  output logic [6:0]     slot_expect_slot,
  output logic [1:0]     slot_expect_kind,
  input  logic           mem_data_valid,
  input  logic           mem_data_ready,
  input  logic [6:0]     mem_data_slot,
  output logic           core_busy,
  output logic [3:0]     local_waiting,
  output logic           local_issued,

  input  logic           dispatch_local,
  input  logic           dispatch_host,
  input  logic           dispatch_error,
  input  logic [6:0]     dispatch_slot,
  input  logic [51:6]    dispatch_address,
  input  logic [12:0]    dispatch_dpa_high,
  output logic           local_ready,
  output logic           host_ready,

  input  logic           fill_request_valid,
  input  logic [1:0]     fill_request_index,
  input  logic [37:0]    fill_request_address,
  output logic           fill_request_ready,

  input  logic           flip_alloc_valid,
  input  logic           own_request_valid,
  input  logic [3:0]     own_request_entry,
  input  logic [5:0]     own_request_line,
  input  logic [51:6]    own_request_address,
  output logic           own_request_ready,

  input  logic           writeback_request_valid,
  input  logic [7:0]     writeback_request_tag,
  input  logic [37:0]    writeback_request_address,
  input  logic [63:0]    writeback_request_data,
  output logic           writeback_request_ready,

  input  logic           split_busy,
  input  logic           lookup_busy,
  input  logic           flip_busy,
  input  logic           replay_busy
);

  localparam int QUEUE_DEPTH = 8;

  localparam logic [4:0] OPCODE_RD_SHARED      = 5'b00011;
  localparam logic [4:0] OPCODE_RD_OWN_NO_DATA = 5'b00101;

  localparam logic [1:0] EXPECT_LOCAL = 2'd0;
  localparam logic [1:0] EXPECT_HOST  = 2'd1;
  localparam logic [1:0] EXPECT_ERROR = 2'd2;

  // ----------------------------------------------------------------------
  // Dispatch outcome
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_core) begin
      slot_expect_valid <= 1'b0;
    end else begin
      slot_expect_valid <= dispatch_local | dispatch_host | dispatch_error;
    end
  end

  always_ff @(posedge clk) begin
    slot_expect_slot <= dispatch_slot;
    if (dispatch_local) begin
      slot_expect_kind <= EXPECT_LOCAL;
    end else if (dispatch_host) begin
      slot_expect_kind <= EXPECT_HOST;
    end else begin
      slot_expect_kind <= EXPECT_ERROR;
    end
  end

  // ----------------------------------------------------------------------
  // Local queue
  // ----------------------------------------------------------------------

  logic [6:0]   local_slot_q    [QUEUE_DEPTH];
  // Line address [40:6], stored zero-based so that the register names of
  // the RTL and the netlist agree bit for bit
  logic [34:0]  local_address_q [QUEUE_DEPTH];
  logic [2:0]   local_read_q;
  logic [2:0]   local_write_q;
  logic [3:0]   local_count_q;
  logic         local_ready_q;
  logic         local_push;
  logic         local_pop;
  logic [3:0]   local_count_next;
  logic [40:6]  dispatch_dpa;

  assign dispatch_dpa = {dispatch_dpa_high, dispatch_address[27:6]};

  always_ff @(posedge clk) begin
    if (rst_core) begin
      local_read_q  <= 3'd0;
      local_write_q <= 3'd0;
      local_count_q <= 4'd0;
      local_ready_q <= 1'b0;
    end else begin
      if (local_push) begin
        local_write_q <= local_write_q + 3'd1;
      end
      if (local_pop) begin
        local_read_q <= local_read_q + 3'd1;
      end
      local_count_q <= local_count_next;
      local_ready_q <= (local_count_next < 4'(QUEUE_DEPTH));
    end
  end

  assign local_count_next = local_count_q + {3'd0, local_push} - {3'd0, local_pop};
  assign local_ready      = local_ready_q;

  always_ff @(posedge clk) begin
    if (local_push) begin
      local_slot_q[local_write_q]    <= dispatch_slot;
      local_address_q[local_write_q] <= dispatch_dpa;
    end
  end

  // ----------------------------------------------------------------------
  // Memory port arbitration
  // ----------------------------------------------------------------------

  logic         memory_free;
  logic         local_head_valid;
  logic         local_candidate;
  logic         local_at_limit_q;
  logic [3:0]   fill_age_q;
  logic [3:0]   writeback_age_q;
  logic         fill_urgent;
  logic         writeback_urgent;
  logic         choose_fill;
  logic         choose_writeback;
  logic         choose_local;
  logic         choose_direct;

  assign memory_free      = !mem_req_valid | mem_req_ready;
  assign local_head_valid = (local_count_q != 4'd0);
  assign local_candidate  = (local_head_valid | dispatch_local) & !local_at_limit_q;
  assign fill_urgent      = fill_request_valid & fill_age_q[3];
  assign writeback_urgent = writeback_request_valid & writeback_age_q[3];

  // Local reads first, except a fill or write-back that has waited eight cycles
  always_comb begin
    choose_fill      = 1'b0;
    choose_writeback = 1'b0;
    choose_local     = 1'b0;
    if (memory_free) begin
      if (fill_urgent) begin
        choose_fill = 1'b1;
      end else if (writeback_urgent) begin
        choose_writeback = 1'b1;
      end else if (local_candidate) begin
        choose_local = 1'b1;
      end else if (fill_request_valid) begin
        choose_fill = 1'b1;
      end else if (writeback_request_valid) begin
        choose_writeback = 1'b1;
      end
    end
  end

  assign choose_direct = choose_local & !local_head_valid;
  assign local_pop     = choose_local & local_head_valid;
  assign local_push    = dispatch_local & !choose_direct;

  assign fill_request_ready      = choose_fill;
  assign writeback_request_ready = choose_writeback;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      fill_age_q      <= 4'd0;
      writeback_age_q <= 4'd0;
    end else begin
      if (!fill_request_valid || choose_fill) begin
        fill_age_q <= 4'd0;
      end else if (!fill_age_q[3]) begin
        fill_age_q <= fill_age_q + 4'd1;
      end
      if (!writeback_request_valid || choose_writeback) begin
        writeback_age_q <= 4'd0;
      end else if (!writeback_age_q[3]) begin
        writeback_age_q <= writeback_age_q + 4'd1;
      end
    end
  end

  // Memory request output flops
  logic         mem_req_valid_q;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      mem_req_valid_q <= 1'b0;
    end else if (memory_free) begin
      mem_req_valid_q <= choose_fill | choose_writeback | choose_local;
    end
  end

  always_ff @(posedge clk) begin
    if (memory_free) begin
      if (choose_fill) begin
        mem_req_write <= 1'b0;
        mem_req_addr  <= fill_request_address;
        mem_req_tag   <= {6'b100000, fill_request_index};
      end else if (choose_writeback) begin
        mem_req_write <= 1'b1;
        mem_req_addr  <= writeback_request_address;
        mem_req_wdata <= writeback_request_data;
        mem_req_tag   <= writeback_request_tag;
      end else if (local_head_valid) begin
        mem_req_write <= 1'b0;
        mem_req_addr  <= {local_address_q[local_read_q], 3'b000};
        mem_req_tag   <= {1'b0, local_slot_q[local_read_q]};
      end else begin
        mem_req_write <= 1'b0;
        mem_req_addr  <= {dispatch_dpa, 3'b000};
        mem_req_tag   <= {1'b0, dispatch_slot};
      end
    end
  end

  assign mem_req_valid = mem_req_valid_q;

  // Local line reads not yet taken by the port, and those taken, for the snoop drain
  logic local_issued_q;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      local_issued_q <= 1'b0;
    end else begin
      local_issued_q <= mem_req_valid_q & mem_req_ready & !mem_req_write & !mem_req_tag[7];
    end
  end

  assign local_waiting = local_count_q + {3'd0, mem_req_valid_q & !mem_req_write & !mem_req_tag[7]};
  assign local_issued  = local_issued_q;

  // ----------------------------------------------------------------------
  // Local read limit
  // ----------------------------------------------------------------------

  logic [127:0] local_outstanding_q;
  logic [7:0]   local_count_outstanding_q;
  logic [7:0]   local_count_outstanding_next;
  logic [6:0]   local_issue_slot;
  logic         local_return;

  logic         return_valid_q;
  logic [6:0]   return_slot_q;

  // Returns are counted one cycle late, which only delays the next local read
  always_ff @(posedge clk) begin
    if (rst_core) begin
      return_valid_q <= 1'b0;
    end else begin
      return_valid_q <= mem_data_valid & mem_data_ready;
    end
  end

  always_ff @(posedge clk) begin
    return_slot_q <= mem_data_slot;
  end

  assign local_issue_slot  = local_head_valid ? local_slot_q[local_read_q] : dispatch_slot;
  assign local_return      = return_valid_q & local_outstanding_q[return_slot_q];

  assign local_count_outstanding_next = local_count_outstanding_q + {7'd0, choose_local} - {7'd0, local_return};

  always_ff @(posedge clk) begin
    if (rst_core) begin
      local_outstanding_q       <= 128'd0;
      local_count_outstanding_q <= 8'd0;
      local_at_limit_q          <= 1'b0;
    end else begin
      if (local_return) begin
        local_outstanding_q[return_slot_q] <= 1'b0;
      end
      if (choose_local) begin
        local_outstanding_q[local_issue_slot] <= 1'b1;
      end
      local_count_outstanding_q <= local_count_outstanding_next;
      if (local_limit == 8'd0) begin
        local_at_limit_q <= (local_count_outstanding_next >= 8'd128);
      end else begin
        local_at_limit_q <= (local_count_outstanding_next >= local_limit);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Host queue
  // ----------------------------------------------------------------------

  logic [6:0]   host_slot_q    [QUEUE_DEPTH];
  // Line address [51:6], stored zero-based so that the register names of
  // the RTL and the netlist agree bit for bit
  logic [45:0]  host_address_q [QUEUE_DEPTH];
  logic [2:0]   host_read_q;
  logic [2:0]   host_write_q;
  logic [3:0]   host_count_q;
  logic         host_ready_q;
  logic         host_pop;
  logic [3:0]   host_count_next;
  logic [7:0]   host_valid;
  logic [7:0]   host_older_q;
  logic         own_held;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      host_read_q  <= 3'd0;
      host_write_q <= 3'd0;
      host_count_q <= 4'd0;
      host_ready_q <= 1'b0;
    end else begin
      if (dispatch_host) begin
        host_write_q <= host_write_q + 3'd1;
      end
      if (host_pop) begin
        host_read_q <= host_read_q + 3'd1;
      end
      host_count_q <= host_count_next;
      host_ready_q <= (host_count_next < 4'(QUEUE_DEPTH));
    end
  end

  assign host_count_next = host_count_q + {3'd0, dispatch_host} - {3'd0, host_pop};
  assign host_ready      = host_ready_q;

  always_ff @(posedge clk) begin
    if (dispatch_host) begin
      host_slot_q[host_write_q]    <= dispatch_slot;
      host_address_q[host_write_q] <= dispatch_address;
    end
  end

  // Host reads queued when a flip starts go ahead of every ownership request, the read of
  // the line that starts it included. A host read of the flip's page could otherwise reach
  // the host after the line is owned.
  always_comb begin
    for (int position = 0; position < QUEUE_DEPTH; position++) begin
      host_valid[position] = ({1'b0, 3'(position) - host_read_q} < host_count_q);
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < QUEUE_DEPTH; position++) begin
      if (rst_core) begin
        host_older_q[position] <= 1'b0;
      end else if (host_pop && (host_read_q == 3'(position))) begin
        host_older_q[position] <= 1'b0;
      end else if (flip_alloc_valid) begin
        host_older_q[position] <= host_valid[position] | (dispatch_host & (host_write_q == 3'(position)));
      end
    end
  end

  assign own_held = |host_older_q;

  // ----------------------------------------------------------------------
  // D2H request port and credits
  // ----------------------------------------------------------------------

  logic [7:0]   credit_count_q;
  logic         credit_available_q;
  logic [7:0]   credit_count_next;
  logic         host_head_valid;
  logic         last_was_own_q;
  logic         send;
  logic         choose_own;
  logic [7:0]   credit_reload;

  assign host_head_valid = (host_count_q != 4'd0);
  assign send            = credit_available_q & (host_head_valid | (own_request_valid & !own_held));
  assign choose_own      = own_request_valid & !own_held & (!host_head_valid | !last_was_own_q);
  assign host_pop        = send & !choose_own;

  assign own_request_ready = send & choose_own;

  assign credit_reload     = (d2h_credits == 8'd0) ? 8'd1 : d2h_credits;
  assign credit_count_next = credit_count_q - {7'd0, send} + {7'd0, d2h_credit_return};

  always_ff @(posedge clk) begin
    if (rst_core || cfg_load) begin
      credit_count_q     <= credit_reload;
      credit_available_q <= 1'b1;
      last_was_own_q     <= 1'b0;
    end else begin
      credit_count_q     <= credit_count_next;
      credit_available_q <= (credit_count_next != 8'd0);
      if (send) begin
        last_was_own_q <= choose_own;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      cxl_d2h_req_valid <= 1'b0;
    end else begin
      cxl_d2h_req_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      if (choose_own) begin
        cxl_d2h_req_opcode <= OPCODE_RD_OWN_NO_DATA;
        cxl_d2h_req_addr   <= own_request_address;
        cxl_d2h_req_cqid   <= {2'b10, own_request_entry, own_request_line};
      end else begin
        cxl_d2h_req_opcode <= OPCODE_RD_SHARED;
        cxl_d2h_req_addr   <= host_address_q[host_read_q];
        cxl_d2h_req_cqid   <= {5'd0, host_slot_q[host_read_q]};
      end
    end
  end

  // ----------------------------------------------------------------------
  // Busy
  // ----------------------------------------------------------------------

  // Credits still with the link keep the core busy, so that a reload at the
  // next enable never counts a late credit twice.
  logic credits_out_q;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      credits_out_q <= 1'b0;
    end else begin
      credits_out_q <= (credit_count_q < credit_reload);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      core_busy <= 1'b0;
    end else begin
      core_busy <= split_busy | lookup_busy | flip_busy | replay_busy | local_head_valid | host_head_valid |
                   mem_req_valid_q | cxl_d2h_req_valid | slot_expect_valid | fill_request_valid |
                   own_request_valid | writeback_request_valid | credits_out_q;
    end
  end

endmodule
