// ----------------------------------------------------------------------
// rrq_return_buffer.sv
// Return slots, line storage with ECC and R drain
// ----------------------------------------------------------------------

module rrq_return_buffer (
  input  logic         clk,
  input  logic         rst_core,
  input  logic         test_enable,

  // configuration
  input  logic         cfg_load,
  input  logic [1:0]   inject_mode,

  // slot allocation
  input  logic         slot_alloc_valid,
  input  logic [6:0]   slot_alloc_slot,
  input  logic [7:0]   slot_alloc_id,
  input  logic         slot_alloc_last,
  input  logic         slot_alloc_error,
  output logic         slot_free,

  // dispatch outcome
  input  logic         slot_expect_valid,
  input  logic [6:0]   slot_expect_slot,
  input  logic [1:0]   slot_expect_kind,

  // host GO
  input  logic         host_go_valid,
  input  logic [6:0]   host_go_slot,
  input  logic         host_go_error,

  // host data
  input  logic         host_data_valid,
  input  logic [6:0]   host_data_slot,
  input  logic         host_data_poison,
  input  logic [511:0] host_data_data,

  // memory data
  input  logic         mem_data_valid,
  output logic         mem_data_ready,
  input  logic [6:0]   mem_data_slot,
  input  logic         mem_data_error,
  input  logic [511:0] mem_data_data,

  // AXI R
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [511:0] axi_rdata,
  output logic [7:0]   axi_rid,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,

  // status and events
  output logic         rb_busy,
  output logic         ev_ecc_corrected,
  output logic         ev_ecc_uncorrected,
  output logic         ev_poison,
  output logic         ev_go_error,
  output logic         ev_mem_error
);

  localparam int SLOTS      = 128;
  localparam int FIFO_DEPTH = 4;

  // A credit returns five cycles after its read is issued. Five credits
  // (R register and four skid entries) keep one beat a cycle.
  localparam int CREDITS    = FIFO_DEPTH + 1;

  localparam logic [1:0] KIND_LOCAL  = 2'd0;
  localparam logic [1:0] KIND_HOST   = 2'd1;
  localparam logic [1:0] KIND_ERROR  = 2'd2;

  // ====================================================================
  // Host data stage
  // ====================================================================

  logic         host_stage_valid_q;
  logic [6:0]   host_stage_slot_q;
  logic         host_stage_poison_q;
  logic [511:0] host_stage_data_q;
  logic         host_stage_clock;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      host_stage_valid_q <= 1'b0;
    end else begin
      host_stage_valid_q <= host_data_valid;
    end
  end

  rrq_clock_gate u_host_stage_gate (
    .clk         (clk),
    .enable      (host_data_valid),
    .test_enable (test_enable),
    .gated_clk   (host_stage_clock)
  );

  always_ff @(posedge host_stage_clock) begin
    host_stage_slot_q   <= host_data_slot;
    host_stage_poison_q <= host_data_poison;
    host_stage_data_q   <= host_data_data;
  end

  // ====================================================================
  // Write port, host first
  // ====================================================================

  logic         write_valid;
  logic         write_from_host;
  logic [6:0]   write_slot;
  logic         write_error;
  logic [511:0] write_data;
  logic [575:0] write_code;
  logic [575:0] write_word;

  assign mem_data_ready  = !host_stage_valid_q;
  assign write_from_host = host_stage_valid_q;
  assign write_valid     = host_stage_valid_q || mem_data_valid;
  assign write_slot      = write_from_host ? host_stage_slot_q : mem_data_slot;
  assign write_error     = write_from_host ? host_stage_poison_q : mem_data_error;
  assign write_data      = write_from_host ? host_stage_data_q : mem_data_data;

  // lane j: data at [64j +: 64], check bits at [512 + 8j +: 8]
  for (genvar lane = 0; lane < 8; lane++) begin : g_encode
    logic [71:0] codeword;

    rrq_ecc_encode u_encode (
      .data_in      (write_data[64*lane +: 64]),
      .codeword_out (codeword)
    );

    assign write_code[64*lane +: 64]     = codeword[63:0];
    assign write_code[512 + 8*lane +: 8] = codeword[71:64];
  end

  // error injection
  logic inject_armed_q;
  logic inject_double_q;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      inject_armed_q  <= 1'b0;
      inject_double_q <= 1'b0;
    end else if (cfg_load) begin
      inject_armed_q  <= (inject_mode == 2'd1) || (inject_mode == 2'd2);
      inject_double_q <= (inject_mode == 2'd2);
    end else if (write_valid) begin
      inject_armed_q <= 1'b0;
    end
  end

  // data bit 0 of lane 0 for one error, bits 0 and 1 for two
  always_comb begin
    write_word    = write_code;
    write_word[0] = write_code[0] ^ inject_armed_q;
    write_word[1] = write_code[1] ^ (inject_armed_q && inject_double_q);
  end

  // ====================================================================
  // Slot state
  // ====================================================================

  logic [SLOTS-1:0] pending_q;
  logic [SLOTS-1:0] resolved_q;
  logic [SLOTS-1:0] data_wait_q;
  logic [SLOTS-1:0] go_wait_q;
  logic [SLOTS-1:0] error_q;
  logic [SLOTS-1:0] complete;
  logic [7:0]       slot_id [SLOTS];
  logic             slot_last [SLOTS];
  logic [SLOTS-1:0] slot_clock;

  logic [SLOTS-1:0] head_onehot_q;
  logic [6:0]       head_q;
  logic             issue;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic alloc_hit;
    logic expect_hit;
    logic write_hit;
    logic go_hit;
    logic drain_hit;

    assign alloc_hit  = slot_alloc_valid && (slot_alloc_slot == slot);
    assign expect_hit = slot_expect_valid && (slot_expect_slot == slot);
    assign write_hit  = write_valid && (write_slot == slot);
    assign go_hit     = host_go_valid && (host_go_slot == slot);
    assign drain_hit  = issue && head_onehot_q[slot];

    always_ff @(posedge clk) begin
      if (rst_core) begin
        pending_q[slot]   <= 1'b0;
        resolved_q[slot]  <= 1'b0;
        data_wait_q[slot] <= 1'b0;
        go_wait_q[slot]   <= 1'b0;
      end else if (alloc_hit) begin
        pending_q[slot]   <= 1'b1;
        resolved_q[slot]  <= slot_alloc_error;
        data_wait_q[slot] <= 1'b0;
        go_wait_q[slot]   <= 1'b0;
      end else begin
        if (drain_hit) begin
          pending_q[slot] <= 1'b0;
        end
        if (expect_hit) begin
          resolved_q[slot]  <= 1'b1;
          data_wait_q[slot] <= (slot_expect_kind == KIND_LOCAL) || (slot_expect_kind == KIND_HOST);
          go_wait_q[slot]   <= (slot_expect_kind == KIND_HOST);
        end else begin
          if (write_hit) begin
            data_wait_q[slot] <= 1'b0;
          end
          if (go_hit) begin
            go_wait_q[slot] <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (alloc_hit) begin
        error_q[slot] <= slot_alloc_error;
      end else if ((expect_hit && (slot_expect_kind == KIND_ERROR))
                || (write_hit && write_error)
                || (go_hit && host_go_error)) begin
        error_q[slot] <= 1'b1;
      end
    end

    assign complete[slot] = pending_q[slot] && resolved_q[slot] && !data_wait_q[slot] && !go_wait_q[slot];

    // id and last
    rrq_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (alloc_hit),
      .test_enable (test_enable),
      .gated_clk   (slot_clock[slot])
    );

    logic [7:0] id_q;
    logic       last_q;

    always_ff @(posedge slot_clock[slot]) begin
      id_q   <= slot_alloc_id;
      last_q <= slot_alloc_last;
    end

    assign slot_id[slot]   = id_q;
    assign slot_last[slot] = last_q;
  end

  // ====================================================================
  // Drain issue
  // ====================================================================

  logic [2:0] credits_q;
  logic       credit_return_q;
  logic       head_complete;
  logic       read_enable;
  logic       slot_free_q;

  assign head_complete = |(complete & head_onehot_q);
  assign issue         = head_complete && ((credits_q != 3'd0) || credit_return_q);
  assign read_enable   = issue && !error_q[head_q];

  always_ff @(posedge clk) begin
    if (rst_core) begin
      head_q        <= 7'd0;
      head_onehot_q <= {{(SLOTS-1){1'b0}}, 1'b1};
      credits_q     <= 3'(CREDITS);
      slot_free_q   <= 1'b0;
    end else begin
      if (issue) begin
        head_q        <= head_q + 7'd1;
        head_onehot_q <= {head_onehot_q[SLOTS-2:0], head_onehot_q[SLOTS-1]};
      end
      credits_q   <= credits_q - {2'd0, issue} + {2'd0, credit_return_q};
      slot_free_q <= issue;
    end
  end

  assign slot_free = slot_free_q;

  // ====================================================================
  // Data macros
  // ====================================================================

  logic [575:0] read_word;

  rrq_sram_128x64 u_data_ram_0 (
    .wclk      (clk),
    .wen_in    (write_valid),
    .waddr_in  (write_slot),
    .wdata_in  (write_word[63:0]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (head_q),
    .rdata_out (read_word[63:0])
  );

  rrq_sram_128x64 u_data_ram_1 (
    .wclk      (clk),
    .wen_in    (write_valid),
    .waddr_in  (write_slot),
    .wdata_in  (write_word[127:64]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (head_q),
    .rdata_out (read_word[127:64])
  );

  rrq_sram_128x64 u_data_ram_2 (
    .wclk      (clk),
    .wen_in    (write_valid),
    .waddr_in  (write_slot),
    .wdata_in  (write_word[191:128]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (head_q),
    .rdata_out (read_word[191:128])
  );

  rrq_sram_128x64 u_data_ram_3 (
    .wclk      (clk),
    .wen_in    (write_valid),
    .waddr_in  (write_slot),
    .wdata_in  (write_word[255:192]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (head_q),
    .rdata_out (read_word[255:192])
  );

  rrq_sram_128x64 u_data_ram_4 (
    .wclk      (clk),
    .wen_in    (write_valid),
    .waddr_in  (write_slot),
    .wdata_in  (write_word[319:256]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (head_q),
    .rdata_out (read_word[319:256])
  );

  rrq_sram_128x64 u_data_ram_5 (
    .wclk      (clk),
    .wen_in    (write_valid),
    .waddr_in  (write_slot),
    .wdata_in  (write_word[383:320]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (head_q),
    .rdata_out (read_word[383:320])
  );

  rrq_sram_128x64 u_data_ram_6 (
    .wclk      (clk),
    .wen_in    (write_valid),
    .waddr_in  (write_slot),
    .wdata_in  (write_word[447:384]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (head_q),
    .rdata_out (read_word[447:384])
  );

  rrq_sram_128x64 u_data_ram_7 (
    .wclk      (clk),
    .wen_in    (write_valid),
    .waddr_in  (write_slot),
    .wdata_in  (write_word[511:448]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (head_q),
    .rdata_out (read_word[511:448])
  );

  rrq_sram_128x64 u_data_ram_8 (
    .wclk      (clk),
    .wen_in    (write_valid),
    .waddr_in  (write_slot),
    .wdata_in  (write_word[575:512]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (head_q),
    .rdata_out (read_word[575:512])
  );

  // ====================================================================
  // Drain pipeline
  // ====================================================================

  // stage 1: macro read, stage 2: read register, stage 3: syndrome register
  logic         stage1_valid_q;
  logic         stage1_error_q;
  logic [7:0]   stage1_id_q;
  logic         stage1_last_q;
  logic         stage2_valid_q;
  logic         stage2_error_q;
  logic [7:0]   stage2_id_q;
  logic         stage2_last_q;
  logic         stage3_valid_q;
  logic         stage3_error_q;
  logic [7:0]   stage3_id_q;
  logic         stage3_last_q;
  logic [575:0] read_word_q;
  logic         read_clock;
  logic         syndrome_clock;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
      stage3_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= issue;
      stage2_valid_q <= stage1_valid_q;
      stage3_valid_q <= stage2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    stage1_error_q <= error_q[head_q];
    stage1_id_q    <= slot_id[head_q];
    stage1_last_q  <= slot_last[head_q];
    stage2_error_q <= stage1_error_q;
    stage2_id_q    <= stage1_id_q;
    stage2_last_q  <= stage1_last_q;
    stage3_error_q <= stage2_error_q;
    stage3_id_q    <= stage2_id_q;
    stage3_last_q  <= stage2_last_q;
  end

  rrq_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (stage1_valid_q && !stage1_error_q),
    .test_enable (test_enable),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_word_q <= read_word;
  end

  rrq_clock_gate u_syndrome_gate (
    .clk         (clk),
    .enable      (stage2_valid_q && !stage2_error_q),
    .test_enable (test_enable),
    .gated_clk   (syndrome_clock)
  );

  logic [511:0] corrected_data;
  logic [7:0]   lane_corrected;
  logic [7:0]   lane_uncorrectable;

  for (genvar lane = 0; lane < 8; lane++) begin : g_decode
    rrq_ecc_decode u_decode (
      .clk           (syndrome_clock),
      .codeword_in   ({read_word_q[512 + 8*lane +: 8], read_word_q[64*lane +: 64]}),
      .data_out      (corrected_data[64*lane +: 64]),
      .corrected     (lane_corrected[lane]),
      .uncorrectable (lane_uncorrectable[lane])
    );
  end

  // beat leaving the decoder
  logic         beat_slverr;
  logic [511:0] beat_data;

  assign beat_slverr = stage3_error_q || (|lane_uncorrectable);
  assign beat_data   = beat_slverr ? 512'd0 : corrected_data;

  // ====================================================================
  // R skid and output registers
  // ====================================================================

  logic [1:0]   fifo_write_q;
  logic [1:0]   fifo_read_q;
  logic [2:0]   fifo_count_q;
  logic         fifo_empty;
  logic         output_free;
  logic         load_from_fifo;
  logic         load_from_beat;
  logic         fifo_push;
  logic         fifo_pop;
  logic [FIFO_DEPTH-1:0] fifo_clock;
  logic [511:0] fifo_data [FIFO_DEPTH];
  logic [7:0]   fifo_id [FIFO_DEPTH];
  logic         fifo_slverr [FIFO_DEPTH];
  logic         fifo_last [FIFO_DEPTH];

  assign fifo_empty     = (fifo_count_q == 3'd0);
  assign output_free    = !axi_rvalid || axi_rready;
  assign load_from_fifo = output_free && !fifo_empty;
  assign load_from_beat = output_free && fifo_empty && stage3_valid_q;
  assign fifo_push      = stage3_valid_q && !load_from_beat;
  assign fifo_pop       = load_from_fifo;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      fifo_write_q <= 2'd0;
      fifo_read_q  <= 2'd0;
      fifo_count_q <= 3'd0;
    end else begin
      if (fifo_push) begin
        fifo_write_q <= fifo_write_q + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read_q <= fifo_read_q + 2'd1;
      end
      fifo_count_q <= fifo_count_q + {2'd0, fifo_push} - {2'd0, fifo_pop};
    end
  end

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo
    rrq_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (fifo_push && (fifo_write_q == entry)),
      .test_enable (test_enable),
      .gated_clk   (fifo_clock[entry])
    );

    logic [511:0] data_q;
    logic [7:0]   id_q;
    logic         slverr_q;
    logic         last_q;

    always_ff @(posedge fifo_clock[entry]) begin
      data_q   <= beat_data;
      id_q     <= stage3_id_q;
      slverr_q <= beat_slverr;
      last_q   <= stage3_last_q;
    end

    assign fifo_data[entry]   = data_q;
    assign fifo_id[entry]     = id_q;
    assign fifo_slverr[entry] = slverr_q;
    assign fifo_last[entry]   = last_q;
  end

  logic rresp_slverr_q;

  // OKAY or SLVERR
  assign axi_rresp = {rresp_slverr_q, 1'b0};

  always_ff @(posedge clk) begin
    if (rst_core) begin
      axi_rvalid <= 1'b0;
    end else if (output_free) begin
      axi_rvalid <= !fifo_empty || stage3_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (load_from_fifo) begin
      axi_rdata      <= fifo_data[fifo_read_q];
      axi_rid        <= fifo_id[fifo_read_q];
      rresp_slverr_q <= fifo_slverr[fifo_read_q];
    end else if (load_from_beat) begin
      axi_rdata      <= beat_data;
      axi_rid        <= stage3_id_q;
      rresp_slverr_q <= beat_slverr;
    end
  end

  // rlast is a control output, so it leaves reset known
  always_ff @(posedge clk) begin
    if (rst_core) begin
      axi_rlast <= 1'b0;
    end else if (load_from_fifo) begin
      axi_rlast <= fifo_last[fifo_read_q];
    end else if (load_from_beat) begin
      axi_rlast <= stage3_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      credit_return_q <= 1'b0;
    end else begin
      credit_return_q <= axi_rvalid && axi_rready;
    end
  end

  // ====================================================================
  // Events and busy
  // ====================================================================

  always_ff @(posedge clk) begin
    if (rst_core) begin
      ev_ecc_corrected   <= 1'b0;
      ev_ecc_uncorrected <= 1'b0;
      ev_poison          <= 1'b0;
      ev_go_error        <= 1'b0;
      ev_mem_error       <= 1'b0;
      rb_busy            <= 1'b0;
    end else begin
      ev_ecc_corrected   <= stage3_valid_q && !stage3_error_q && (|lane_corrected) && !(|lane_uncorrectable);
      ev_ecc_uncorrected <= stage3_valid_q && !stage3_error_q && (|lane_uncorrectable);
      ev_poison          <= write_valid && write_from_host && host_stage_poison_q;
      ev_go_error        <= host_go_valid && host_go_error;
      ev_mem_error       <= write_valid && !write_from_host && mem_data_error;
      rb_busy            <= (|pending_q) || host_stage_valid_q || stage1_valid_q || stage2_valid_q
                         || stage3_valid_q || !fifo_empty || axi_rvalid;
    end
  end

endmodule
