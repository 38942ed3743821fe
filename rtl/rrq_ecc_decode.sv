// ----------------------------------------------------------------------
// rrq_ecc_decode.sv
// (72,64) Hsiao SEC-DED decoder, one lane, two stages
// ----------------------------------------------------------------------

module rrq_ecc_decode (
  input  logic        clk,
  input  logic [71:0] codeword_in,
  output logic [63:0] data_out,
  output logic        corrected,
  output logic        uncorrectable
);

  // same rows as the encoder
  localparam logic [7:0][63:0] PARITY_ROWS = {
    64'hf8ed348d221a4420,
    64'h7cdaaa4a91152210,
    64'h3eb65926488c9108,
    64'h1f71c711c4438884,
    64'h8f0fc0f03c207842,
    64'hc7003ff003e007c1,
    64'he300000fffe0003f,
    64'hf1000000001fffff
  };

  // ====================================================================
  // Stage 1: syndrome
  // ====================================================================

  logic [7:0]  syndrome;
  logic [7:0]  syndrome_q;
  logic [63:0] data_q;

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      syndrome[row] = ^(codeword_in[63:0] & PARITY_ROWS[row]) ^ codeword_in[64 + row];
    end
  end

  always_ff @(posedge clk) begin
    syndrome_q <= syndrome;
    data_q     <= codeword_in[63:0];
  end

  // ====================================================================
  // Stage 2: correction
  // ====================================================================

  logic [63:0] flip;
  logic        data_hit;
  logic        check_hit;

  always_comb begin
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      logic [7:0] column;
      for (int row = 0; row < 8; row++) begin
        column[row] = PARITY_ROWS[row][bit_index];
      end
      flip[bit_index] = (syndrome_q == column);
    end
  end

  assign data_hit  = |flip;
  assign check_hit = (syndrome_q != 8'd0) && ((syndrome_q & (syndrome_q - 8'd1)) == 8'd0);

  assign data_out      = data_q ^ flip;
  assign corrected     = data_hit | check_hit;
  assign uncorrectable = (syndrome_q != 8'd0) && !data_hit && !check_hit;

endmodule
