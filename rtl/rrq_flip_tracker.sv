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
  input  logic           cfg_load,
  input  logic           snoop_valid,
  input  logic [51:6]    snoop_addr,
  input  logic [11:0]    snoop_uqid,
  input  logic           snoop_in_window,
  input  logic [12:0]    snoop_dpa_high,
  output logic           snoop_rsp_valid,
  output logic [4:0]     snoop_rsp_opcode,
  output logic [11:0]    snoop_rsp_uqid,
  input  logic           wb_ack_valid,
  input  logic [3:0]     wb_ack_entry,
  input  logic           wb_ack_host,
  input  logic           wb_ack_error,
  output logic           ev_flip_done,
  output logic           ev_flip_abort,
  output logic           ev_wb_error,
  output logic           ev_return_fill_fail,
  output logic           ev_return_wb_drop,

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
  output logic [3:0]     lookup_active_ways,

  output logic           bias_update_valid,
  output logic [7:0]     bias_update_set,
  output logic [1:0]     bias_update_way,
  output logic [5:0]     bias_update_page,
  output logic [14:0]    bias_update_tag,
  output logic           bias_update_clear,
  input  logic           bias_update_grant,
  input  logic           bias_update_done,
  input  logic [63:0]    bias_update_vector,
  input  logic           bias_update_hit,
  input  logic [1:0]     bias_update_hit_way,
  input  logic           bias_update_device,
  input  logic           bias_update_fill_done,
  input  logic           bias_update_fill_error,
  output logic           return_fill_last,
  output logic           failed_vector_valid,
  output logic [22:0]    failed_vector,
  input  logic           lookup_marked,
  input  logic           replay_marked,
  input  logic [3:0]     local_waiting,
  input  logic           local_issued,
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
  output logic [7:0]     writeback_request_tag,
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

  localparam logic [1:0] LAST_TRY    = 2'd3;

  localparam logic [2:0] RETURN_FILL_TRIES = 3'd4;

  // ----------------------------------------------------------------------
  // Entry state
  // ----------------------------------------------------------------------

  logic [2:0]   state_q          [16];
  logic [28:0]  dpa_page_q       [16];
  // Host page [51:12] per entry, stored zero-based so that the register
  // names of the RTL and the netlist agree bit for bit
  logic [39:0]  host_page_q      [16];
  logic [1:0]   way_q            [16];
  logic [63:0]  owned_q          [16];
  logic [63:0]  rerequest_q      [16];
  logic [6:0]   next_line_q      [16];
  logic [6:0]   outstanding_q    [16];
  logic [15:0]  release_pending_q;
  logic [15:0]  returned_q;
  logic [15:0]  snoop_hold_q;
  logic [15:0]  writeback_sent_q;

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

  logic [15:0]  entry_valid;
  logic [15:0]  entry_active;
  logic [15:0]  entry_waiting;
  logic [15:0]  entry_pinned;
  logic [15:0]  entry_claim;
  logic [15:0]  entry_failed;
  logic [15:0]  entry_done;
  logic [15:0]  entry_owned_full;

  // Claim: the entry's write-back of its vector is granted, pending or outstanding
  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      entry_valid[entry]      = (state_q[entry] != STATE_FREE);
      entry_active[entry]     = (state_q[entry] == STATE_ACTIVE);
      entry_failed[entry]     = (state_q[entry] == STATE_ABORT);
      entry_waiting[entry]    = (state_q[entry] == STATE_ACTIVE) | (state_q[entry] == STATE_COMMIT) |
                                (state_q[entry] == STATE_UPDATE);
      entry_claim[entry]      = (state_q[entry] == STATE_UPDATE) | (state_q[entry] == STATE_WRITEBACK);
      entry_pinned[entry]     = entry_waiting[entry] | (state_q[entry] == STATE_WRITEBACK);
      entry_done[entry]       = (state_q[entry] == STATE_COMMIT) | (state_q[entry] == STATE_UPDATE) |
                                (state_q[entry] == STATE_WRITEBACK) | (state_q[entry] == STATE_RETIRE);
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
  logic [15:0]  l3_set_match_q;
  logic         l3_alloc_match_q;
  logic         l3_alloc_set_match_q;
  logic [3:0]   l3_alloc_entry_q;
  logic [1:0]   l3_alloc_way_q;
  logic [15:0]  l3_matches;
  logic         l3_same_cycle;
  logic [15:0]  l2_set_matches;

  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      l2_set_matches[entry] = (dpa_page_q[entry][13:6] == lookup_page_l2[13:6]);
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_advance_l2) begin
      for (int entry = 0; entry < 16; entry++) begin
        l3_match_q[entry]     <= entry_valid[entry] & l2_set_matches[entry] &
                                 (dpa_page_q[entry][28:14] == lookup_page_l2[28:14]) &
                                 (dpa_page_q[entry][5:0] == lookup_page_l2[5:0]);
        l3_set_match_q[entry] <= entry_valid[entry] & l2_set_matches[entry];
      end
      l3_alloc_match_q     <= flip_alloc_valid & (flip_alloc_page == lookup_page_l2);
      l3_alloc_set_match_q <= flip_alloc_valid & (flip_alloc_page[13:6] == lookup_page_l2[13:6]);
      l3_alloc_entry_q     <= free_entry_q;
      l3_alloc_way_q       <= flip_alloc_way;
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
      entry_aborted[entry]  = (state_q[entry] == STATE_ABORT) | returned_q[entry];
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

  // Ways of the line's set held by flips that wait on GOs, with the allocations made while the
  // line was in L2 and in this cycle
  always_comb begin
    lookup_active_ways = 4'd0;
    for (int entry = 0; entry < 16; entry++) begin
      if (l3_set_match_q[entry] && entry_active[entry]) begin
        lookup_active_ways[way_q[entry]] = 1'b1;
      end
    end
    if (l3_alloc_set_match_q && entry_active[l3_alloc_entry_q]) begin
      lookup_active_ways[l3_alloc_way_q] = 1'b1;
    end
    if (flip_alloc_valid && (flip_alloc_page[13:6] == lookup_page_l3[13:6])) begin
      lookup_active_ways[flip_alloc_way] = 1'b1;
    end
  end

  // ----------------------------------------------------------------------
  // Snoops: S1 compare, S2 take-back and class
  // ----------------------------------------------------------------------

  localparam int         SNOOP_DEPTH = 8;

  localparam logic [1:0] CLASS_DIRECT    = 2'd0;
  localparam logic [1:0] CLASS_REFERENCE = 2'd1;
  localparam logic [1:0] CLASS_LOOKUP    = 2'd2;

  logic         s2_valid_q;
  logic [15:0]  s2_match_q;
  logic [15:0]  s2_owned_q;
  logic [5:0]   s2_line_q;
  logic [11:0]  s2_uqid_q;
  logic         s2_in_window_q;
  logic [28:0]  s2_page_q;
  logic [15:0]  s2_take;
  logic [15:0]  s2_done_match;
  logic [15:0]  s2_reference;
  logic         s2_settled;
  logic [1:0]   s2_class;
  logic [3:0]   s2_entry;
  logic         s2_host;
  logic [15:0]  s1_match;
  logic [15:0]  s1_owned;
  logic [5:0]   s1_line;

  logic         alloc_valid_q;
  logic [28:0]  alloc_page_q;

  assign s1_line = snoop_addr[11:6];
  assign s2_take = s2_valid_q ? (s2_match_q & entry_active & s2_owned_q) : 16'd0;

  // A GO in the snoop's first cycle counts as earlier, a take in S2 of the same line as done
  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      s1_match[entry] = entry_valid[entry] & (host_page_q[entry] == snoop_addr[51:12]);
      s1_owned[entry] = (owned_q[entry][s1_line] |
                         (own_go_valid & !own_go_error & (own_go_entry == 4'(entry)) & (own_go_line == s1_line))) &
                        !(s2_take[entry] & (s2_line_q == s1_line));
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      s2_valid_q    <= 1'b0;
      alloc_valid_q <= 1'b0;
    end else begin
      s2_valid_q    <= snoop_valid;
      alloc_valid_q <= flip_alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_match_q     <= s1_match;
    s2_owned_q     <= s1_owned;
    s2_line_q      <= s1_line;
    s2_uqid_q      <= snoop_uqid;
    s2_in_window_q <= snoop_in_window;
    s2_page_q      <= {snoop_dpa_high, snoop_addr[27:12]};
    alloc_page_q   <= flip_alloc_page;
  end

  // The state at S2 decides. A flip with all its lines owned is complete, so a later snoop
  // returns its page to host bias. A page that an earlier snoop returns or has returned
  // answers RspIHitI, and so does a page whose flip starts after the snoop.
  always_comb begin
    s2_done_match = s2_match_q & entry_done;
    s2_reference  = s2_done_match & ~returned_q & ~snoop_hold_q;
    s2_settled    = !s2_in_window_q | (|(s2_match_q & (entry_active | entry_failed))) |
                    (|(s2_done_match & ~s2_reference));
    s2_entry = 4'd0;
    for (int entry = 15; entry >= 0; entry--) begin
      if (s2_reference[entry]) begin
        s2_entry = 4'(entry);
      end
    end
    if (s2_settled) begin
      s2_class = CLASS_DIRECT;
    end else if (|s2_reference) begin
      s2_class = CLASS_REFERENCE;
    end else begin
      s2_class = CLASS_LOOKUP;
    end
  end

  assign s2_host = (alloc_valid_q & (alloc_page_q == s2_page_q)) | (flip_alloc_valid & (flip_alloc_page == s2_page_q));

  // ----------------------------------------------------------------------
  // Snoop response queue
  // ----------------------------------------------------------------------

  logic [1:0]   queue_class_q  [SNOOP_DEPTH];
  logic         queue_taken_q  [SNOOP_DEPTH];
  logic [11:0]  queue_uqid_q   [SNOOP_DEPTH];
  logic [3:0]   queue_entry_q  [SNOOP_DEPTH];
  logic [28:0]  queue_page_q   [SNOOP_DEPTH];
  logic [SNOOP_DEPTH-1:0] queue_host_q;
  logic [2:0]   queue_read_q;
  logic [2:0]   queue_write_q;
  logic [3:0]   queue_count_q;
  logic         queue_empty;
  logic         queue_push;
  logic         queue_pop;
  logic         bypass;

  logic [1:0]   head_class;
  logic         head_taken;
  logic [11:0]  head_uqid;
  logic [3:0]   head_entry;
  logic [28:0]  head_page;
  logic         head_host;

  assign queue_empty = (queue_count_q == 4'd0);
  assign bypass      = s2_valid_q & (s2_class == CLASS_DIRECT) & queue_empty;
  assign queue_push  = s2_valid_q & !bypass;

  assign head_class = queue_class_q[queue_read_q];
  assign head_taken = queue_taken_q[queue_read_q];
  assign head_uqid  = queue_uqid_q[queue_read_q];
  assign head_entry = queue_entry_q[queue_read_q];
  assign head_page  = queue_page_q[queue_read_q];
  assign head_host  = queue_host_q[queue_read_q];

  always_ff @(posedge clk) begin
    if (rst_core) begin
      queue_read_q  <= 3'd0;
      queue_write_q <= 3'd0;
      queue_count_q <= 4'd0;
    end else begin
      if (queue_push) begin
        queue_write_q <= queue_write_q + 3'd1;
      end
      if (queue_pop) begin
        queue_read_q <= queue_read_q + 3'd1;
      end
      queue_count_q <= queue_count_q + {3'd0, queue_push} - {3'd0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on && !rst_core && queue_push && !queue_pop) begin
      assert (queue_count_q != 4'(SNOOP_DEPTH)) else $error("snoop response queue overflow");
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_class_q[queue_write_q] <= s2_class;
      queue_taken_q[queue_write_q] <= |s2_take;
      queue_uqid_q[queue_write_q]  <= s2_uqid_q;
      queue_entry_q[queue_write_q] <= s2_entry;
      queue_page_q[queue_write_q]  <= s2_page_q;
    end
  end

  // A flip that starts on a queued snoop's page started after the snoop
  always_ff @(posedge clk) begin
    for (int position = 0; position < SNOOP_DEPTH; position++) begin
      if (queue_push && (queue_write_q == 3'(position))) begin
        queue_host_q[position] <= s2_host;
      end else if (flip_alloc_valid && (flip_alloc_page == queue_page_q[position])) begin
        queue_host_q[position] <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Return to host bias, one at a time
  // ----------------------------------------------------------------------

  localparam logic [2:0] RETURN_IDLE    = 3'd0;
  localparam logic [2:0] RETURN_WAIT    = 3'd1;
  localparam logic [2:0] RETURN_REQUEST = 3'd2;
  localparam logic [2:0] RETURN_UPDATE  = 3'd3;
  localparam logic [2:0] RETURN_FILL    = 3'd4;
  localparam logic [2:0] RETURN_DRAIN   = 3'd5;
  localparam logic [2:0] RETURN_FENCE   = 3'd6;

  logic [2:0]   return_state_q;
  logic [28:0]  return_page_q;
  logic         return_reference_q;
  logic [3:0]   return_entry_q;
  logic [3:0]   fence_count_q;
  logic         return_cleared;
  logic         head_direct;
  logic         head_found_host;
  logic         head_returned;
  logic         return_ready;
  logic [2:0]   return_fill_failures_q;
  logic         return_failed;

  logic         return_wb_pending_q;
  logic         return_wb_sent_q;
  logic         return_wb_checked_q;
  logic [15:0]  return_wb_wait_q;
  logic [63:0]  return_wb_data_q;
  logic [22:0]  return_wb_vector_q;
  logic [1:0]   return_wb_way_q;
  logic [1:0]   return_wb_tries_q;
  logic         return_wb_acked;
  logic         return_wb_dropped;

  assign head_direct = !queue_empty & (return_state_q == RETURN_IDLE) &
                       ((head_class == CLASS_DIRECT) | ((head_class == CLASS_LOOKUP) & head_host));
  assign return_cleared  = (return_state_q == RETURN_UPDATE) & bias_update_done & bias_update_hit & bias_update_device;
  assign head_found_host = (return_state_q == RETURN_UPDATE) & bias_update_done & bias_update_hit & !bias_update_device;
  assign head_returned   = (return_state_q == RETURN_FENCE) & (fence_count_q == 4'd0);
  assign return_failed   = (return_state_q == RETURN_UPDATE) & bias_update_done & !bias_update_hit & return_fill_last;
  assign queue_pop       = head_direct | head_found_host | head_returned;

  // The previous return's write-back, and for a completed flip its row write and release, come first
  assign return_ready = !return_wb_pending_q &
                        (!return_reference_q ||
                         (((state_q[return_entry_q] == STATE_WRITEBACK) || (state_q[return_entry_q] == STATE_RETIRE)) &&
                          !release_pending_q[return_entry_q]));

  always_ff @(posedge clk) begin
    if (rst_core) begin
      return_state_q <= RETURN_IDLE;
    end else begin
      case (return_state_q)
        RETURN_IDLE: begin
          if (!queue_empty && !head_direct) begin
            return_state_q <= RETURN_WAIT;
          end
        end
        RETURN_WAIT: begin
          if (return_ready) begin
            return_state_q <= RETURN_REQUEST;
          end
        end
        RETURN_REQUEST: begin
          if (bias_update_grant && !cfg_load) begin
            return_state_q <= RETURN_UPDATE;
          end
        end
        RETURN_UPDATE: begin
          if (bias_update_done) begin
            if (!bias_update_hit) begin
              return_state_q <= return_fill_last ? RETURN_DRAIN : RETURN_FILL;
            end else if (bias_update_device) begin
              return_state_q <= RETURN_DRAIN;
            end else begin
              return_state_q <= RETURN_IDLE;
            end
          end else if (cfg_load) begin
            // The tag clear drops the operation, so it is asked for again
            return_state_q <= RETURN_REQUEST;
          end
        end
        RETURN_FILL: begin
          if (bias_update_fill_done || cfg_load) begin
            return_state_q <= RETURN_REQUEST;
          end
        end
        RETURN_DRAIN: begin
          if (!lookup_marked && !replay_marked) begin
            return_state_q <= RETURN_FENCE;
          end
        end
        default: begin
          if (fence_count_q == 4'd0) begin
            return_state_q <= RETURN_IDLE;
          end
        end
      endcase
    end
  end

  // Lines that may still read the page locally drain before the response. The marked lines
  // leave the lookup and the replay queue, then the local reads queued by then are taken.
  always_ff @(posedge clk) begin
    if ((return_state_q == RETURN_IDLE) && !queue_empty) begin
      return_page_q      <= head_page;
      return_reference_q <= (head_class == CLASS_REFERENCE);
      return_entry_q     <= head_entry;
    end
    if (rst_core) begin
      fence_count_q <= 4'd0;
    end else if (return_state_q == RETURN_DRAIN) begin
      fence_count_q <= local_waiting;
    end else if ((fence_count_q != 4'd0) && local_issued) begin
      fence_count_q <= fence_count_q - 4'd1;
    end
  end

  // Failed fills of the return's vector. After the last one the row is read once more, and a
  // miss there ends the return as failed. It drains and fences as a clearing return does, so
  // the marks of that row write apply, and it writes nothing back.
  always_ff @(posedge clk) begin
    if (rst_core || (return_state_q == RETURN_IDLE)) begin
      return_fill_failures_q <= 3'd0;
    end else if ((return_state_q == RETURN_FILL) && bias_update_fill_done && bias_update_fill_error) begin
      return_fill_failures_q <= return_fill_failures_q + 3'd1;
    end
  end

  assign return_fill_last = (return_fill_failures_q == RETURN_FILL_TRIES);

  assign snoop_rsp_valid  = bypass | queue_pop;
  assign snoop_rsp_opcode = bypass ? ((|s2_take) ? RSP_IHIT_SE : RSP_IHIT_I) :
                            ((head_returned | (head_direct & (head_class == CLASS_DIRECT) & head_taken)) ?
                             RSP_IHIT_SE : RSP_IHIT_I);
  assign snoop_rsp_uqid   = bypass ? s2_uqid_q : head_uqid;

  // Write-back of the returned vector, after any write-back of the same vector. A failed
  // write is sent again with the same vector, and the fourth failure ends it as dropped, so
  // that the way is unpinned and the next return can start.
  assign return_wb_acked   = wb_ack_valid & wb_ack_host & !wb_ack_error;
  assign return_wb_dropped = wb_ack_valid & wb_ack_host & wb_ack_error & (return_wb_tries_q == LAST_TRY);

  always_ff @(posedge clk) begin
    if (rst_core) begin
      return_wb_pending_q <= 1'b0;
      return_wb_sent_q    <= 1'b0;
      return_wb_checked_q <= 1'b0;
      return_wb_tries_q   <= 2'd0;
    end else begin
      if (return_cleared) begin
        return_wb_pending_q <= 1'b1;
        return_wb_sent_q    <= 1'b0;
        return_wb_checked_q <= 1'b0;
        return_wb_tries_q   <= 2'd0;
      end else begin
        return_wb_checked_q <= return_wb_pending_q;
        if (return_wb_acked || return_wb_dropped) begin
          return_wb_pending_q <= 1'b0;
        end else if (wb_ack_valid && wb_ack_host) begin
          return_wb_sent_q  <= 1'b0;
          return_wb_tries_q <= return_wb_tries_q + 2'd1;
        end else if (writeback_load && writeback_select_return_q) begin
          return_wb_sent_q <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (return_cleared) begin
      return_wb_data_q <= bias_update_vector;
      return_wb_vector_q <= return_page_q[28:6];
      return_wb_way_q  <= bias_update_hit_way;
    end
    for (int entry = 0; entry < 16; entry++) begin
      if (return_wb_pending_q && !return_wb_checked_q) begin
        return_wb_wait_q[entry] <= entry_claim[entry] & (dpa_page_q[entry][13:6] == return_wb_vector_q[7:0]) &
                                   (way_q[entry] == return_wb_way_q);
      end else if (!entry_claim[entry]) begin
        return_wb_wait_q[entry] <= 1'b0;
      end
    end
  end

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
  logic [3:0]   update_entry_q;
  logic         update_return_q;
  logic         update_committed;
  logic         return_request;
  logic         flip_request;
  logic         flip_grant;

  // Completed entries queue for the update port in the order they became ready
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

  assign update_candidate       = ready_queue_q[0];
  assign update_candidate_valid = (ready_count_q != 5'd0);
  assign ready_pop              = flip_grant;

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

  // One write-back per vector: a completion waits only while another write-back of its own
  // vector is granted, pending or outstanding. The compare is registered and a candidate
  // waits two cycles at the head, which the five-cycle spacing of update-port writes covers.
  logic [1:0]   candidate_age_q;
  logic [9:0]   candidate_vector_q;
  logic         candidate_conflict_q;
  logic         candidate_checked;

  always_ff @(posedge clk) begin
    if (rst_core || !update_candidate_valid || ready_pop) begin
      candidate_age_q <= 2'd0;
    end else if (candidate_age_q != 2'd2) begin
      candidate_age_q <= candidate_age_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    candidate_vector_q <= {dpa_page_q[update_candidate][13:6], way_q[update_candidate]};
    candidate_conflict_q <= return_wb_pending_q &
                            ({return_wb_vector_q[7:0], return_wb_way_q} == candidate_vector_q);
    for (int entry = 0; entry < 16; entry++) begin
      if (entry_claim[entry] && ({dpa_page_q[entry][13:6], way_q[entry]} == candidate_vector_q)) begin
        candidate_conflict_q <= 1'b1;
      end
    end
  end

  assign candidate_checked = (candidate_age_q == 2'd2) & !candidate_conflict_q;

  // A return to host bias goes ahead of flip completions
  assign return_request = (return_state_q == RETURN_REQUEST);
  assign flip_request   = update_candidate_valid & candidate_checked;
  assign flip_grant     = bias_update_grant & !return_request;

  assign bias_update_valid = return_request | flip_request;
  assign bias_update_clear = return_request;
  assign bias_update_set   = return_request ? return_page_q[13:6]  : dpa_page_q[update_candidate][13:6];
  assign bias_update_page  = return_request ? return_page_q[5:0]   : dpa_page_q[update_candidate][5:0];
  assign bias_update_tag   = return_page_q[28:14];
  assign bias_update_way   = way_q[update_candidate];

  always_ff @(posedge clk) begin
    if (bias_update_grant) begin
      update_entry_q  <= update_candidate;
      update_return_q <= return_request;
    end
  end

  // Flip row write at U2. The entry completed when all its lines were owned.
  assign update_committed = bias_update_done & !update_return_q;

  always_ff @(posedge clk) begin
    if (checks_on && !rst_core && update_committed) begin
      assert (&owned_q[update_entry_q]) else $error("flip completed without every line owned");
    end
  end

  // ----------------------------------------------------------------------
  // Write-back
  // ----------------------------------------------------------------------

  // A completed entry keeps its vector in its owned map, which it no longer needs
  localparam logic [1:0] WRITEBACK_IDLE    = 2'd0;
  localparam logic [1:0] WRITEBACK_LOAD    = 2'd1;
  localparam logic [1:0] WRITEBACK_ADDRESS = 2'd2;
  localparam logic [1:0] WRITEBACK_OFFER   = 2'd3;

  logic [1:0]   writeback_stage_q;
  logic         writeback_select_return_q;
  logic [3:0]   writeback_select_entry_q;
  logic [22:0]  writeback_vector_q;
  logic [63:0]  writeback_data_q;
  logic [7:0]   writeback_tag_q;
  logic [37:0]  writeback_address_q;
  logic [15:0]  writeback_needed;
  logic         writeback_pick_valid;
  logic [3:0]   writeback_pick_entry;
  logic         return_wb_needed;
  logic         writeback_load;
  logic [15:0]  writeback_acked;
  logic [15:0]  writeback_dropped;
  logic [1:0]   writeback_tries_q [16];

  assign return_wb_needed = return_wb_pending_q & !return_wb_sent_q & return_wb_checked_q &
                            !(|(return_wb_wait_q & entry_claim));

  always_comb begin
    writeback_pick_valid = 1'b0;
    writeback_pick_entry = 4'd0;
    for (int entry = 15; entry >= 0; entry--) begin
      writeback_needed[entry] = (state_q[entry] == STATE_WRITEBACK) & !writeback_sent_q[entry];
      if (writeback_needed[entry]) begin
        writeback_pick_valid = 1'b1;
        writeback_pick_entry = 4'(entry);
      end
      writeback_acked[entry] = wb_ack_valid & !wb_ack_host & !wb_ack_error & (wb_ack_entry == 4'(entry)) &
                               (state_q[entry] == STATE_WRITEBACK);
      writeback_dropped[entry] = wb_ack_valid & !wb_ack_host & wb_ack_error & (wb_ack_entry == 4'(entry)) &
                                 (state_q[entry] == STATE_WRITEBACK) & (writeback_tries_q[entry] == LAST_TRY);
    end
  end

  assign writeback_load = (writeback_stage_q == WRITEBACK_LOAD);

  always_ff @(posedge clk) begin
    if (rst_core) begin
      writeback_stage_q <= WRITEBACK_IDLE;
    end else begin
      case (writeback_stage_q)
        WRITEBACK_IDLE: begin
          if (return_wb_needed || writeback_pick_valid) begin
            writeback_stage_q <= WRITEBACK_LOAD;
          end
        end
        WRITEBACK_LOAD: begin
          writeback_stage_q <= WRITEBACK_ADDRESS;
        end
        WRITEBACK_ADDRESS: begin
          writeback_stage_q <= WRITEBACK_OFFER;
        end
        default: begin
          if (writeback_request_ready) begin
            writeback_stage_q <= WRITEBACK_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_stage_q == WRITEBACK_IDLE) begin
      writeback_select_return_q <= return_wb_needed;
      writeback_select_entry_q  <= writeback_pick_entry;
    end
    if (writeback_load) begin
      if (writeback_select_return_q) begin
        writeback_vector_q <= return_wb_vector_q;
        writeback_data_q <= return_wb_data_q;
        writeback_tag_q  <= 8'b1010_0000;
      end else begin
        writeback_vector_q <= dpa_page_q[writeback_select_entry_q][28:6];
        writeback_data_q <= owned_q[writeback_select_entry_q];
        writeback_tag_q  <= {4'b1001, writeback_select_entry_q};
      end
    end
    if (writeback_stage_q == WRITEBACK_ADDRESS) begin
      writeback_address_q <= {table_base + {15'd0, writeback_vector_q[22:9]}, writeback_vector_q[8:0]};
    end
  end

  // A failed write is sent again with the same vector, at most four times in all
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 16; entry++) begin
      if (rst_core || (update_committed && (update_entry_q == 4'(entry)))) begin
        writeback_sent_q[entry]  <= 1'b0;
        writeback_tries_q[entry] <= 2'd0;
      end else if (wb_ack_valid && !wb_ack_host && (wb_ack_entry == 4'(entry))) begin
        writeback_sent_q[entry]  <= 1'b0;
        writeback_tries_q[entry] <= writeback_tries_q[entry] + 2'd1;
      end else if (writeback_load && !writeback_select_return_q && (writeback_select_entry_q == 4'(entry))) begin
        writeback_sent_q[entry] <= 1'b1;
      end
    end
  end

  assign writeback_request_valid   = (writeback_stage_q == WRITEBACK_OFFER);
  assign writeback_request_tag     = writeback_tag_q;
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

  // Every failed write-back try counts, of a flip or of a return
  always_ff @(posedge clk) begin
    if (rst_core) begin
      ev_flip_done        <= 1'b0;
      ev_flip_abort       <= 1'b0;
      ev_wb_error         <= 1'b0;
      ev_return_fill_fail <= 1'b0;
      ev_return_wb_drop   <= 1'b0;
    end else begin
      ev_flip_done        <= done_event;
      ev_flip_abort       <= abort_event;
      ev_wb_error         <= wb_ack_valid & wb_ack_error;
      ev_return_fill_fail <= return_failed;
      ev_return_wb_drop   <= return_wb_dropped;
    end
  end

  // A flip's write-back dropped after its fourth error leaves the table in host bias while the
  // entry stays completed, so a refill, a snoop that finds host bias and a later local read of
  // the page would meet. Its vector is held as failed as well, one cycle later, and waits while
  // a return error takes the table's write port.
  logic         flip_wb_drop_q;
  logic [22:0]  flip_wb_vector_q;
  logic         flip_wb_taken;

  assign flip_wb_taken = flip_wb_drop_q & !ev_return_fill_fail & !ev_return_wb_drop;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      flip_wb_drop_q <= 1'b0;
    end else if (|writeback_dropped) begin
      flip_wb_drop_q <= 1'b1;
    end else if (flip_wb_taken) begin
      flip_wb_drop_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (|writeback_dropped) begin
      flip_wb_vector_q <= dpa_page_q[wb_ack_entry][28:6];
    end
  end

  // The return errors and the flip's dropped write-back enter their vector in the bias cache's
  // table of failed vectors. The return's registers still hold the vector in the cycle after
  // the event.
  assign failed_vector_valid = ev_return_fill_fail | ev_return_wb_drop | flip_wb_drop_q;
  assign failed_vector       = ev_return_wb_drop   ? return_wb_vector_q  :
                               ev_return_fill_fail ? return_page_q[28:6] : flip_wb_vector_q;

  always_ff @(posedge clk) begin
    if (checks_on && !rst_core) begin
      assert (!((|writeback_dropped) && flip_wb_drop_q && !flip_wb_taken))
        else $error("flip write-back dropped while an earlier drop waits for the failed-vector table");
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on && !rst_core) begin
      assert (!(return_failed && return_wb_dropped)) else $error("failed return and write-back drop in one cycle");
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
            if (flip_grant && (update_candidate == 4'(entry)) && !cfg_load) begin
              state_q[entry] <= STATE_UPDATE;
            end
          end
          STATE_UPDATE: begin
            if (update_committed) begin
              state_q[entry]           <= STATE_WRITEBACK;
              release_pending_q[entry] <= 1'b1;
            end else if (cfg_load) begin
              // The tag clear drops the row write, which is asked for again
              state_q[entry] <= STATE_COMMIT;
            end
          end
          STATE_WRITEBACK: begin
            if (writeback_acked[entry] || writeback_dropped[entry]) begin
              state_q[entry] <= STATE_RETIRE;
            end
          end
          STATE_RETIRE: begin
            // A queued snoop that returns the page keeps the entry
            if (!release_pending_q[entry] && (outstanding_q[entry] == 7'd0) && !snoop_hold_q[entry] &&
                !(queue_push && (s2_class == CLASS_REFERENCE) && (s2_entry == 4'(entry)))) begin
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
      rerequest_set[entry]   = s2_take[entry] ? take_line_select : 64'd0;
      rerequest_clear[entry] = rerequest_hit[entry] ? offer_line_select : 64'd0;
    end
  end

  // Completion needs all 64 lines owned and nothing is requested after it, so a completed
  // entry never waits for a GO. The free condition of the final state relies on it.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 16; entry++) begin
      if (checks_on && !rst_core && entry_done[entry]) begin
        assert (outstanding_q[entry] == 7'd0) else $error("completed flip entry with ownership requests outstanding");
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 16; entry++) begin
      if (checks_on && !rst_core && flip_alloc_valid && entry_valid[entry]) begin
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
        if (update_committed && (update_entry_q == 4'(entry))) begin
          owned_q[entry] <= bias_update_vector;
        end else begin
          owned_q[entry] <= (owned_q[entry] | owned_set[entry]) & ~take_clear[entry];
        end
        rerequest_q[entry] <= (rerequest_q[entry] | rerequest_set[entry]) & ~rerequest_clear[entry];
      end
    end
  end

  // Return and hold flags
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 16; entry++) begin
      if (rst_core || (flip_alloc_valid && (free_entry_q == 4'(entry)))) begin
        returned_q[entry] <= 1'b0;
      end else if ((return_cleared || return_failed) && return_reference_q && (return_entry_q == 4'(entry))) begin
        returned_q[entry] <= 1'b1;
      end
      if (rst_core) begin
        snoop_hold_q[entry] <= 1'b0;
      end else if (queue_push && (s2_class == CLASS_REFERENCE) && (s2_entry == 4'(entry))) begin
        snoop_hold_q[entry] <= 1'b1;
      end else if (queue_pop && (head_class == CLASS_REFERENCE) && (head_entry == 4'(entry))) begin
        snoop_hold_q[entry] <= 1'b0;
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
    if (return_wb_pending_q && (return_wb_vector_q[7:0] == pinned_query_set)) begin
      pinned_ways[return_wb_way_q] = 1'b1;
    end
  end

  assign flip_busy = (|entry_valid) | s2_valid_q | release_valid_q | !queue_empty | return_wb_pending_q |
                     (writeback_stage_q != WRITEBACK_IDLE);

endmodule
