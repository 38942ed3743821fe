// ----------------------------------------------------------------------
// rrq_mem_if.sv
// Memory response registers, routing and skid
// ----------------------------------------------------------------------

module rrq_mem_if (
  input  logic         clk,
  input  logic         rst_core,
  input  logic         test_enable,

  // memory response port
  input  logic         mem_rsp_valid,
  output logic         mem_rsp_ready,
  input  logic [7:0]   mem_rsp_tag,
  input  logic         mem_rsp_error,
  input  logic [511:0] mem_rsp_data,

  // slot data to the return buffer
  output logic         mem_data_valid,
  input  logic         mem_data_ready,
  output logic [6:0]   mem_data_slot,
  output logic         mem_data_error,
  output logic [511:0] mem_data_data,

  // fill data to the bias cache
  output logic         fill_rsp_valid,
  output logic [1:0]   fill_rsp_index,
  output logic         fill_rsp_error,
  output logic [511:0] fill_rsp_data,

  // write-back acknowledgement to the flip tracker
  output logic         wb_ack_valid,
  output logic [3:0]   wb_ack_entry,
  output logic         wb_ack_host,
  output logic         wb_ack_error
);

  // ====================================================================
  // Port registers
  // ====================================================================

  logic         port_valid_q;
  logic [7:0]   port_tag_q;
  logic         port_error_q;
  logic [511:0] port_data_q;
  logic         accept;
  logic         port_is_slot;
  logic         port_is_fill;
  logic         port_is_ack;
  logic         port_hold;

  assign accept = mem_rsp_valid && mem_rsp_ready;

  assign port_is_slot = port_valid_q && !port_tag_q[7];
  assign port_is_fill = port_valid_q && (port_tag_q[7:2] == 6'b100000);
  assign port_is_ack  = port_valid_q && ((port_tag_q[7:4] == 4'b1001) || (port_tag_q == 8'b1010_0000));

  always_ff @(posedge clk) begin
    if (rst_core) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= accept || port_hold;
    end
  end

  // A held line is never overwritten: ready is high only while the port
  // register is empty or moves on this cycle.
  always_ff @(posedge clk) begin
    if (mem_rsp_ready) begin
      port_tag_q   <= mem_rsp_tag;
      port_error_q <= mem_rsp_error;
      port_data_q  <= mem_rsp_data;
    end
  end

  // ====================================================================
  // Fill and write-back routing, never blocked
  // ====================================================================

  assign fill_rsp_valid = port_is_fill;
  assign fill_rsp_index = port_tag_q[1:0];
  assign fill_rsp_error = port_error_q;
  assign fill_rsp_data  = port_data_q;

  assign wb_ack_valid = port_is_ack;
  assign wb_ack_entry = port_tag_q[3:0];
  assign wb_ack_host  = port_tag_q[5];
  assign wb_ack_error = port_error_q;

  // ====================================================================
  // Slot data skid, two entries
  // ====================================================================

  logic [1:0]   skid_count_q;
  logic         write_pointer_q;
  logic         read_pointer_q;
  logic         skid_push;
  logic         skid_pop;
  logic [1:0]   skid_count_next;
  logic [1:0]   entry_write;
  logic [1:0]   entry_clock;
  logic [6:0]   entry_slot [2];
  logic         entry_error [2];
  logic [511:0] entry_data [2];

  assign skid_pop  = mem_data_valid && mem_data_ready;
  assign skid_push = port_is_slot && ((skid_count_q != 2'd2) || skid_pop);
  assign port_hold = port_is_slot && !skid_push;

  assign skid_count_next = skid_count_q + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge clk) begin
    if (rst_core) begin
      skid_count_q    <= 2'd0;
      write_pointer_q <= 1'b0;
      read_pointer_q  <= 1'b0;
    end else begin
      skid_count_q <= skid_count_next;
      if (skid_push) begin
        write_pointer_q <= !write_pointer_q;
      end
      if (skid_pop) begin
        read_pointer_q <= !read_pointer_q;
      end
    end
  end

  assign entry_write[0] = skid_push && !write_pointer_q;
  assign entry_write[1] = skid_push && write_pointer_q;

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    rrq_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_write[entry]),
      .test_enable (test_enable),
      .gated_clk   (entry_clock[entry])
    );

    logic [6:0]   slot_q;
    logic         error_q;
    logic [511:0] data_q;

    always_ff @(posedge entry_clock[entry]) begin
      slot_q  <= port_tag_q[6:0];
      error_q <= port_error_q;
      data_q  <= port_data_q;
    end

    assign entry_slot[entry]  = slot_q;
    assign entry_error[entry] = error_q;
    assign entry_data[entry]  = data_q;
  end

  assign mem_data_valid = (skid_count_q != 2'd0);
  assign mem_data_slot  = entry_slot[read_pointer_q];
  assign mem_data_error = entry_error[read_pointer_q];
  assign mem_data_data  = entry_data[read_pointer_q];

  // ====================================================================
  // Response ready
  // ====================================================================

  // The port register and the skid hold three lines. Ready is registered
  // and stays high only while one more line fits behind those held.
  logic [1:0] held_next;

  assign held_next = skid_count_next + {1'b0, accept || port_hold};

  always_ff @(posedge clk) begin
    if (rst_core) begin
      mem_rsp_ready <= 1'b0;
    end else begin
      mem_rsp_ready <= (held_next != 2'd3);
    end
  end

endmodule
