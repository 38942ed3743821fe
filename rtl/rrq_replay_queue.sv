// ----------------------------------------------------------------------
// rrq_replay_queue.sv
// Lines parked on a fill or a flip
// ----------------------------------------------------------------------

module rrq_replay_queue #(
  parameter int REPLAY_DEPTH = 16
) (
  input  logic           clk,
  input  logic           rst_core,

  output logic           replay_free_valid,
  output logic [4:0]     replay_free_entry,
  input  logic           replay_reserve,

  input  logic           dispatch_local,
  input  logic           dispatch_host,
  input  logic           dispatch_error,
  input  logic           dispatch_park,
  input  logic [6:0]     dispatch_slot,
  input  logic [4:0]     dispatch_entry,
  input  logic [51:6]    dispatch_address,
  input  logic [12:0]    dispatch_dpa_high,
  input  logic           dispatch_in_window,
  input  logic           dispatch_hint,
  input  logic [1:0]     dispatch_park_reason,
  input  logic [1:0]     dispatch_park_fill,
  input  logic [3:0]     dispatch_park_flip,

  input  logic           fill_done_valid,
  input  logic [1:0]     fill_done_index,
  input  logic           fill_done_error,
  input  logic           release_valid,
  input  logic [3:0]     release_entry,
  input  logic           release_complete,
  input  logic           drain_mark,

  output logic           reissue_valid,
  output logic [4:0]     reissue_entry,
  output logic           reissue_mark,
  output logic [6:0]     reissue_slot,
  output logic [51:6]    reissue_address,
  output logic [12:0]    reissue_dpa_high,
  output logic           reissue_in_window,
  output logic           reissue_hint,
  output logic [1:0]     reissue_outcome,
  input  logic           reissue_accept,

  output logic           replay_marked,
  output logic           replay_busy
);

  // ----------------------------------------------------------------------
  // Encodings
  // ----------------------------------------------------------------------

  localparam logic [2:0] ENTRY_FREE      = 3'd0;
  localparam logic [2:0] ENTRY_PIPELINE  = 3'd1;
  localparam logic [2:0] ENTRY_WAIT_FILL = 3'd2;
  localparam logic [2:0] ENTRY_WAIT_FLIP = 3'd3;
  localparam logic [2:0] ENTRY_READY     = 3'd4;

  localparam logic [1:0] PARK_FILL = 2'd0;
  localparam logic [1:0] PARK_FLIP = 2'd1;

  localparam logic [1:0] OUTCOME_LOOKUP = 2'd0;
  localparam logic [1:0] OUTCOME_LOCAL  = 2'd1;
  localparam logic [1:0] OUTCOME_HOST   = 2'd2;
  localparam logic [1:0] OUTCOME_ERROR  = 2'd3;

  // ----------------------------------------------------------------------
  // Entries
  // ----------------------------------------------------------------------

  logic [2:0]   state_q     [REPLAY_DEPTH];
  logic [1:0]   fill_q      [REPLAY_DEPTH];
  logic [3:0]   flip_q      [REPLAY_DEPTH];
  logic [1:0]   outcome_q   [REPLAY_DEPTH];
  logic [6:0]   slot_q      [REPLAY_DEPTH];
  // Line address [51:6], stored zero-based so that the register names of
  // the RTL and the netlist agree bit for bit
  logic [45:0]  address_q   [REPLAY_DEPTH];
  logic [12:0]  dpa_high_q  [REPLAY_DEPTH];
  logic         in_window_q [REPLAY_DEPTH];
  logic         hint_q      [REPLAY_DEPTH];
  logic [REPLAY_DEPTH-1:0] mark_q;

  logic         free_valid_q;
  logic [4:0]   free_entry_q;
  logic         reissue_valid_q;
  logic [4:0]   reissue_entry_q;

  logic         dispatch_leave;
  logic [2:0]   park_state;
  logic [1:0]   park_outcome;

  // Assertions judge nothing before the first reset edge, because a random start leaves the
  // reset synchronizer undefined. Only an assertion's pass action sets the flag, so synthesis
  // builds no logic for it.
  bit           checks_on;

  initial checks_on = 1'b0;

  always @(posedge clk) begin
    if (rst_core) begin
      assert (rst_core) checks_on <= 1'b1;
    end
  end

  assign dispatch_leave = dispatch_local | dispatch_host | dispatch_error;

  // A line that parks in the cycle of its release or fill finish is ready at once
  always_comb begin
    park_state   = ENTRY_READY;
    park_outcome = OUTCOME_LOOKUP;
    if (dispatch_park_reason == PARK_FILL) begin
      if (fill_done_valid && (fill_done_index == dispatch_park_fill)) begin
        park_outcome = fill_done_error ? OUTCOME_ERROR : OUTCOME_LOOKUP;
      end else begin
        park_state = ENTRY_WAIT_FILL;
      end
    end else if (dispatch_park_reason == PARK_FLIP) begin
      if (release_valid && (release_entry == dispatch_park_flip)) begin
        park_outcome = release_complete ? OUTCOME_LOCAL : OUTCOME_HOST;
      end else begin
        park_state = ENTRY_WAIT_FLIP;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < REPLAY_DEPTH; entry++) begin
      if (rst_core) begin
        state_q[entry] <= ENTRY_FREE;
      end else if (replay_reserve && free_valid_q && (free_entry_q == 5'(entry))) begin
        state_q[entry] <= ENTRY_PIPELINE;
      end else if (reissue_accept && reissue_valid_q && (reissue_entry_q == 5'(entry))) begin
        state_q[entry] <= ENTRY_PIPELINE;
      end else if (dispatch_park && (dispatch_entry == 5'(entry))) begin
        assert (!checks_on || (state_q[entry] == ENTRY_PIPELINE))
          else $error("line parked without a reserved entry");
        state_q[entry]   <= park_state;
        outcome_q[entry] <= park_outcome;
      end else if (dispatch_leave && (dispatch_entry == 5'(entry))) begin
        assert (!checks_on || (state_q[entry] == ENTRY_PIPELINE))
          else $error("line left without a reserved entry");
        state_q[entry] <= ENTRY_FREE;
      end else if ((state_q[entry] == ENTRY_WAIT_FILL) && fill_done_valid && (fill_done_index == fill_q[entry])) begin
        state_q[entry]   <= ENTRY_READY;
        outcome_q[entry] <= fill_done_error ? OUTCOME_ERROR : OUTCOME_LOOKUP;
      end else if ((state_q[entry] == ENTRY_WAIT_FLIP) && release_valid && (release_entry == flip_q[entry])) begin
        state_q[entry]   <= ENTRY_READY;
        outcome_q[entry] <= release_complete ? OUTCOME_LOCAL : OUTCOME_HOST;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < REPLAY_DEPTH; entry++) begin
      if (dispatch_park && (dispatch_entry == 5'(entry))) begin
        fill_q[entry]      <= dispatch_park_fill;
        flip_q[entry]      <= dispatch_park_flip;
        slot_q[entry]      <= dispatch_slot;
        address_q[entry]   <= dispatch_address;
        dpa_high_q[entry]  <= dispatch_dpa_high;
        in_window_q[entry] <= dispatch_in_window;
        hint_q[entry]      <= dispatch_hint;
      end
    end
  end

  // Released lines that will read locally are followed until they re-enter the lookup
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < REPLAY_DEPTH; entry++) begin
      if (rst_core || (state_q[entry] != ENTRY_READY)) begin
        mark_q[entry] <= 1'b0;
      end else if (drain_mark && (outcome_q[entry] == OUTCOME_LOCAL)) begin
        mark_q[entry] <= 1'b1;
      end
    end
  end

  assign replay_marked = |mark_q;

  // ----------------------------------------------------------------------
  // Reservation candidate
  // ----------------------------------------------------------------------

  logic [REPLAY_DEPTH-1:0] free_candidates;
  logic                    free_pick_valid;
  logic [4:0]              free_pick_entry;

  always_comb begin
    for (int entry = 0; entry < REPLAY_DEPTH; entry++) begin
      free_candidates[entry] = (state_q[entry] == ENTRY_FREE) & !(free_valid_q & (free_entry_q == 5'(entry)));
    end
    free_pick_valid = 1'b0;
    free_pick_entry = 5'd0;
    for (int entry = REPLAY_DEPTH - 1; entry >= 0; entry--) begin
      if (free_candidates[entry]) begin
        free_pick_valid = 1'b1;
        free_pick_entry = 5'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      free_valid_q <= 1'b0;
      free_entry_q <= 5'd0;
    end else if (!free_valid_q || replay_reserve) begin
      free_valid_q <= free_pick_valid;
      free_entry_q <= free_pick_entry;
    end
  end

  assign replay_free_valid = free_valid_q;
  assign replay_free_entry = free_entry_q;

  // ----------------------------------------------------------------------
  // Reissue candidate
  // ----------------------------------------------------------------------

  logic [REPLAY_DEPTH-1:0] ready_candidates;
  logic                    ready_pick_valid;
  logic [4:0]              ready_pick_entry;
  logic                    reissue_load;

  always_comb begin
    for (int entry = 0; entry < REPLAY_DEPTH; entry++) begin
      ready_candidates[entry] = (state_q[entry] == ENTRY_READY) & !(reissue_valid_q & (reissue_entry_q == 5'(entry)));
    end
    ready_pick_valid = 1'b0;
    ready_pick_entry = 5'd0;
    for (int entry = REPLAY_DEPTH - 1; entry >= 0; entry--) begin
      if (ready_candidates[entry]) begin
        ready_pick_valid = 1'b1;
        ready_pick_entry = 5'(entry);
      end
    end
  end

  assign reissue_load = !reissue_valid_q | reissue_accept;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      reissue_valid_q <= 1'b0;
    end else if (reissue_load) begin
      reissue_valid_q <= ready_pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reissue_load) begin
      reissue_entry_q <= ready_pick_entry;
      for (int entry = 0; entry < REPLAY_DEPTH; entry++) begin
        if (ready_pick_entry == 5'(entry)) begin
          reissue_slot      <= slot_q[entry];
          reissue_address   <= address_q[entry];
          reissue_dpa_high  <= dpa_high_q[entry];
          reissue_in_window <= in_window_q[entry];
          reissue_hint      <= hint_q[entry];
          reissue_outcome   <= outcome_q[entry];
        end
      end
    end
  end

  assign reissue_valid = reissue_valid_q;
  assign reissue_entry = reissue_entry_q;

  always_comb begin
    reissue_mark = 1'b0;
    for (int entry = 0; entry < REPLAY_DEPTH; entry++) begin
      reissue_mark = reissue_mark | (mark_q[entry] & (reissue_entry_q == 5'(entry)));
    end
  end

  // ----------------------------------------------------------------------
  // Status
  // ----------------------------------------------------------------------

  always_comb begin
    replay_busy = 1'b0;
    for (int entry = 0; entry < REPLAY_DEPTH; entry++) begin
      replay_busy = replay_busy | (state_q[entry] != ENTRY_FREE);
    end
  end

endmodule
