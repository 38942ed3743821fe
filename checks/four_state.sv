// ----------------------------------------------------------------------
// four_state.sv
// Control outputs known after reset and tag clear
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD   = 1.111;
  localparam real CONFIG_PERIOD = 10.0;
  localparam int  RESET_CYCLES  = 8;
  localparam int  CLEAR_CYCLES  = 256;
  localparam int  TAIL_CYCLES   = 400;

  // ====================================================================
  // Ports
  // ====================================================================

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [51:0]  axi_araddr = '0;
  logic [7:0]   axi_arid = '0;
  logic [7:0]   axi_arlen = '0;
  logic [2:0]   axi_arsize = 3'b110;
  logic [1:0]   axi_arburst = 2'b01;
  logic         axi_aruser = 1'b0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b1;
  logic [511:0] axi_rdata;
  logic [7:0]   axi_rid;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  logic         cxl_d2h_req_valid;
  logic [4:0]   cxl_d2h_req_opcode;
  logic [45:0]  cxl_d2h_req_addr;
  logic [11:0]  cxl_d2h_req_cqid;
  logic         cxl_d2h_req_credit = 1'b0;
  logic         cxl_h2d_rsp_valid = 1'b0;
  logic [3:0]   cxl_h2d_rsp_opcode = '0;
  logic [3:0]   cxl_h2d_rsp_state = '0;
  logic [11:0]  cxl_h2d_rsp_cqid = '0;
  logic         cxl_h2d_data_valid = 1'b0;
  logic [11:0]  cxl_h2d_data_cqid = '0;
  logic         cxl_h2d_data_poison = 1'b0;
  logic [511:0] cxl_h2d_data_data = '0;
  logic         cxl_h2d_req_valid = 1'b0;
  logic [2:0]   cxl_h2d_req_opcode = '0;
  logic [45:0]  cxl_h2d_req_addr = '0;
  logic [11:0]  cxl_h2d_req_uqid = '0;
  logic         cxl_d2h_rsp_valid;
  logic [4:0]   cxl_d2h_rsp_opcode;
  logic [11:0]  cxl_d2h_rsp_uqid;

  logic         mem_req_valid;
  logic         mem_req_ready = 1'b1;
  logic         mem_req_write;
  logic [37:0]  mem_req_addr;
  logic [63:0]  mem_req_wdata;
  logic [7:0]   mem_req_tag;
  logic         mem_rsp_valid = 1'b0;
  logic         mem_rsp_ready;
  logic [7:0]   mem_rsp_tag = '0;
  logic         mem_rsp_error = 1'b0;
  logic [511:0] mem_rsp_data = '0;

  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic         reg_err;

  rrq dut (.*);

  always #(CORE_PERIOD / 2) clk = !clk;
  always #(CONFIG_PERIOD / 2) cfg_clk = !cfg_clk;

  // ====================================================================
  // Watched outputs
  // ====================================================================

  localparam int CORE_WATCHED   = 11;
  localparam int CONFIG_WATCHED = 2;

  string core_names [CORE_WATCHED] = '{
    "axi_arready", "axi_rvalid", "axi_rlast", "cxl_d2h_req_valid", "cxl_d2h_rsp_valid",
    "cxl_d2h_rsp_opcode", "cxl_d2h_rsp_uqid", "mem_req_valid", "mem_req_write",
    "mem_rsp_ready", "scan_out"};
  string config_names [CONFIG_WATCHED] = '{"reg_ack", "reg_err"};

  logic [CORE_WATCHED-1:0] core_unknown;
  logic [CONFIG_WATCHED-1:0] config_unknown;

  assign core_unknown = {
    $isunknown(scan_out), $isunknown(mem_rsp_ready), $isunknown(mem_req_write),
    $isunknown(mem_req_valid), $isunknown(cxl_d2h_rsp_uqid), $isunknown(cxl_d2h_rsp_opcode),
    $isunknown(cxl_d2h_rsp_valid), $isunknown(cxl_d2h_req_valid), $isunknown(axi_rlast),
    $isunknown(axi_rvalid), $isunknown(axi_arready)};
  assign config_unknown = {$isunknown(reg_err), $isunknown(reg_ack)};

  int core_bad [CORE_WATCHED];
  int config_bad [CONFIG_WATCHED];
  int core_first [CORE_WATCHED];
  int config_first [CONFIG_WATCHED];
  int core_cycle = 0;
  int config_cycle = 0;
  bit core_watch = 1'b0;
  bit config_watch = 1'b0;
  int scan_high = 0;

  initial begin
    foreach (core_first[i]) core_first[i] = -1;
    foreach (config_first[i]) config_first[i] = -1;
  end

  // Sampled at the falling edge, half a period after each output changes
  always @(negedge clk) begin
    core_cycle++;
    if (core_watch) begin
      for (int i = 0; i < CORE_WATCHED; i++) begin
        if (core_unknown[i]) begin
          core_bad[i]++;
          if (core_first[i] < 0) core_first[i] = core_cycle;
        end
      end
      if (scan_out !== 8'h00) scan_high++;
    end
  end

  always @(negedge cfg_clk) begin
    config_cycle++;
    if (config_watch) begin
      for (int i = 0; i < CONFIG_WATCHED; i++) begin
        if (config_unknown[i]) begin
          config_bad[i]++;
          if (config_first[i] < 0) config_first[i] = config_cycle;
        end
      end
    end
  end

  // ====================================================================
  // Resets
  // ====================================================================

  // Both resets start together. rst_n stays low for its 8 cycles and, as
  // at power-up, until cfg_rst_n has been low for 4 cfg_clk cycles, so the
  // core's synchronizers of the register state start defined.
  initial begin
    fork
      repeat (RESET_CYCLES) @(posedge clk);
      repeat (4) @(posedge cfg_clk);
    join
    rst_n <= 1'b1;
    core_watch = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    cfg_rst_n <= 1'b1;
    config_watch = 1'b1;
  end

  // ====================================================================
  // Enable write and tag clear
  // ====================================================================

  int enable_cycle = -1;
  int ready_cycle = -1;
  int ready_before = 0;
  bit write_error;

  always @(negedge clk) begin
    if (enable_cycle >= 0 && ready_cycle < 0 && axi_arready === 1'b1) ready_cycle = core_cycle;
    if (enable_cycle < 0 && axi_arready === 1'b1) ready_before++;
  end

  initial begin
    wait (rst_n && cfg_rst_n);
    repeat (20) @(posedge cfg_clk);

    // CTRL.enable = 1 by a four-phase write
    reg_addr  <= 8'h00;
    reg_wdata <= 32'h1;
    reg_write <= 1'b1;
    reg_req   <= 1'b1;
    enable_cycle = core_cycle;
    fork
      begin
        @(posedge cfg_clk iff reg_ack === 1'b1);
      end
      begin
        repeat (50) @(posedge cfg_clk);
        $error("four_state: no reg_ack to the enable write");
        $finish;
      end
    join_any
    disable fork;
    write_error = reg_err;
    reg_req <= 1'b0;
    @(posedge cfg_clk iff reg_ack === 1'b0);
    reg_write <= 1'b0;

    repeat (CLEAR_CYCLES + TAIL_CYCLES) @(posedge clk);
    report();
    $finish;
  end

  // ====================================================================
  // Report
  // ====================================================================

  task automatic report();
    int unknown = 0;
    for (int i = 0; i < CORE_WATCHED; i++) begin
      $display("four_state: %s unknown in %0d clk cycles, first %0d", core_names[i], core_bad[i], core_first[i]);
      if (core_bad[i] > 0) unknown++;
    end
    for (int i = 0; i < CONFIG_WATCHED; i++) begin
      $display("four_state: %s unknown in %0d cfg_clk cycles, first %0d", config_names[i], config_bad[i], config_first[i]);
      if (config_bad[i] > 0) unknown++;
    end
    $display("four_state: %0d clk cycles, enable requested at %0d, axi_arready high %0d cycles later",
             core_cycle, enable_cycle, ready_cycle - enable_cycle);
    $display("four_state: outputs %0d watched, %0d unknown", CORE_WATCHED + CONFIG_WATCHED, unknown);

    // The tag clear must have run, or the window was not covered
    if (unknown > 0) $error("four_state: %0d control outputs unknown", unknown);
    if ($test$plusargs("scan_tied") && scan_high > 0)
      $error("four_state: scan_out not held 0 in %0d cycles", scan_high);
    if (write_error !== 1'b0) $error("four_state: enable write answered with reg_err");
    if (ready_before > 0) $error("four_state: axi_arready high before the enable");
    if (ready_cycle < 0) $error("four_state: axi_arready never rose after the enable");
    else if (ready_cycle - enable_cycle < CLEAR_CYCLES)
      $error("four_state: axi_arready rose %0d cycles after the enable request, before the tag clear ended",
             ready_cycle - enable_cycle);
  endtask

endmodule
