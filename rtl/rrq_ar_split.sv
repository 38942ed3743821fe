// ----------------------------------------------------------------------
// rrq_ar_split.sv
// AR intake, checks, line split and slot allocation
// ----------------------------------------------------------------------

module rrq_ar_split (
  input  logic           clk,
  input  logic           rst_core,

  input  logic           axi_arvalid,
  output logic           axi_arready,
  input  logic [51:0]    axi_araddr,
  input  logic [7:0]     axi_arid,
  input  logic [7:0]     axi_arlen,
  input  logic [2:0]     axi_arsize,
  input  logic [1:0]     axi_arburst,
  input  logic           axi_aruser,
  input  logic           core_enable,
  output logic           slot_alloc_valid,
  output logic [6:0]     slot_alloc_slot,
  output logic [7:0]     slot_alloc_id,
  output logic           slot_alloc_last,
  output logic           slot_alloc_error,
  input  logic           slot_free,
  output logic           ev_unsupported,

  input  logic           lookup_clearing,
  input  logic           replay_free_valid,
  input  logic [4:0]     replay_free_entry,
  output logic           replay_reserve,
  output logic           new_line_valid,
  output logic [51:6]    new_line_address,
  output logic [6:0]     new_line_slot,
  output logic           new_line_hint,
  output logic [4:0]     new_line_entry,
  input  logic           new_line_accept,
  output logic           split_busy
);

  // ----------------------------------------------------------------------
  // AR registers: one waiting, one being split
  // ----------------------------------------------------------------------

  logic         pending_valid_q;
  logic [51:0]  pending_address_q;
  logic [7:0]   pending_id_q;
  logic [7:0]   pending_length_q;
  logic [2:0]   pending_size_q;
  logic [1:0]   pending_burst_q;
  logic         pending_hint_q;

  logic         split_valid_q;
  logic         split_first_q;
  logic [51:6]  split_address_q;
  logic [11:0]  split_start_q;
  logic [7:0]   split_id_q;
  logic [7:0]   split_length_q;
  logic [7:0]   split_remaining_q;
  logic [2:0]   split_size_q;
  logic [1:0]   split_burst_q;
  logic         split_hint_q;

  logic         handshake;
  logic         line_advance;
  logic         line_last;
  logic         split_free;
  logic         pending_valid_next;

  assign handshake = axi_arvalid & axi_arready;

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  logic [8:0]   end_line;
  logic         split_error;

  assign end_line    = {3'd0, split_start_q[11:6]} + {1'b0, split_length_q};
  assign split_error = (split_burst_q != 2'b01) | (split_size_q != 3'b110) | (split_start_q[5:0] != 6'd0) |
                       (end_line > 9'd63);

  // ----------------------------------------------------------------------
  // Line advance
  // ----------------------------------------------------------------------

  logic         slots_available_q;
  logic [7:0]   slot_count_q;
  logic [7:0]   slot_count_next;
  logic [6:0]   slot_pointer_q;
  logic         error_advance;

  assign new_line_valid   = split_valid_q & !split_error & slots_available_q & replay_free_valid;
  assign new_line_address = split_address_q;
  assign new_line_slot    = slot_pointer_q;
  assign new_line_hint    = split_hint_q;
  assign new_line_entry   = replay_free_entry;
  assign replay_reserve   = new_line_accept;

  // Unsupported beats take a slot only and never enter the lookup
  assign error_advance = split_valid_q & split_error & slots_available_q;
  assign line_advance  = error_advance | new_line_accept;
  assign line_last     = (split_remaining_q == 8'd0);
  assign split_free    = !split_valid_q | (line_advance & line_last);

  assign slot_count_next = slot_count_q - {7'd0, line_advance} + {7'd0, slot_free};

  always_ff @(posedge clk) begin
    if (rst_core) begin
      slot_count_q      <= 8'd128;
      slot_pointer_q    <= 7'd0;
      slots_available_q <= 1'b1;
    end else begin
      slot_count_q      <= slot_count_next;
      slots_available_q <= (slot_count_next != 8'd0);
      if (line_advance) begin
        slot_pointer_q <= slot_pointer_q + 7'd1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // AR intake
  // ----------------------------------------------------------------------

  logic load_from_pending;
  logic load_from_port;
  logic port_to_pending;

  assign load_from_pending = split_free & pending_valid_q;
  assign load_from_port    = split_free & !pending_valid_q & handshake;
  assign port_to_pending   = handshake & !load_from_port;

  assign pending_valid_next = port_to_pending | (pending_valid_q & !load_from_pending);

  always_ff @(posedge clk) begin
    if (rst_core) begin
      pending_valid_q <= 1'b0;
      split_valid_q   <= 1'b0;
      axi_arready     <= 1'b0;
    end else begin
      pending_valid_q <= pending_valid_next;
      if (split_free) begin
        split_valid_q <= load_from_pending | load_from_port;
      end
      axi_arready <= core_enable & !lookup_clearing & !pending_valid_next & slots_available_q & replay_free_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (port_to_pending) begin
      pending_address_q <= axi_araddr;
      pending_id_q      <= axi_arid;
      pending_length_q  <= axi_arlen;
      pending_size_q    <= axi_arsize;
      pending_burst_q   <= axi_arburst;
      pending_hint_q    <= axi_aruser;
    end
  end

  always_ff @(posedge clk) begin
    if (load_from_pending) begin
      split_first_q     <= 1'b1;
      split_address_q   <= pending_address_q[51:6];
      split_start_q     <= pending_address_q[11:0];
      split_id_q        <= pending_id_q;
      split_length_q    <= pending_length_q;
      split_remaining_q <= pending_length_q;
      split_size_q      <= pending_size_q;
      split_burst_q     <= pending_burst_q;
      split_hint_q      <= pending_hint_q;
    end else if (load_from_port) begin
      split_first_q     <= 1'b1;
      split_address_q   <= axi_araddr[51:6];
      split_start_q     <= axi_araddr[11:0];
      split_id_q        <= axi_arid;
      split_length_q    <= axi_arlen;
      split_remaining_q <= axi_arlen;
      split_size_q      <= axi_arsize;
      split_burst_q     <= axi_arburst;
      split_hint_q      <= axi_aruser;
    end else if (line_advance) begin
      // Supported bursts stay inside 4 KB, so only the line bits count
      split_first_q          <= 1'b0;
      split_address_q[11:6]  <= split_address_q[11:6] + 6'd1;
      split_remaining_q      <= split_remaining_q - 8'd1;
    end
  end

  // ----------------------------------------------------------------------
  // Slot allocation messages
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_core) begin
      slot_alloc_valid <= 1'b0;
      ev_unsupported   <= 1'b0;
    end else begin
      slot_alloc_valid <= line_advance;
      ev_unsupported   <= error_advance & split_first_q;
    end
  end

  always_ff @(posedge clk) begin
    if (line_advance) begin
      slot_alloc_slot  <= slot_pointer_q;
      slot_alloc_id    <= split_id_q;
      slot_alloc_last  <= line_last;
      slot_alloc_error <= split_error;
    end
  end

  assign split_busy = split_valid_q | pending_valid_q | slot_alloc_valid;

endmodule
