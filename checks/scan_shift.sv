// ----------------------------------------------------------------------
// scan_shift.sv
// Shift test through every scan chain
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS = 8;
  localparam real PERIOD = 10.0;

  logic             clk = 1'b0;
  logic             cfg_clk = 1'b0;
  logic             rst_n = 1'b1;
  logic             cfg_rst_n = 1'b1;
  logic             scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Functional inputs float: with scan_en high every flop takes SI
  rrq dut (
    .clk       (clk),
    .cfg_clk   (cfg_clk),
    .rst_n     (rst_n),
    .cfg_rst_n (cfg_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Both clocks at the shift period, in phase
  always #(PERIOD / 2) begin
    clk     = !clk;
    cfg_clk = !cfg_clk;
  end

  // ====================================================================
  // Expected chains
  // ====================================================================

  int cycles;
  int expected_length [CHAINS];
  bit inverting [CHAINS];
  logic pattern [CHAINS][];
  logic observed [CHAINS][];

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $error("scan_shift: no +cycles");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      expected_length[chain] = $value$plusargs($sformatf("length%0d=%%d", chain), value) ? value : 0;
      inverting[chain] = $value$plusargs($sformatf("invert%0d=%%d", chain), value) ? value[0] : 1'b0;
      pattern[chain] = new[cycles];
      observed[chain] = new[cycles];
      for (int index = 0; index < cycles; index++) pattern[chain][index] = $urandom_range(1);
      scan_in[chain] = pattern[chain][0];
    end
  end

  // ====================================================================
  // Shift
  // ====================================================================

  // Rising edge k takes pattern bit k; the falling edge after it samples
  // scan_out and presents bit k + 1.
  int edge_count = 0;

  always @(negedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      observed[chain][edge_count] = scan_out[chain];
    end
    edge_count++;
    if (edge_count == cycles) begin
      report();
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][edge_count];
    end
  end

  // ====================================================================
  // Compare
  // ====================================================================

  // Every flop starts unknown, so scan_out stays unknown until the first
  // bit has passed the whole chain: that edge gives the measured length.
  task automatic report();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured = 0;
      int length = expected_length[chain];
      int early = 0;
      int mismatches = 0;
      for (int sample = 0; sample < cycles; sample++) begin
        if (!$isunknown(observed[chain][sample])) begin
          measured = sample + 1;
          break;
        end
      end
      if (length == 0) length = measured;
      for (int sample = 0; sample < cycles; sample++) begin
        if (length == 0) begin
          mismatches++;
        end else if (sample < length - 1) begin
          if (!$isunknown(observed[chain][sample])) early++;
        end else if (observed[chain][sample] !== (pattern[chain][sample - length + 1] ^ inverting[chain])) begin
          mismatches++;
        end
      end
      $display("scan_shift: chain %0d expected %0d measured %0d inverting %0d early %0d mismatches %0d",
               chain, expected_length[chain], measured, inverting[chain], early, mismatches);
      if (measured != expected_length[chain] || early != 0 || mismatches != 0) failed++;
    end
    if (failed != 0) $error("scan_shift: %0d chains failed", failed);
  endtask

endmodule
