// ----------------------------------------------------------------------
// rrq_flip_tracker.sv
// Bias flips, ownership map and snoop compare
// ----------------------------------------------------------------------

module rrq_flip_tracker (
  input  logic           clk,
  input  logic           rst_core,

  input  logic [28:0]    table_base,
  input  logic           own_go_valid,
  input  logic [3:0]     own_go_entry,
  input  logic [5:0]     own_go_line,
  input  logic           own_go_error,
  input  logic           snoop_valid,
  input  logic [51:6]    snoop_addr,
  input  logic [11:0]    snoop_uqid,
  output logic           snoop_rsp_valid,
  output logic [4:0]     snoop_rsp_opcode,
  output logic [11:0]    snoop_rsp_uqid,
  input  logic           wb_ack_valid,
  input  logic [3:0]     wb_ack_entry,
  input  logic           wb_ack_error,
  output logic           ev_flip_done,
  output logic           ev_flip_abort,

  input  logic [28:0]    lookup_page_l2,
  input  logic           lookup_advance_l2,
  input  logic [28:0]    lookup_page_l3,
  output logic           flip_match_valid,
  output logic [3:0]     flip_match_entry,
  output logic [1:0]     flip_match_outcome,
  input  logic           flip_alloc_valid,
  input  logic [28:0]    flip_alloc_page,
  input  logic [51:12]   flip_alloc_host_page,
  input  logic [1:0]     flip_alloc_way,
  output logic           flip_free_valid,
  output logic [3:0]     flip_free_entry,

  output logic           bias_update_valid,
  output logic [7:0]     bias_update_set,
  output logic [1:0]     bias_update_way,
  output logic [5:0]     bias_update_page,
  input  logic           bias_update_grant,
  input  logic           bias_update_done,
  output logic           bias_update_cancel,
  input  logic [63:0]    bias_update_vector,
  input  logic [7:0]     pinned_query_set,
  output logic [3:0]     pinned_ways,

  output logic           release_valid,
  output logic [3:0]     release_entry,
  output logic           release_complete,

  output logic           own_request_valid,
  output logic [3:0]     own_request_entry,
  output logic [5:0]     own_request_line,
  output logic [51:6]    own_request_address,
  input  logic           own_request_ready,

  output logic           writeback_request_valid,
  output logic [3:0]     writeback_request_entry,
  output logic [37:0]    writeback_request_address,
  output logic [63:0]    writeback_request_data,
  input  logic           writeback_request_ready,

  output logic           flip_busy
);

  // ----------------------------------------------------------------------
  // Encodings
  // ----------------------------------------------------------------------

  localparam logic [2:0] STATE_FREE      = 3'd0;
  localparam logic [2:0] STATE_ACTIVE    = 3'd1;
  localparam logic [2:0] STATE_COMMIT    = 3'd2;
  localparam logic [2:0] STATE_UPDATE    = 3'd3;
  localparam logic [2:0] STATE_WRITEBACK = 3'd4;
  localparam logic [2:0] STATE_RETIRE    = 3'd5;
  localparam logic [2:0] STATE_ABORT     = 3'd6;

  localparam logic [1:0] FLIP_WAIT     = 2'd0;
  localparam logic [1:0] FLIP_COMPLETE = 2'd1;
  localparam logic [1:0] FLIP_ABORT    = 2'd2;

  localparam logic [4:0] RSP_IHIT_I  = 5'b00100;
  localparam logic [4:0] RSP_IHIT_SE = 5'b00101;

  // ----------------------------------------------------------------------
  // Entry state
  // ----------------------------------------------------------------------

  logic [2:0]   state_q          [16];
  logic [28:0]  dpa_page_q       [16];
  logic [51:12] host_page_q      [16];
  logic [1:0]   way_q            [16];
  logic [63:0]  owned_q          [16];
  logic [63:0]  rerequest_q      [16];
  logic [6:0]   next_line_q      [16];
  logic [6:0]   outstanding_q    [16];
  logic [15:0]  release_pending_q;

  logic [15:0]  entry_valid;
  logic [15:0]  entry_waiting;
  logic [15:0]  entry_pinned;
  logic [15:0]  entry_owned_full;

  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      entry_valid[entry]      = (state_q[entry] != STATE_FREE);
      entry_waiting[entry]    = (state_q[entry] == STATE_ACTIVE) | (state_q[entry] == STATE_COMMIT) |
                                (state_q[entry] == STATE_UPDATE);
      entry_pinned[entry]     = entry_waiting[entry] | (state_q[entry] == STATE_WRITEBACK);
      entry_owned_full[entry] = &owned_q[entry];
    end
  end

  // ----------------------------------------------------------------------
  // Free entry for the next allocation
  // ----------------------------------------------------------------------

  logic         free_valid_q;
  logic [3:0]   free_entry_q;
  logic [15:0]  free_candidates;
  logic         free_pick_valid;
  logic [3:0]   free_pick_entry;

  // The lowest free entry, picked again every cycle
  always_comb begin
    free_candidates = ~entry_valid;
    if (flip_alloc_valid) begin
      free_candidates[free_entry_q] = 1'b0;
    end
    free_pick_valid = 1'b0;
    free_pick_entry = 4'd0;
    for (int entry = 15; entry >= 0; entry--) begin
      if (free_candidates[entry]) begin
        free_pick_valid = 1'b1;
        free_pick_entry = 4'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      free_valid_q <= 1'b0;
      free_entry_q <= 4'd0;
    end else begin
      free_valid_q <= free_pick_valid;
      free_entry_q <= free_pick_entry;
    end
  end

  assign flip_free_valid = free_valid_q;
  assign flip_free_entry = free_entry_q;

  // ----------------------------------------------------------------------
  // Page compare: L2 part registered, L3 part with the allocation bypass
  // ----------------------------------------------------------------------

  logic [15:0]  l3_match_q;
  logic         l3_alloc_match_q;
  logic [3:0]   l3_alloc_entry_q;
  logic [15:0]  l3_matches;
  logic         l3_same_cycle;

  always_ff @(posedge clk) begin
    if (lookup_advance_l2) begin
      for (int entry = 0; entry < 16; entry++) begin
        l3_match_q[entry] <= entry_valid[entry] & (dpa_page_q[entry] == lookup_page_l2);
      end
      l3_alloc_match_q <= flip_alloc_valid & (flip_alloc_page == lookup_page_l2);
      l3_alloc_entry_q <= free_entry_q;
    end
  end

  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      l3_matches[entry] = (l3_match_q[entry] | (l3_alloc_match_q & (l3_alloc_entry_q == 4'(entry)))) &
                          entry_valid[entry];
    end
  end

  // The flip that L4 allocates in this cycle is compared too
  assign l3_same_cycle = flip_alloc_valid & (flip_alloc_page == lookup_page_l3);

  logic [15:0]  entry_complete;
  logic [15:0]  entry_aborted;

  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      entry_complete[entry] = (state_q[entry] == STATE_WRITEBACK) | (state_q[entry] == STATE_RETIRE);
      entry_aborted[entry]  = (state_q[entry] == STATE_ABORT);
    end
  end

  always_comb begin
    flip_match_valid = l3_same_cycle | (|l3_matches);
    flip_match_entry = free_entry_q;
    if (!l3_same_cycle) begin
      for (int entry = 15; entry >= 0; entry--) begin
        if (l3_matches[entry]) begin
          flip_match_entry = 4'(entry);
        end
      end
    end
    if (l3_same_cycle) begin
      flip_match_outcome = FLIP_WAIT;
    end else if (|(l3_matches & entry_aborted)) begin
      flip_match_outcome = FLIP_ABORT;
    end else if (|(l3_matches & entry_complete)) begin
      flip_match_outcome = FLIP_COMPLETE;
    end else begin
      flip_match_outcome = FLIP_WAIT;
    end
  end

  // ----------------------------------------------------------------------
  // Snoops: S1 compare, S2 response and take-back
  // ----------------------------------------------------------------------

  logic         s2_valid_q;
  logic [15:0]  s2_match_q;
  logic [15:0]  s2_owned_q;
  logic [5:0]   s2_line_q;
  logic [11:0]  s2_uqid_q;
  logic [15:0]  s2_take;
  logic [15:0]  s1_match;
  logic [15:0]  s1_owned;
  logic [5:0]   s1_line;

  assign s1_line = snoop_addr[11:6];
  assign s2_take = s2_valid_q ? (s2_match_q & s2_owned_q) : 16'd0;

  // A GO in the snoop's first cycle counts as earlier, a take in S2 of the same line as done
  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      s1_match[entry] = (entry_valid[entry] & !entry_aborted[entry]) & (host_page_q[entry] == snoop_addr[51:12]);
      s1_owned[entry] = (owned_q[entry][s1_line] |
                         (own_go_valid & !own_go_error & (own_go_entry == 4'(entry)) & (own_go_line == s1_line))) &
                        !(s2_take[entry] & (s2_line_q == s1_line));
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      s2_valid_q <= 1'b0;
    end else begin
      s2_valid_q <= snoop_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_match_q <= s1_match;
    s2_owned_q <= s1_owned;
    s2_line_q  <= s1_line;
    s2_uqid_q  <= snoop_uqid;
  end

  assign snoop_rsp_valid  = s2_valid_q;
  assign snoop_rsp_opcode = (|s2_take) ? RSP_IHIT_SE : RSP_IHIT_I;
  assign snoop_rsp_uqid   = s2_uqid_q;

  // ----------------------------------------------------------------------
  // Ownership request offer
  // ----------------------------------------------------------------------

  logic         offer_valid_q;
  logic [3:0]   offer_entry_q;
  logic [5:0]   offer_line_q;
  logic         offer_rerequest_q;
  logic [51:12] offer_page_q;
  logic         offer_live;
  logic         offer_taken;
  logic         offer_load;

  logic [1:0]   engine_stage_q;
  logic [3:0]   engine_entry_q;
  logic [63:0]  engine_map_q;
  logic [5:0]   engine_line_q;
  logic         engine_ready;

  logic [15:0]  first_pass_candidates;
  logic         first_pass_valid;
  logic [3:0]   first_pass_entry;
  logic         continue_entry;

  localparam logic [1:0] ENGINE_IDLE  = 2'd0;
  localparam logic [1:0] ENGINE_LOAD  = 2'd1;
  localparam logic [1:0] ENGINE_FIND  = 2'd2;
  localparam logic [1:0] ENGINE_READY = 2'd3;

  assign offer_live  = offer_valid_q & (state_q[offer_entry_q] == STATE_ACTIVE);
  assign offer_taken = offer_live & own_request_ready;
  assign offer_load  = !offer_live | own_request_ready;

  assign own_request_valid   = offer_live;
  assign own_request_entry   = offer_entry_q;
  assign own_request_line    = offer_line_q;
  assign own_request_address = {offer_page_q, offer_line_q};

  // Entries take turns for their first requests, starting after the entry just served
  logic [3:0]   turn_start;

  assign continue_entry = offer_taken & !offer_rerequest_q & (offer_line_q != 6'd63);
  assign turn_start     = offer_entry_q + 4'd1;

  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      first_pass_candidates[entry] = (state_q[entry] == STATE_ACTIVE) & (next_line_q[entry] != 7'd64);
    end
    if (offer_valid_q && !offer_rerequest_q) begin
      first_pass_candidates[offer_entry_q] = 1'b0;
    end
    first_pass_valid = 1'b0;
    first_pass_entry = 4'd0;
    for (int step = 15; step >= 0; step--) begin
      if (first_pass_candidates[turn_start + 4'(step)]) begin
        first_pass_valid = 1'b1;
        first_pass_entry = turn_start + 4'(step);
      end
    end
  end

  assign engine_ready = (engine_stage_q == ENGINE_READY) & (state_q[engine_entry_q] == STATE_ACTIVE);

  always_ff @(posedge clk) begin
    if (rst_core) begin
      offer_valid_q <= 1'b0;
      offer_entry_q <= 4'd0;
    end else if (offer_load) begin
      offer_valid_q <= engine_ready | first_pass_valid | continue_entry;
      if (engine_ready || first_pass_valid) begin
        offer_entry_q <= offer_source;
      end
    end
  end

  logic [3:0]   offer_source;

  assign offer_source = engine_ready ? engine_entry_q : first_pass_entry;

  // The entry just served continues only when no other entry waits for a turn
  always_ff @(posedge clk) begin
    if (offer_load) begin
      if (engine_ready) begin
        offer_line_q      <= engine_line_q;
        offer_rerequest_q <= 1'b1;
      end else if (first_pass_valid) begin
        offer_line_q      <= next_line_q[first_pass_entry][5:0];
        offer_rerequest_q <= 1'b0;
      end else begin
        offer_line_q      <= offer_line_q + 6'd1;
        offer_rerequest_q <= 1'b0;
      end
      if (engine_ready || first_pass_valid) begin
        offer_page_q <= host_page_q[offer_source];
      end
    end
  end

  // Re-requests of lines taken back by snoops, one at a time
  logic [15:0]  engine_candidates;
  logic         engine_pick_valid;
  logic [3:0]   engine_pick_entry;
  logic         engine_find_valid;
  logic [5:0]   engine_find_line;

  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      engine_candidates[entry] = (state_q[entry] == STATE_ACTIVE) & (next_line_q[entry] == 7'd64) & (|rerequest_q[entry]);
    end
    engine_pick_valid = 1'b0;
    engine_pick_entry = 4'd0;
    for (int entry = 15; entry >= 0; entry--) begin
      if (engine_candidates[entry]) begin
        engine_pick_valid = 1'b1;
        engine_pick_entry = 4'(entry);
      end
    end
    engine_find_valid = 1'b0;
    engine_find_line  = 6'd0;
    for (int line = 63; line >= 0; line--) begin
      if (engine_map_q[line]) begin
        engine_find_valid = 1'b1;
        engine_find_line  = 6'(line);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      engine_stage_q <= ENGINE_IDLE;
    end else begin
      case (engine_stage_q)
        ENGINE_IDLE: begin
          if (engine_pick_valid && !(offer_valid_q && offer_rerequest_q)) begin
            engine_stage_q <= ENGINE_LOAD;
          end
        end
        ENGINE_LOAD: begin
          engine_stage_q <= ENGINE_FIND;
        end
        ENGINE_FIND: begin
          engine_stage_q <= engine_find_valid ? ENGINE_READY : ENGINE_IDLE;
        end
        default: begin
          if (offer_load || (state_q[engine_entry_q] != STATE_ACTIVE)) begin
            engine_stage_q <= ENGINE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (engine_stage_q == ENGINE_IDLE) begin
      engine_entry_q <= engine_pick_entry;
    end
    if (engine_stage_q == ENGINE_LOAD) begin
      engine_map_q <= rerequest_q[engine_entry_q];
    end
    if (engine_stage_q == ENGINE_FIND) begin
      engine_line_q <= engine_find_line;
    end
  end

  // ----------------------------------------------------------------------
  // Bias update request
  // ----------------------------------------------------------------------

  logic [3:0]   ready_queue_q [16];
  logic [4:0]   ready_count_q;
  logic [15:0]  ready_queued_q;
  logic [15:0]  ready_waiting;
  logic         ready_push;
  logic [3:0]   ready_push_entry;
  logic         ready_pop;
  logic [3:0]   update_candidate;
  logic         update_candidate_valid;
  logic         update_candidate_commit;
  logic [3:0]   update_entry_q;
  logic [37:0]  update_address_q;

  logic         writeback_busy_q;
  logic         writeback_offer_q;
  logic [3:0]   writeback_entry_q;
  logic [37:0]  writeback_address_q;
  logic [63:0]  writeback_data_q;
  logic         writeback_acked;

  // Completed entries queue for the update port in the order they became ready. An entry
  // that a snoop sends back to ACTIVE leaves the queue when it reaches the head.
  always_comb begin
    ready_push       = 1'b0;
    ready_push_entry = 4'd0;
    for (int entry = 15; entry >= 0; entry--) begin
      ready_waiting[entry] = (state_q[entry] == STATE_COMMIT) & !ready_queued_q[entry];
      if (ready_waiting[entry]) begin
        ready_push       = 1'b1;
        ready_push_entry = 4'(entry);
      end
    end
  end

  assign update_candidate        = ready_queue_q[0];
  assign update_candidate_valid  = (ready_count_q != 5'd0);
  assign update_candidate_commit = (state_q[update_candidate] == STATE_COMMIT);
  assign ready_pop               = update_candidate_valid & (bias_update_grant | !update_candidate_commit);

  always_ff @(posedge clk) begin
    if (rst_core) begin
      ready_count_q  <= 5'd0;
      ready_queued_q <= 16'd0;
    end else begin
      ready_count_q <= ready_count_q + {4'd0, ready_push} - {4'd0, ready_pop};
      for (int entry = 0; entry < 16; entry++) begin
        if (ready_push && (ready_push_entry == 4'(entry))) begin
          ready_queued_q[entry] <= 1'b1;
        end else if (ready_pop && (update_candidate == 4'(entry))) begin
          ready_queued_q[entry] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < 16; position++) begin
      if (ready_push && (5'(position) == ready_count_q - {4'd0, ready_pop})) begin
        ready_queue_q[position] <= ready_push_entry;
      end else if (ready_pop && (position < 15)) begin
        ready_queue_q[position] <= ready_queue_q[position + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bias_update_grant) begin
      update_entry_q   <= update_candidate;
      update_address_q <= {table_base + {15'd0, dpa_page_q[update_candidate][28:15]}, dpa_page_q[update_candidate][14:6]};
    end
  end

  // Only one write-back is in flight, which keeps one per vector. A snoop in S2 holds off the grant.
  assign bias_update_valid = update_candidate_valid & update_candidate_commit & !writeback_busy_q &
                             !(s2_valid_q & s2_match_q[update_candidate]);
  assign bias_update_set   = dpa_page_q[update_candidate][13:6];
  assign bias_update_way   = way_q[update_candidate];
  assign bias_update_page  = dpa_page_q[update_candidate][5:0];

  // The row write at U2 is the completion point. A snoop that takes a line of the entry in S2
  // between the grant and that write cancels it, and the entry goes back to ACTIVE.
  logic update_cancel_q;
  logic update_committed;

  assign bias_update_cancel = (state_q[update_entry_q] == STATE_UPDATE) &
                              (update_cancel_q | s2_take[update_entry_q]);
  assign update_committed   = bias_update_done & !bias_update_cancel;

  always_ff @(posedge clk) begin
    if (!rst_core && update_committed) begin
      assert (&owned_q[update_entry_q]) else $error("flip completed without every line owned");
    end
    if (rst_core || bias_update_grant) begin
      update_cancel_q <= 1'b0;
    end else if ((state_q[update_entry_q] == STATE_UPDATE) && s2_take[update_entry_q]) begin
      update_cancel_q <= 1'b1;
    end
  end

  // ----------------------------------------------------------------------
  // Write-back
  // ----------------------------------------------------------------------

  assign writeback_acked = wb_ack_valid & writeback_busy_q & (wb_ack_entry == writeback_entry_q) & !wb_ack_error;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      writeback_busy_q  <= 1'b0;
      writeback_offer_q <= 1'b0;
    end else begin
      if (update_committed) begin
        writeback_busy_q  <= 1'b1;
        writeback_offer_q <= 1'b1;
      end else if (writeback_offer_q && writeback_request_ready) begin
        writeback_offer_q <= 1'b0;
      end else if (wb_ack_valid && writeback_busy_q && (wb_ack_entry == writeback_entry_q)) begin
        // A failed write is sent again with the same vector
        writeback_busy_q  <= wb_ack_error;
        writeback_offer_q <= wb_ack_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (update_committed) begin
      writeback_entry_q   <= update_entry_q;
      writeback_address_q <= update_address_q;
      writeback_data_q    <= bias_update_vector;
    end
  end

  assign writeback_request_valid   = writeback_offer_q;
  assign writeback_request_entry   = writeback_entry_q;
  assign writeback_request_address = writeback_address_q;
  assign writeback_request_data    = writeback_data_q;

  // ----------------------------------------------------------------------
  // Release pulses
  // ----------------------------------------------------------------------

  logic         release_valid_q;
  logic [3:0]   release_entry_q;
  logic         release_complete_q;
  logic         release_pick_valid;
  logic [3:0]   release_pick_entry;

  always_comb begin
    release_pick_valid = 1'b0;
    release_pick_entry = 4'd0;
    for (int entry = 15; entry >= 0; entry--) begin
      if (release_pending_q[entry]) begin
        release_pick_valid = 1'b1;
        release_pick_entry = 4'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      release_valid_q <= 1'b0;
    end else begin
      release_valid_q <= release_pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    release_entry_q    <= release_pick_entry;
    release_complete_q <= (state_q[release_pick_entry] != STATE_ABORT);
  end

  assign release_valid    = release_valid_q;
  assign release_entry    = release_entry_q;
  assign release_complete = release_complete_q;

  // ----------------------------------------------------------------------
  // Entry updates
  // ----------------------------------------------------------------------

  logic [15:0]  go_hit;
  logic [15:0]  request_hit;
  logic [15:0]  first_pass_hit;
  logic [15:0]  rerequest_hit;
  logic         abort_event;
  logic         done_event;

  always_comb begin
    abort_event = 1'b0;
    for (int entry = 0; entry < 16; entry++) begin
      go_hit[entry]         = own_go_valid & (own_go_entry == 4'(entry));
      request_hit[entry]    = offer_taken & (offer_entry_q == 4'(entry));
      first_pass_hit[entry] = request_hit[entry] & !offer_rerequest_q;
      rerequest_hit[entry]  = request_hit[entry] & offer_rerequest_q;
      abort_event           = abort_event | (go_hit[entry] & own_go_error & (state_q[entry] == STATE_ACTIVE));
    end
  end

  assign done_event = update_committed;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      ev_flip_done  <= 1'b0;
      ev_flip_abort <= 1'b0;
    end else begin
      ev_flip_done  <= done_event;
      ev_flip_abort <= abort_event;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 16; entry++) begin
      if (rst_core) begin
        state_q[entry]           <= STATE_FREE;
        release_pending_q[entry] <= 1'b0;
      end else begin
        if (release_pick_valid && (release_pick_entry == 4'(entry))) begin
          release_pending_q[entry] <= 1'b0;
        end

        case (state_q[entry])
          STATE_FREE: begin
            if (flip_alloc_valid && (free_entry_q == 4'(entry))) begin
              state_q[entry] <= STATE_ACTIVE;
            end
          end
          STATE_ACTIVE: begin
            if (go_hit[entry] && own_go_error) begin
              state_q[entry]           <= STATE_ABORT;
              release_pending_q[entry] <= 1'b1;
            end else if (entry_owned_full[entry] && !s2_take[entry]) begin
              // Every line owned at this edge
              state_q[entry] <= STATE_COMMIT;
            end
          end
          STATE_COMMIT: begin
            if (s2_take[entry]) begin
              state_q[entry] <= STATE_ACTIVE;
            end else if (bias_update_grant && (update_candidate == 4'(entry))) begin
              state_q[entry] <= STATE_UPDATE;
            end
          end
          STATE_UPDATE: begin
            if (update_committed) begin
              state_q[entry]           <= STATE_WRITEBACK;
              release_pending_q[entry] <= 1'b1;
            end else if (bias_update_done) begin
              state_q[entry] <= STATE_ACTIVE;
            end
          end
          STATE_WRITEBACK: begin
            if (writeback_acked && (writeback_entry_q == 4'(entry))) begin
              state_q[entry] <= STATE_RETIRE;
            end
          end
          STATE_RETIRE: begin
            if (!release_pending_q[entry] && (outstanding_q[entry] == 7'd0)) begin
              state_q[entry] <= STATE_FREE;
            end
          end
          default: begin
            // Free only when every request is answered, so a late GO never reaches a new page
            if (!release_pending_q[entry] && (outstanding_q[entry] == 7'd0)) begin
              state_q[entry] <= STATE_FREE;
            end
          end
        endcase
      end
    end
  end

  // Line decoders shared by the 16 maps
  logic [63:0]  go_line_select;
  logic [63:0]  take_line_select;
  logic [63:0]  offer_line_select;
  logic [63:0]  owned_set       [16];
  logic [63:0]  take_clear      [16];
  logic [63:0]  rerequest_set   [16];
  logic [63:0]  rerequest_clear [16];

  always_comb begin
    go_line_select    = 64'd0;
    take_line_select  = 64'd0;
    offer_line_select = 64'd0;
    go_line_select[own_go_line]  = 1'b1;
    take_line_select[s2_line_q]  = 1'b1;
    offer_line_select[offer_line_q] = 1'b1;
    for (int entry = 0; entry < 16; entry++) begin
      owned_set[entry]       = (go_hit[entry] & !own_go_error) ? go_line_select : 64'd0;
      take_clear[entry]      = s2_take[entry] ? take_line_select : 64'd0;
      rerequest_set[entry]   = (s2_take[entry] & entry_waiting[entry]) ? take_line_select : 64'd0;
      rerequest_clear[entry] = rerequest_hit[entry] ? offer_line_select : 64'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 16; entry++) begin
      if (!rst_core && flip_alloc_valid && entry_valid[entry]) begin
        assert (dpa_page_q[entry] != flip_alloc_page) else $error("second entry for one page");
      end
      if (flip_alloc_valid && (free_entry_q == 4'(entry)) && !entry_valid[entry]) begin
        dpa_page_q[entry]    <= flip_alloc_page;
        host_page_q[entry]   <= flip_alloc_host_page;
        way_q[entry]         <= flip_alloc_way;
        owned_q[entry]       <= 64'd0;
        rerequest_q[entry]   <= 64'd0;
        next_line_q[entry]   <= 7'd0;
        outstanding_q[entry] <= 7'd0;
      end else begin
        if (first_pass_hit[entry]) begin
          next_line_q[entry] <= next_line_q[entry] + 7'd1;
        end
        if (request_hit[entry] && !go_hit[entry]) begin
          outstanding_q[entry] <= outstanding_q[entry] + 7'd1;
        end else if (go_hit[entry] && !request_hit[entry]) begin
          outstanding_q[entry] <= outstanding_q[entry] - 7'd1;
        end
        owned_q[entry]     <= (owned_q[entry] | owned_set[entry]) & ~take_clear[entry];
        rerequest_q[entry] <= (rerequest_q[entry] | rerequest_set[entry]) & ~rerequest_clear[entry];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Pinned ways and status
  // ----------------------------------------------------------------------

  always_comb begin
    pinned_ways = 4'd0;
    for (int entry = 0; entry < 16; entry++) begin
      if (entry_pinned[entry] && (dpa_page_q[entry][13:6] == pinned_query_set)) begin
        pinned_ways[way_q[entry]] = 1'b1;
      end
    end
  end

  assign flip_busy = (|entry_valid) | writeback_busy_q | s2_valid_q | release_valid_q;

endmodule
