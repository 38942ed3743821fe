// ----------------------------------------------------------------------
// rrq_ecc_encode.sv
// (72,64) Hsiao SEC-DED encoder, one lane
// ----------------------------------------------------------------------

module rrq_ecc_encode (
  input  logic [63:0] data_in,
  output logic [71:0] codeword_out
);

  // Check bit r covers the data bits set in row r. The columns are the 56
  // weight-3 codes and the eight rotations of 8'b0001_1111, 26 bits a row.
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

  logic [7:0] check;

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      check[row] = ^(data_in & PARITY_ROWS[row]);
    end
  end

  assign codeword_out = {check, data_in};

endmodule
