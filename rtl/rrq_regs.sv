// ----------------------------------------------------------------------
// rrq_regs.sv
// Register port, resets and clock domain crossings
// ----------------------------------------------------------------------

module rrq_regs (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              cfg_clk,
  input  logic              cfg_rst_n,
  output logic              rst_core,

  // register port
  input  logic              reg_req,
  output logic              reg_ack,
  input  logic              reg_write,
  input  logic [7:0]        reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic [31:0]       reg_rdata,
  output logic              reg_err,

  // configuration in clk
  output logic              core_enable,
  output logic              enable_pending,
  output logic              cfg_load,
  output logic [3:0]        win_enable,
  output logic [3:0][23:0]  win_base,
  output logic [3:0][23:0]  win_limit,
  output logic [3:0][12:0]  win_offset,
  output logic [28:0]       table_base,
  output logic [7:0]        d2h_credits,
  output logic [7:0]        local_limit,
  output logic [1:0]        inject_mode,

  // status in clk
  input  logic              core_busy,
  input  logic              rb_busy,
  input  logic              failed_fallback,
  input  logic              failed_any,

  // events in clk
  input  logic              ev_ecc_corrected,
  input  logic              ev_ecc_uncorrected,
  input  logic              ev_poison,
  input  logic              ev_go_error,
  input  logic              ev_mem_error,
  input  logic              ev_fill_error,
  input  logic              ev_unsupported,
  input  logic              ev_flip_done,
  input  logic              ev_flip_abort,
  input  logic              ev_wb_error,
  input  logic              ev_return_fill_fail,
  input  logic              ev_return_wb_drop
);

  localparam int COUNTERS = 12;

  localparam logic [7:0]  ADDR_CTRL        = 8'h00;
  localparam logic [7:0]  ADDR_STATUS      = 8'h01;
  localparam logic [7:0]  ADDR_TABLE_BASE  = 8'h14;
  localparam logic [7:0]  ADDR_D2H_CREDITS = 8'h15;
  localparam logic [7:0]  ADDR_LOCAL_LIMIT = 8'h16;
  localparam logic [7:0]  ADDR_ERR_INJECT  = 8'h17;
  localparam logic [7:0]  ADDR_COUNTER     = 8'h20;

  localparam logic [7:0]  RESET_D2H_CREDITS = 8'd32;
  localparam logic [7:0]  RESET_LOCAL_LIMIT = 8'd64;

  // ====================================================================
  // Reset synchronizers
  // ====================================================================

  logic core_reset_n_sync;
  logic cfg_reset_n_sync;
  logic rst_cfg;

  rrq_sync u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_n_sync)
  );

  rrq_sync u_cfg_reset_sync (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (cfg_reset_n_sync)
  );

  assign rst_core = !core_reset_n_sync;
  assign rst_cfg  = !cfg_reset_n_sync;

  // ====================================================================
  // Crossings
  // ====================================================================

  logic ctrl_enable_q;
  logic sequence_q;
  logic snapshot_request_q;
  logic enable_sync;
  logic sequence_sync;
  logic snapshot_request_sync;
  logic idle_report_q;
  logic echo_report_q;
  logic snapshot_ack_q;
  logic idle_sync;
  logic echo_sync;
  logic snapshot_ack_sync;
  logic [15:0] snapshot_q [COUNTERS];
  logic [2:0]  snapshot_status_q;

  // cfg_clk to clk
  rrq_sync u_enable_sync (
    .clk (clk),
    .d   (ctrl_enable_q),
    .q   (enable_sync)
  );

  rrq_sync u_sequence_sync (
    .clk (clk),
    .d   (sequence_q),
    .q   (sequence_sync)
  );

  rrq_sync u_snapshot_request_sync (
    .clk (clk),
    .d   (snapshot_request_q),
    .q   (snapshot_request_sync)
  );

  // clk to cfg_clk
  rrq_sync u_idle_sync (
    .clk (cfg_clk),
    .d   (idle_report_q),
    .q   (idle_sync)
  );

  rrq_sync u_echo_sync (
    .clk (cfg_clk),
    .d   (echo_report_q),
    .q   (echo_sync)
  );

  rrq_sync u_snapshot_ack_sync (
    .clk (cfg_clk),
    .d   (snapshot_ack_q),
    .q   (snapshot_ack_sync)
  );

  // ====================================================================
  // Register file in cfg_clk
  // ====================================================================

  logic [3:0]        cfg_win_enable_q;
  logic [3:0][23:0]  cfg_win_base_q;
  logic [3:0][23:0]  cfg_win_limit_q;
  logic [3:0][12:0]  cfg_win_dpa_q;
  logic [28:0]       cfg_table_base_q;
  logic [7:0]        cfg_d2h_credits_q;
  logic [7:0]        cfg_local_limit_q;
  logic [1:0]        cfg_inject_mode_q;
  logic [15:0]       shadow_q [COUNTERS];
  logic [2:0]        shadow_status_q;

  // port inputs
  logic        request_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [31:0] wdata_q;

  always_ff @(posedge cfg_clk) begin
    if (rst_cfg) begin
      request_q <= 1'b0;
    end else begin
      request_q <= reg_req;
    end
  end

  always_ff @(posedge cfg_clk) begin
    write_q   <= reg_write;
    address_q <= reg_addr;
    wdata_q   <= reg_wdata;
  end

  // address decode
  logic       access;
  logic       static_open;
  logic       is_ctrl;
  logic       is_status;
  logic       is_window;
  logic [1:0] window_index;
  logic [1:0] window_field;
  logic       is_table_base;
  logic       is_d2h_credits;
  logic       is_local_limit;
  logic       is_err_inject;
  logic       is_counter;
  logic [3:0] counter_index;
  logic       is_static;
  logic       address_valid;
  logic       write_refused;
  logic       static_write;
  logic [31:0] read_value;

  assign access = request_q && !reg_ack;

  assign static_open = !ctrl_enable_q && idle_sync && (echo_sync == sequence_q);

  assign is_ctrl        = (address_q == ADDR_CTRL);
  assign is_status      = (address_q == ADDR_STATUS);
  assign is_window      = (address_q[7:5] == 3'd0) && (address_q[4:2] >= 3'd1) && (address_q[4:2] <= 3'd4);
  assign window_index   = 2'(address_q[4:2] - 3'd1);
  assign window_field   = address_q[1:0];
  assign is_table_base  = (address_q == ADDR_TABLE_BASE);
  assign is_d2h_credits = (address_q == ADDR_D2H_CREDITS);
  assign is_local_limit = (address_q == ADDR_LOCAL_LIMIT);
  assign is_err_inject  = (address_q == ADDR_ERR_INJECT);
  assign is_counter     = (address_q[7:4] == ADDR_COUNTER[7:4]) && (address_q[3:0] < 4'(COUNTERS));
  assign counter_index  = address_q[3:0];

  assign is_static     = is_window || is_table_base || is_d2h_credits || is_local_limit || is_err_inject;
  assign address_valid = is_ctrl || is_status || is_static || is_counter;

  // read-only registers refuse writes as an unknown address does
  assign write_refused = !address_valid || is_status || is_counter || (is_static && !static_open);
  assign static_write  = access && write_q && is_static && static_open;

  always_comb begin
    read_value = 32'd0;
    if (is_ctrl) begin
      read_value[0] = ctrl_enable_q;
    end
    if (is_status) begin
      read_value[0] = ctrl_enable_q;
      read_value[1] = static_open;
      read_value[4:2] = shadow_status_q;
    end
    if (is_window) begin
      case (window_field)
        2'd0:    read_value[23:0] = cfg_win_base_q[window_index];
        2'd1:    read_value[23:0] = cfg_win_limit_q[window_index];
        2'd2:    read_value[12:0] = cfg_win_dpa_q[window_index];
        default: read_value[0]    = cfg_win_enable_q[window_index];
      endcase
    end
    if (is_table_base) begin
      read_value[28:0] = cfg_table_base_q;
    end
    if (is_d2h_credits) begin
      read_value[7:0] = cfg_d2h_credits_q;
    end
    if (is_local_limit) begin
      read_value[7:0] = cfg_local_limit_q;
    end
    if (is_err_inject) begin
      read_value[1:0] = cfg_inject_mode_q;
    end
    for (int index = 0; index < COUNTERS; index++) begin
      if (is_counter && (counter_index == 4'(index))) begin
        read_value[15:0] = shadow_q[index];
      end
    end
  end

  // four-phase answer
  always_ff @(posedge cfg_clk) begin
    if (rst_cfg) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
      reg_err   <= 1'b0;
    end else if (access) begin
      reg_ack   <= 1'b1;
      reg_rdata <= write_q ? 32'd0 : read_value;
      reg_err   <= write_q ? write_refused : !address_valid;
    end else if (!request_q) begin
      reg_ack <= 1'b0;
    end
  end

  // control and sequence bit, which turns at every disable
  always_ff @(posedge cfg_clk) begin
    if (rst_cfg) begin
      ctrl_enable_q <= 1'b0;
      sequence_q    <= 1'b0;
    end else if (access && write_q && is_ctrl) begin
      ctrl_enable_q <= wdata_q[0];
      if (ctrl_enable_q && !wdata_q[0]) begin
        sequence_q <= !sequence_q;
      end
    end
  end

  // Static registers
  // A register-port reset clears them one cycle after the enable. The core has
  // seen the enable fall by then, so it never copies registers under reset.
  logic static_reset_q;

  always_ff @(posedge cfg_clk) begin
    static_reset_q <= rst_cfg;
  end

  always_ff @(posedge cfg_clk) begin
    if (static_reset_q) begin
      cfg_win_enable_q  <= 4'd0;
      cfg_win_base_q    <= '0;
      cfg_win_limit_q   <= '0;
      cfg_win_dpa_q     <= '0;
      cfg_table_base_q  <= 29'd0;
      cfg_d2h_credits_q <= RESET_D2H_CREDITS;
      cfg_local_limit_q <= RESET_LOCAL_LIMIT;
      cfg_inject_mode_q <= 2'd0;
    end else if (static_write) begin
      if (is_window) begin
        case (window_field)
          2'd0:    cfg_win_base_q[window_index]   <= wdata_q[23:0];
          2'd1:    cfg_win_limit_q[window_index]  <= wdata_q[23:0];
          2'd2:    cfg_win_dpa_q[window_index]    <= wdata_q[12:0];
          default: cfg_win_enable_q[window_index] <= wdata_q[0];
        endcase
      end
      if (is_table_base) begin
        cfg_table_base_q <= wdata_q[28:0];
      end
      if (is_d2h_credits) begin
        cfg_d2h_credits_q <= wdata_q[7:0];
      end
      if (is_local_limit) begin
        cfg_local_limit_q <= wdata_q[7:0];
      end
      if (is_err_inject) begin
        cfg_inject_mode_q <= wdata_q[1:0];
      end
    end
  end

  // ====================================================================
  // Counter snapshot in cfg_clk
  // ====================================================================

  // The request rises only after the previous acknowledge has fallen. A
  // snapshot is therefore always taken while the clk side holds it.
  always_ff @(posedge cfg_clk) begin
    if (rst_cfg) begin
      snapshot_request_q <= 1'b0;
    end else if (!snapshot_request_q && !snapshot_ack_sync) begin
      snapshot_request_q <= 1'b1;
    end else if (snapshot_request_q && snapshot_ack_sync) begin
      snapshot_request_q <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (rst_cfg) begin
      for (int index = 0; index < COUNTERS; index++) begin
        shadow_q[index] <= 16'd0;
      end
    end else if (snapshot_request_q && snapshot_ack_sync) begin
      for (int index = 0; index < COUNTERS; index++) begin
        shadow_q[index] <= snapshot_q[index];
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (rst_cfg) begin
      shadow_status_q <= 3'd0;
    end else if (snapshot_request_q && snapshot_ack_sync) begin
      shadow_status_q <= snapshot_status_q;
    end
  end

  // ====================================================================
  // Static copies in clk
  // ====================================================================

  // An enable rise acts only once the core has drained for four cycles. A
  // quick disable and enable would otherwise clear the tag rows under lines,
  // fills and flips still in flight. After a core reset the enable must be
  // seen low before a rise counts, so the core never reads a table that
  // software has not yet set to host bias.
  logic       load_event;
  logic [2:0] drain_count_q;
  logic       drained;
  logic       enable_armed_q;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      enable_armed_q <= 1'b0;
    end else if (!enable_sync) begin
      enable_armed_q <= 1'b1;
    end
  end

  assign drained        = !core_busy && !rb_busy;
  assign enable_pending = enable_sync && !core_enable && enable_armed_q;
  assign load_event     = enable_pending && (drain_count_q == 3'd4);

  always_ff @(posedge clk) begin
    if (rst_core || core_enable || !drained) begin
      drain_count_q <= 3'd0;
    end else if (drain_count_q != 3'd4) begin
      drain_count_q <= drain_count_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      core_enable <= 1'b0;
      cfg_load    <= 1'b0;
    end else begin
      core_enable <= core_enable ? enable_sync : load_event;
      cfg_load    <= load_event;
    end
  end

  // The cfg_clk registers are quasi-static here: static writes are refused
  // until the core has reported disabled and idle. The window offsets are
  // formed from them, so that a line or snoop uses one copy wholly.
  always_ff @(posedge clk) begin
    if (rst_core) begin
      win_enable  <= 4'd0;
      win_base    <= '0;
      win_limit   <= '0;
      win_offset  <= '0;
      table_base  <= 29'd0;
      d2h_credits <= RESET_D2H_CREDITS;
      local_limit <= RESET_LOCAL_LIMIT;
      inject_mode <= 2'd0;
    end else if (load_event) begin
      win_enable  <= cfg_win_enable_q;
      win_base    <= cfg_win_base_q;
      win_limit   <= cfg_win_limit_q;
      for (int window = 0; window < 4; window++) begin
        win_offset[window] <= cfg_win_dpa_q[window] - cfg_win_base_q[window][12:0];
      end
      table_base  <= cfg_table_base_q;
      d2h_credits <= cfg_d2h_credits_q;
      local_limit <= cfg_local_limit_q;
      inject_mode <= cfg_inject_mode_q;
    end
  end

  // ====================================================================
  // Idle report in clk
  // ====================================================================

  // Idle is reported only after four quiet cycles. A transfer taken in the
  // last enabled cycle has reached the busy flags by then. The echo moves
  // only while the report is low, and a new sequence value takes the report
  // down first, so the register port never pairs a new echo with an old
  // report.
  logic [2:0] quiet_count_q;
  logic       quiet;

  assign quiet = !core_enable && !enable_sync && !core_busy && !rb_busy && (echo_report_q == sequence_sync);

  always_ff @(posedge clk) begin
    if (rst_core) begin
      quiet_count_q <= 3'd0;
      idle_report_q <= 1'b0;
      echo_report_q <= 1'b0;
    end else begin
      if (!quiet) begin
        quiet_count_q <= 3'd0;
      end else if (quiet_count_q != 3'd4) begin
        quiet_count_q <= quiet_count_q + 3'd1;
      end
      idle_report_q <= quiet && (quiet_count_q == 3'd4);
      if (!idle_report_q) begin
        echo_report_q <= sequence_sync;
      end
    end
  end

  // ====================================================================
  // Event counters and snapshot in clk
  // ====================================================================

  logic [COUNTERS-1:0] events;
  logic [15:0]         counter_q [COUNTERS];

  assign events = {ev_return_wb_drop, ev_return_fill_fail, ev_wb_error, ev_flip_abort, ev_flip_done,
                   ev_unsupported, ev_fill_error, ev_mem_error, ev_go_error, ev_poison, ev_ecc_uncorrected,
                   ev_ecc_corrected};

  always_ff @(posedge clk) begin
    if (rst_core) begin
      for (int index = 0; index < COUNTERS; index++) begin
        counter_q[index] <= 16'd0;
      end
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (events[index] && (counter_q[index] != 16'hffff)) begin
          counter_q[index] <= counter_q[index] + 16'd1;
        end
      end
    end
  end

  // The acknowledge is left out of the core reset. A reset would otherwise
  // reload the snapshot while cfg_clk may still sample it.
  always_ff @(posedge clk) begin
    snapshot_ack_q <= snapshot_request_sync;
  end

  always_ff @(posedge clk) begin
    if (snapshot_request_sync && !snapshot_ack_q) begin
      for (int index = 0; index < COUNTERS; index++) begin
        snapshot_q[index] <= counter_q[index];
      end
    end
  end

  // Status held with the counters
  // The failed-vector table is cleared in the cycle in which cfg_load is
  // high, so the enabled bit is taken from the next cycle on. One snapshot
  // then never pairs the enabled state with a flag from before the clear.
  logic status_enabled;

  assign status_enabled = core_enable && !cfg_load;

  always_ff @(posedge clk) begin
    if (snapshot_request_sync && !snapshot_ack_q) begin
      snapshot_status_q <= {status_enabled, failed_any, failed_fallback};
    end
  end

endmodule
