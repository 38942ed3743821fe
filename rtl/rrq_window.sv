// ----------------------------------------------------------------------
// rrq_window.sv
// Window compare and device address
// ----------------------------------------------------------------------

module rrq_window (
  input  logic [3:0]            win_enable,
  input  logic [3:0][23:0]      win_base,
  input  logic [3:0][23:0]      win_limit,
  input  logic [3:0][12:0]      win_offset,

  input  logic [51:28]          line_address,
  output logic                  window_hit,
  output logic [12:0]           window_dpa_high
);

  logic [3:0]       window_match;
  logic [3:0][12:0] dpa_high;

  always_comb begin
    for (int window = 0; window < 4; window++) begin
      window_match[window] = win_enable[window] & (line_address[51:28] >= win_base[window]) &
                             (line_address[51:28] <= win_limit[window]);
      dpa_high[window]     = line_address[40:28] + win_offset[window];
    end
  end

  // Lowest window wins
  always_comb begin
    window_hit      = |window_match;
    window_dpa_high = dpa_high[3];
    for (int window = 2; window >= 0; window--) begin
      if (window_match[window]) begin
        window_dpa_high = dpa_high[window];
      end
    end
  end

endmodule
