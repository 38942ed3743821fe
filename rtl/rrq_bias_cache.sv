// ----------------------------------------------------------------------
// rrq_bias_cache.sv
// Bias lookup pipeline, fills and update port
// ----------------------------------------------------------------------

module rrq_bias_cache (
  input  logic           clk,
  input  logic           rst_core,

  input  logic [28:0]    table_base,
  input  logic           cfg_load,
  input  logic           enable_pending,
  input  logic           fill_rsp_valid,
  input  logic [1:0]     fill_rsp_index,
  input  logic           fill_rsp_error,
  input  logic [511:0]   fill_rsp_data,
  output logic           ev_fill_error,

  output logic           lookup_clearing,
  output logic           lookup_busy,
  output logic           lookup_marked,
  output logic           lookup_drain_mark,

  input  logic           new_line_valid,
  input  logic [51:6]    new_line_address,
  input  logic [6:0]     new_line_slot,
  input  logic           new_line_hint,
  input  logic [4:0]     new_line_entry,
  output logic           new_line_accept,
  input  logic           window_hit,
  input  logic [12:0]    window_dpa_high,

  input  logic           reissue_valid,
  input  logic [4:0]     reissue_entry,
  input  logic           reissue_mark,
  input  logic [6:0]     reissue_slot,
  input  logic [51:6]    reissue_address,
  input  logic [12:0]    reissue_dpa_high,
  input  logic           reissue_in_window,
  input  logic           reissue_hint,
  input  logic [1:0]     reissue_outcome,
  output logic           reissue_accept,

  output logic [28:0]    lookup_page_l2,
  output logic           lookup_advance_l2,
  output logic [28:0]    lookup_page_l3,
  input  logic           flip_match_valid,
  input  logic [3:0]     flip_match_entry,
  input  logic [1:0]     flip_match_outcome,
  output logic           flip_alloc_valid,
  output logic [28:0]    flip_alloc_page,
  output logic [51:12]   flip_alloc_host_page,
  output logic [1:0]     flip_alloc_way,
  input  logic           flip_free_valid,
  input  logic [3:0]     lookup_active_ways,

  input  logic           bias_update_valid,
  input  logic [7:0]     bias_update_set,
  input  logic [1:0]     bias_update_way,
  input  logic [5:0]     bias_update_page,
  input  logic [14:0]    bias_update_tag,
  input  logic           bias_update_clear,
  output logic           bias_update_grant,
  output logic           bias_update_done,
  output logic [63:0]    bias_update_vector,
  output logic           bias_update_hit,
  output logic [1:0]     bias_update_hit_way,
  output logic           bias_update_device,
  output logic           bias_update_fill_done,
  output logic           bias_update_fill_error,
  input  logic           return_fill_last,
  input  logic           failed_vector_valid,
  input  logic [22:0]    failed_vector,
  output logic           failed_fallback,
  output logic           failed_any,
  output logic [7:0]     pinned_query_set,
  input  logic [3:0]     pinned_ways,

  output logic           fill_request_valid,
  output logic [1:0]     fill_request_index,
  output logic [37:0]    fill_request_address,
  input  logic           fill_request_ready,
  output logic           fill_done_valid,
  output logic [1:0]     fill_done_index,
  output logic           fill_done_error,

  output logic           dispatch_local,
  output logic           dispatch_host,
  output logic           dispatch_error,
  output logic           dispatch_park,
  output logic [6:0]     dispatch_slot,
  output logic [4:0]     dispatch_entry,
  output logic [51:6]    dispatch_address,
  output logic [12:0]    dispatch_dpa_high,
  output logic           dispatch_in_window,
  output logic           dispatch_hint,
  output logic [1:0]     dispatch_park_reason,
  output logic [1:0]     dispatch_park_fill,
  output logic [3:0]     dispatch_park_flip,
  input  logic           local_ready,
  input  logic           host_ready
);

  // ----------------------------------------------------------------------
  // Encodings
  // ----------------------------------------------------------------------

  localparam logic [1:0] OUTCOME_LOOKUP = 2'd0;
  localparam logic [1:0] OUTCOME_LOCAL  = 2'd1;
  localparam logic [1:0] OUTCOME_HOST   = 2'd2;
  localparam logic [1:0] OUTCOME_ERROR  = 2'd3;

  localparam logic [1:0] FLIP_WAIT     = 2'd0;
  localparam logic [1:0] FLIP_COMPLETE = 2'd1;

  localparam logic [1:0] PARK_FILL  = 2'd0;
  localparam logic [1:0] PARK_FLIP  = 2'd1;
  localparam logic [1:0] PARK_RETRY = 2'd2;

  localparam logic [2:0] KIND_LOCAL     = 3'd0;
  localparam logic [2:0] KIND_HOST      = 3'd1;
  localparam logic [2:0] KIND_ERROR     = 3'd2;
  localparam logic [2:0] KIND_WAIT_FLIP = 3'd3;
  localparam logic [2:0] KIND_WAIT_FILL = 3'd4;
  localparam logic [2:0] KIND_RETRY     = 3'd5;
  localparam logic [2:0] KIND_NEW_FLIP  = 3'd6;
  localparam logic [2:0] KIND_NEW_FILL  = 3'd7;

  localparam logic [2:0] FILL_FREE    = 3'd0;
  localparam logic [2:0] FILL_REQUEST = 3'd1;
  localparam logic [2:0] FILL_OFFER   = 3'd2;
  localparam logic [2:0] FILL_WAIT    = 3'd3;
  localparam logic [2:0] FILL_WRITE   = 3'd4;
  localparam logic [2:0] FILL_FAILED  = 3'd5;

  localparam int         FAILED_VECTORS = 4;

  // ----------------------------------------------------------------------
  // State declarations
  // ----------------------------------------------------------------------

  logic         clear_active_q;
  logic [7:0]   clear_row_q;

  logic         update_first_q;
  logic         update_second_q;
  logic         update_is_fill_q;
  logic         update_is_clear_q;
  logic [5:0]   update_page_q;
  logic [1:0]   update_fill_q;
  logic [7:0]   update_set_q;
  logic [1:0]   update_way_q;
  logic [14:0]  update_tag_q;
  logic [63:0]  update_data_q;
  logic [3:0]   update_excluded_q;
  logic [2:0]   update_spacing_q;
  logic [1:0]   victim_rotate_q;

  logic         l2_valid_q;
  logic         l2_first_q;
  logic [6:0]   l2_slot_q;
  logic [4:0]   l2_entry_q;
  logic [51:6]  l2_address_q;
  logic [12:0]  l2_dpa_high_q;
  logic         l2_in_window_q;
  logic         l2_hint_q;
  logic [1:0]   l2_outcome_q;
  logic         l2_stale_q;
  logic [63:0]  l2_tag_row_q;
  logic [3:0]   l2_bias_bits_q;
  logic         l2_mark_q;

  logic         l3_valid_q;
  logic [6:0]   l3_slot_q;
  logic [4:0]   l3_entry_q;
  logic [51:6]  l3_address_q;
  logic [12:0]  l3_dpa_high_q;
  logic         l3_in_window_q;
  logic         l3_hint_q;
  logic [1:0]   l3_outcome_q;
  logic         l3_stale_q;
  logic [63:0]  l3_tag_row_q;
  logic [3:0]   l3_bias_bits_q;
  logic         l3_mark_q;

  logic         l4_valid_q;
  logic [2:0]   l4_kind_q;
  logic [6:0]   l4_slot_q;
  logic [4:0]   l4_entry_q;
  logic [51:6]  l4_address_q;
  logic [12:0]  l4_dpa_high_q;
  logic         l4_in_window_q;
  logic         l4_hint_q;
  logic [1:0]   l4_way_q;
  logic [1:0]   l4_fill_q;
  logic [3:0]   l4_flip_q;
  logic [3:0]   l4_active_ways_q;
  logic         l4_mark_q;

  logic [2:0]   fill_state_q   [4];
  logic [22:0]  fill_vector_q  [4];
  logic [34:0]  fill_line_q    [4];
  logic [63:0]  fill_data_q    [4];

  logic         fill_request_valid_q;
  logic [1:0]   fill_request_index_q;
  logic [37:0]  fill_request_address_q;

  logic [FAILED_VECTORS-1:0] failed_valid_q;
  logic [FAILED_VECTORS-1:0] failed_old_q;
  logic [22:0]  failed_vector_q [FAILED_VECTORS];
  logic         failed_fallback_q;
  logic         failed_fallback_old_q;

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

  // ----------------------------------------------------------------------
  // L1: source select and lookup read
  // ----------------------------------------------------------------------

  logic         macro_busy;
  logic         l2_load_ok;
  logic         l2_advance;
  logic         l1_take;
  logic         l1_from_reissue;

  assign macro_busy      = clear_active_q | update_first_q | update_second_q;
  assign reissue_accept  = reissue_valid & !macro_busy & l2_load_ok;
  assign new_line_accept = new_line_valid & !reissue_valid & !macro_busy & l2_load_ok;
  assign l1_take         = reissue_accept | new_line_accept;
  assign l1_from_reissue = reissue_valid;

  logic [51:6]  l1_address;
  logic [6:0]   l1_slot;
  logic [4:0]   l1_entry;
  logic [12:0]  l1_dpa_high;
  logic         l1_in_window;
  logic         l1_hint;
  logic [1:0]   l1_outcome;

  assign l1_address   = l1_from_reissue ? reissue_address   : new_line_address;
  assign l1_slot      = l1_from_reissue ? reissue_slot      : new_line_slot;
  assign l1_entry     = l1_from_reissue ? reissue_entry     : new_line_entry;
  assign l1_dpa_high  = l1_from_reissue ? reissue_dpa_high  : window_dpa_high;
  assign l1_in_window = l1_from_reissue ? reissue_in_window : window_hit;
  assign l1_hint      = l1_from_reissue ? reissue_hint      : new_line_hint;
  assign l1_outcome   = l1_from_reissue ? reissue_outcome   : OUTCOME_LOOKUP;

  // Macro port
  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [63:0]  ram_tag_wd;
  logic [255:0] ram_bias_wd;
  logic [63:0]  ram_tag_rd;
  logic [255:0] ram_bias_rd;
  logic         update_write;
  logic         fill_cached;
  logic [63:0]  merged_tag_row;
  logic [255:0] merged_bias_row;

  // The lookup reads whenever a line waits at L1, even if it cannot move.
  // A line held in L2 keeps its row in the side registers, so the read is harmless.
  assign ram_ce = clear_active_q | update_first_q | update_second_q | reissue_valid | new_line_valid;
  assign ram_we = clear_active_q | (update_second_q & update_write & !fill_cached);

  always_comb begin
    if (clear_active_q) begin
      ram_addr = clear_row_q;
    end else if (update_first_q || update_second_q) begin
      ram_addr = update_set_q;
    end else begin
      ram_addr = l1_address[25:18];
    end
  end

  assign ram_tag_wd  = clear_active_q ? 64'd0  : merged_tag_row;
  assign ram_bias_wd = clear_active_q ? 256'd0 : merged_bias_row;

  rrq_sram_256x64 u_tag_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_tag_wd),
    .rd_out  (ram_tag_rd)
  );

  rrq_sram_256x256 u_bias_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_bias_wd),
    .rd_out  (ram_bias_rd)
  );

  // ----------------------------------------------------------------------
  // L2: row read, page bit select, side registers
  // ----------------------------------------------------------------------

  logic [3:0]   ram_bias_bits;
  logic [63:0]  l2_tag_row;
  logic [3:0]   l2_bias_bits;
  logic         l2_stale;
  logic         l3_load_ok;
  logic         clear_write;
  logic         flip_write;
  logic [28:0]  update_page;
  logic         l2_set_page_match;
  logic         l3_set_page_match;
  logic         l2_update_match;
  logic         l3_update_match;
  logic         l2_cleared;
  logic         l3_cleared;
  logic         l2_flipped;
  logic         l3_flipped;
  logic [3:0]   flip_way_bit;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      ram_bias_bits[way] = ram_bias_rd[64 * way + int'(l2_address_q[17:12])];
    end
  end

  // A return to host bias clears one page bit and a flip completion sets one. Lines of that
  // page in L2 and L3 read the row before the write, so they take the new bit here. A line
  // held there can reach L3 after the flip's entry is freed. A flip carries no tag, but only
  // its own vector hits the way whose bit it sets, so set and page select its lines.
  assign clear_write       = update_second_q & update_is_clear_q;
  assign flip_write        = update_second_q & !update_is_fill_q & !update_is_clear_q;
  assign update_page       = {update_tag_q, update_set_q, update_page_q};
  assign l2_set_page_match = (lookup_page_l2[13:0] == update_page[13:0]);
  assign l3_set_page_match = (lookup_page_l3[13:0] == update_page[13:0]);
  assign l2_update_match   = l2_set_page_match & (lookup_page_l2[28:14] == update_page[28:14]);
  assign l3_update_match   = l3_set_page_match & (lookup_page_l3[28:14] == update_page[28:14]);
  assign l2_cleared        = clear_write & l2_update_match;
  assign l3_cleared        = clear_write & l3_update_match;
  assign l2_flipped        = flip_write & l2_set_page_match;
  assign l3_flipped        = flip_write & l3_set_page_match;

  always_comb begin
    flip_way_bit                = 4'd0;
    flip_way_bit[update_way_q] = 1'b1;
  end

  assign l2_tag_row   = l2_first_q ? ram_tag_rd : l2_tag_row_q;
  assign l2_bias_bits = ((l2_first_q ? ram_bias_bits : l2_bias_bits_q) & ~{4{l2_cleared}}) |
                        (flip_way_bit & {4{l2_flipped}});

  // A fill row write starting now makes the row of a same-set line in L2 old. Only a miss
  // or a new flip acts on that row, so only those look up again. A flip update changes one
  // page, and the lines of that page wait on its entry.
  assign l2_stale = l2_stale_q | (update_first_q & update_is_fill_q & (l2_address_q[25:18] == update_set_q));

  assign l2_advance        = l2_valid_q & l3_load_ok;
  assign l2_load_ok        = !l2_valid_q | l2_advance;
  assign lookup_advance_l2 = l2_advance;
  assign lookup_page_l2    = {l2_dpa_high_q, l2_address_q[27:12]};

  always_ff @(posedge clk) begin
    if (rst_core || cfg_load) begin
      l2_valid_q <= 1'b0;
      l2_first_q <= 1'b0;
    end else begin
      l2_first_q <= l1_take;
      if (l1_take) begin
        l2_valid_q <= 1'b1;
      end else if (l2_advance) begin
        l2_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (l1_take) begin
      l2_slot_q      <= l1_slot;
      l2_entry_q     <= l1_entry;
      l2_address_q   <= l1_address;
      l2_dpa_high_q  <= l1_dpa_high;
      l2_in_window_q <= l1_in_window;
      l2_hint_q      <= l1_hint;
      l2_outcome_q   <= l1_outcome;
      l2_stale_q     <= 1'b0;
    end else begin
      l2_stale_q     <= l2_stale;
    end
    if (l2_first_q) begin
      l2_tag_row_q <= ram_tag_rd;
    end
    l2_bias_bits_q <= l2_bias_bits;
  end

  // Lines in the lookup at a return to host bias, and released lines that re-enter after
  // it, are marked until they leave L4
  always_ff @(posedge clk) begin
    if (l1_take) begin
      l2_mark_q <= reissue_accept & reissue_mark;
    end else if (clear_write) begin
      l2_mark_q <= 1'b1;
    end
    if (l2_advance) begin
      l3_mark_q <= l2_mark_q | clear_write;
    end else if (clear_write) begin
      l3_mark_q <= 1'b1;
    end
    if (l3_advance) begin
      l4_mark_q <= l3_mark_q | clear_write;
    end else if (clear_write) begin
      l4_mark_q <= 1'b1;
    end
  end

  assign lookup_marked     = (l2_valid_q & l2_mark_q) | (l3_valid_q & l3_mark_q) | (l4_valid_q & l4_mark_q);
  assign lookup_drain_mark = clear_write;

  // ----------------------------------------------------------------------
  // L3: tag compare, bias bit, flip and fill compare
  // ----------------------------------------------------------------------

  logic [14:0]  l3_tag;
  logic [22:0]  l3_vector;
  logic [3:0]   l3_hit_ways;
  logic         l3_hit;
  logic [1:0]   l3_way;
  logic         l3_device;
  logic         l3_stale;
  logic         l3_failed;
  logic [3:0]   fill_done_now;
  logic [3:0]   l3_fill_matches;
  logic         l3_fill_match;
  logic [1:0]   l3_fill_index;
  logic         l3_advance;
  logic         l4_load_ok;
  logic [2:0]   l3_kind;
  logic [22:0]  l4_vector;
  logic         l4_fill_alloc;
  logic         fill_alloc_any;
  logic [22:0]  fill_alloc_vector;
  logic         fill_free_any;
  logic [1:0]   fill_free_index;
  logic         return_fill_alloc;
  logic [22:0]  return_fill_vector_q;

  assign l3_tag    = {l3_dpa_high_q, l3_address_q[27:26]};
  assign l3_vector = {l3_dpa_high_q, l3_address_q[27:18]};

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      l3_hit_ways[way] = l3_tag_row_q[16 * way + 15] & (l3_tag_row_q[16 * way +: 15] == l3_tag);
    end
  end

  assign l3_hit    = |l3_hit_ways;
  assign l3_device = |(l3_hit_ways & l3_bias_bits_q) & !l3_cleared;

  always_comb begin
    l3_way = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (l3_hit_ways[way]) begin
        l3_way = 2'(way);
      end
    end
  end

  assign l3_stale = l3_stale_q | (update_first_q & update_is_fill_q & (l3_address_q[25:18] == update_set_q));

  // A fill that finishes this cycle is not joined, the line allocates afresh
  always_comb begin
    for (int fill = 0; fill < 4; fill++) begin
      l3_fill_matches[fill] = (fill_state_q[fill] != FILL_FREE) & !fill_done_now[fill] &
                              (fill_vector_q[fill] == l3_vector);
    end
  end

  always_comb begin
    l3_fill_match = 1'b0;
    l3_fill_index = 2'd0;
    if ((l4_fill_alloc && (l4_vector == l3_vector)) || (return_fill_alloc && (return_fill_vector_q == l3_vector))) begin
      l3_fill_match = 1'b1;
      l3_fill_index = fill_free_index;
    end else begin
      for (int fill = 3; fill >= 0; fill--) begin
        if (l3_fill_matches[fill]) begin
          l3_fill_match = 1'b1;
          l3_fill_index = 2'(fill);
        end
      end
    end
  end

  // Outcome ladder. A line of a failed vector, or any window line under the fallback, never
  // reads locally and starts no flip or fill, but still waits on a flip in flight. A released
  // line waits as well on a new flip of its page, allocated after its own entry was freed.
  always_comb begin
    if ((l3_outcome_q == OUTCOME_LOCAL || l3_outcome_q == OUTCOME_HOST) && flip_match_valid &&
        (flip_match_outcome == FLIP_WAIT)) begin
      l3_kind = KIND_WAIT_FLIP;
    end else if (l3_outcome_q == OUTCOME_LOCAL) begin
      l3_kind = l3_failed ? KIND_HOST : KIND_LOCAL;
    end else if (l3_outcome_q == OUTCOME_HOST) begin
      l3_kind = KIND_HOST;
    end else if (l3_outcome_q == OUTCOME_ERROR) begin
      l3_kind = KIND_ERROR;
    end else if (!l3_in_window_q) begin
      l3_kind = KIND_HOST;
    end else if (flip_match_valid) begin
      if (flip_match_outcome == FLIP_WAIT) begin
        l3_kind = KIND_WAIT_FLIP;
      end else if ((flip_match_outcome == FLIP_COMPLETE) && !l3_failed) begin
        l3_kind = KIND_LOCAL;
      end else begin
        l3_kind = KIND_HOST;
      end
    end else if (l3_failed) begin
      l3_kind = KIND_HOST;
    end else if (!l3_hit) begin
      if (l3_stale) begin
        l3_kind = KIND_RETRY;
      end else begin
        l3_kind = l3_fill_match ? KIND_WAIT_FILL : KIND_NEW_FILL;
      end
    end else if (l3_device) begin
      l3_kind = KIND_LOCAL;
    end else if (l3_hint_q) begin
      l3_kind = l3_stale ? KIND_RETRY : KIND_NEW_FLIP;
    end else begin
      l3_kind = KIND_HOST;
    end
  end

  assign l3_advance     = l3_valid_q & l4_load_ok;
  assign l3_load_ok     = !l3_valid_q | l3_advance;
  assign lookup_page_l3 = {l3_dpa_high_q, l3_address_q[27:12]};

  always_ff @(posedge clk) begin
    if (rst_core || cfg_load) begin
      l3_valid_q <= 1'b0;
    end else if (l2_advance) begin
      l3_valid_q <= 1'b1;
    end else if (l3_advance) begin
      l3_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (l2_advance) begin
      l3_slot_q      <= l2_slot_q;
      l3_entry_q     <= l2_entry_q;
      l3_address_q   <= l2_address_q;
      l3_dpa_high_q  <= l2_dpa_high_q;
      l3_in_window_q <= l2_in_window_q;
      l3_hint_q      <= l2_hint_q;
      l3_outcome_q   <= l2_outcome_q;
      l3_stale_q     <= l2_stale;
      l3_tag_row_q   <= l2_tag_row;
      l3_bias_bits_q <= l2_bias_bits;
    end else begin
      l3_stale_q     <= l3_stale;
      if (l3_cleared) begin
        l3_bias_bits_q <= 4'd0;
      end else if (l3_flipped) begin
        l3_bias_bits_q <= l3_bias_bits_q | flip_way_bit;
      end
    end
  end

  // ----------------------------------------------------------------------
  // L4: dispatch, allocation, park
  // ----------------------------------------------------------------------

  logic l4_to_local;
  logic l4_to_host;
  logic l4_to_error;
  logic l4_to_park;
  logic l4_hold;
  logic l4_move;
  logic l4_new_flip;
  logic l4_new_fill;
  logic return_fill_first;

  assign l4_vector   = {l4_dpa_high_q, l4_address_q[27:18]};
  assign l4_new_flip = (l4_kind_q == KIND_NEW_FLIP);
  assign l4_new_fill = (l4_kind_q == KIND_NEW_FILL);

  // The line that starts a flip reads from the host, ahead of the flip's ownership requests,
  // so that it holds no replay entry while the flip runs. Flips that wait on GOs hold at most
  // three ways of a set, so a fill for a return to host bias always finds a way without a GO.
  logic l4_set_has_room;

  assign l4_set_has_room = l4_active_ways_q[l4_way_q] |
                           !((l4_active_ways_q[0] & l4_active_ways_q[1] & l4_active_ways_q[2]) |
                             (l4_active_ways_q[0] & l4_active_ways_q[1] & l4_active_ways_q[3]) |
                             (l4_active_ways_q[0] & l4_active_ways_q[2] & l4_active_ways_q[3]) |
                             (l4_active_ways_q[1] & l4_active_ways_q[2] & l4_active_ways_q[3]));

  assign l4_to_local = (l4_kind_q == KIND_LOCAL);
  assign l4_to_host  = (l4_kind_q == KIND_HOST) | l4_new_flip;
  assign l4_to_error = (l4_kind_q == KIND_ERROR);
  assign l4_to_park  = (l4_kind_q == KIND_WAIT_FLIP) | (l4_kind_q == KIND_WAIT_FILL) |
                       (l4_kind_q == KIND_RETRY) | l4_new_fill;

  assign l4_hold = l4_valid_q & ((l4_to_local & !local_ready) |
                                 (l4_to_host & !host_ready) |
                                 (l4_new_fill & (!fill_free_any | return_fill_first)));
  assign l4_move    = l4_valid_q & !l4_hold;
  assign l4_load_ok = !l4_valid_q | l4_move;

  assign l4_fill_alloc        = l4_valid_q & l4_new_fill & fill_free_any & !return_fill_first;
  assign flip_alloc_valid     = l4_valid_q & l4_new_flip & host_ready & flip_free_valid & l4_set_has_room;
  assign flip_alloc_page      = {l4_dpa_high_q, l4_address_q[27:12]};
  assign flip_alloc_host_page = l4_address_q[51:12];
  assign flip_alloc_way       = l4_way_q;

  assign dispatch_local     = l4_move & l4_to_local;
  assign dispatch_host      = l4_move & l4_to_host;
  assign dispatch_error     = l4_move & l4_to_error;
  assign dispatch_park      = l4_move & l4_to_park;
  assign dispatch_slot      = l4_slot_q;
  assign dispatch_entry     = l4_entry_q;
  assign dispatch_address   = l4_address_q;
  assign dispatch_dpa_high  = l4_dpa_high_q;
  assign dispatch_in_window = l4_in_window_q;
  assign dispatch_hint      = l4_hint_q;
  assign dispatch_park_fill = l4_new_fill ? fill_free_index : l4_fill_q;
  assign dispatch_park_flip = l4_flip_q;

  always_comb begin
    if (l4_new_fill || (l4_kind_q == KIND_WAIT_FILL)) begin
      dispatch_park_reason = PARK_FILL;
    end else if (l4_kind_q == KIND_WAIT_FLIP) begin
      dispatch_park_reason = PARK_FLIP;
    end else begin
      dispatch_park_reason = PARK_RETRY;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core || cfg_load) begin
      l4_valid_q <= 1'b0;
    end else if (l3_advance) begin
      l4_valid_q <= 1'b1;
    end else if (l4_move) begin
      l4_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (l3_advance) begin
      l4_kind_q      <= l3_kind;
      l4_slot_q      <= l3_slot_q;
      l4_entry_q     <= l3_entry_q;
      l4_address_q   <= l3_address_q;
      l4_dpa_high_q  <= l3_dpa_high_q;
      l4_in_window_q <= l3_in_window_q;
      l4_hint_q      <= l3_hint_q;
      l4_way_q       <= l3_way;
      l4_fill_q      <= l3_fill_index;
      l4_flip_q      <= flip_match_entry;
      l4_active_ways_q <= lookup_active_ways;
    end else if (return_fill_alloc && l4_new_fill && (l4_vector == return_fill_vector_q)) begin
      // A miss held behind the return's fill of its own vector joins that fill
      l4_kind_q <= KIND_WAIT_FILL;
      l4_fill_q <= fill_free_index;
    end
  end

  // ----------------------------------------------------------------------
  // Fill buffers
  // ----------------------------------------------------------------------

  logic [28:0]  fill_alloc_sum;
  logic         fill_offer_load;
  logic         fill_pick_valid;
  logic [1:0]   fill_pick_index;
  logic         fill_write_any;
  logic [1:0]   fill_write_index;
  logic         fill_success;
  logic         fill_failed_any;
  logic [1:0]   fill_failed_index;
  logic         fill_failed_send;
  logic [2:0]   fill_rsp_word;

  // A return to host bias whose vector is not cached joins a fill of that vector or takes a
  // free fill buffer. From the cycle after its row write until it has joined, L4 starts no
  // new fill, so the return takes the next free buffer and the registered join compare is
  // current when it acts. It skips the first cycle after its row write, and any cycle after
  // an L4 allocation, whose compare still held the previous vector and would start a second
  // fill of a vector already in flight.
  logic         return_fill_wait_q;
  logic         return_fill_joined_q;
  logic [1:0]   return_fill_index_q;
  logic [3:0]   return_fill_matches;
  logic         return_fill_join;
  logic [1:0]   return_fill_join_index;
  logic         return_fill_join_q;
  logic [1:0]   return_fill_join_index_q;
  logic         return_fill_turn;
  logic         return_fill_fresh_q;
  logic         fill_alloc_last_q;

  always_comb begin
    return_fill_join       = 1'b0;
    return_fill_join_index = 2'd0;
    for (int fill = 3; fill >= 0; fill--) begin
      return_fill_matches[fill] = (fill_state_q[fill] != FILL_FREE) & (fill_vector_q[fill] == return_fill_vector_q);
      if (return_fill_matches[fill]) begin
        return_fill_join       = 1'b1;
        return_fill_join_index = 2'(fill);
      end
    end
  end

  assign return_fill_first = return_fill_wait_q & !return_fill_joined_q;
  assign return_fill_turn  = return_fill_first & !return_fill_fresh_q & !fill_alloc_last_q;
  assign return_fill_alloc = return_fill_turn & !return_fill_join_q & fill_free_any;

  // A joined fill that ends in the cycle of the join is seen at once
  assign bias_update_fill_done = return_fill_wait_q &
                                 (return_fill_joined_q ? fill_done_now[return_fill_index_q] :
                                                         (|(return_fill_matches & fill_done_now)));

  always_ff @(posedge clk) begin
    if (rst_core || cfg_load) begin
      return_fill_wait_q <= 1'b0;
    end else if (clear_write && !bias_update_hit && !return_fill_last) begin
      return_fill_wait_q   <= 1'b1;
      return_fill_joined_q <= 1'b0;
    end else if (bias_update_fill_done) begin
      return_fill_wait_q <= 1'b0;
    end else if (return_fill_turn && (return_fill_join_q || fill_free_any)) begin
      return_fill_joined_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core || cfg_load) begin
      fill_alloc_last_q   <= 1'b0;
      return_fill_fresh_q <= 1'b0;
    end else begin
      fill_alloc_last_q   <= l4_fill_alloc;
      return_fill_fresh_q <= clear_write;
    end
    return_fill_join_q       <= return_fill_join;
    return_fill_join_index_q <= return_fill_join_index;
  end

  always_ff @(posedge clk) begin
    if (clear_write) begin
      return_fill_vector_q <= {update_tag_q, update_set_q};
    end
    if (!return_fill_joined_q) begin
      return_fill_index_q <= return_fill_join_q ? return_fill_join_index_q : fill_free_index;
    end
  end

  // Table line address of the vector that takes a fill buffer
  assign fill_alloc_any    = l4_fill_alloc | return_fill_alloc;
  assign fill_alloc_vector = return_fill_turn ? return_fill_vector_q : l4_vector;
  assign fill_alloc_sum    = table_base + {15'd0, fill_alloc_vector[22:9]};

  always_comb begin
    fill_free_any   = 1'b0;
    fill_free_index = 2'd0;
    for (int fill = 3; fill >= 0; fill--) begin
      if (fill_state_q[fill] == FILL_FREE) begin
        fill_free_any   = 1'b1;
        fill_free_index = 2'(fill);
      end
    end
  end

  always_comb begin
    fill_pick_valid = 1'b0;
    fill_pick_index = 2'd0;
    for (int fill = 3; fill >= 0; fill--) begin
      if (fill_state_q[fill] == FILL_REQUEST) begin
        fill_pick_valid = 1'b1;
        fill_pick_index = 2'(fill);
      end
    end
  end

  // Returned fills in the order of their returns
  logic [1:0]   write_order_q [4];
  logic [2:0]   write_count_q;
  logic         write_push;
  logic         write_pop;

  assign write_push       = fill_rsp_valid & !fill_rsp_error & (fill_state_q[fill_rsp_index] == FILL_WAIT);
  assign write_pop        = fill_success;
  assign fill_write_any   = (write_count_q != 3'd0);
  assign fill_write_index = write_order_q[0];

  always_ff @(posedge clk) begin
    if (rst_core || cfg_load) begin
      write_count_q <= 3'd0;
    end else begin
      write_count_q <= write_count_q + {2'd0, write_push} - {2'd0, write_pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < 4; position++) begin
      if (write_push && (3'(position) == write_count_q - {2'd0, write_pop})) begin
        write_order_q[position] <= fill_rsp_index;
      end else if (write_pop && (position < 3)) begin
        write_order_q[position] <= write_order_q[position + 1];
      end
    end
  end

  always_comb begin
    fill_failed_any   = 1'b0;
    fill_failed_index = 2'd0;
    for (int fill = 3; fill >= 0; fill--) begin
      if (fill_state_q[fill] == FILL_FAILED) begin
        fill_failed_any   = 1'b1;
        fill_failed_index = 2'(fill);
      end
    end
  end

  assign fill_offer_load = !fill_request_valid_q | fill_request_ready;

  // A row write owns the done broadcast, a failed fill takes a free cycle
  assign fill_success     = update_second_q & update_is_fill_q & update_write;
  assign fill_failed_send = fill_failed_any & !fill_success;

  assign fill_done_valid = fill_success | fill_failed_send;
  assign fill_done_index = fill_success ? update_fill_q : fill_failed_index;
  assign fill_done_error = !fill_success;

  always_comb begin
    for (int fill = 0; fill < 4; fill++) begin
      fill_done_now[fill] = fill_done_valid & (fill_done_index == 2'(fill));
    end
  end

  assign bias_update_fill_error = fill_done_error;

  assign fill_rsp_word = fill_vector_q[fill_rsp_index][2:0];
  assign ev_fill_error = fill_rsp_valid & fill_rsp_error;

  always_ff @(posedge clk) begin
    for (int fill = 0; fill < 4; fill++) begin
      if (rst_core || cfg_load) begin
        fill_state_q[fill] <= FILL_FREE;
      end else if (fill_alloc_any && (fill_free_index == 2'(fill))) begin
        fill_state_q[fill] <= FILL_REQUEST;
      end else if (fill_done_now[fill]) begin
        fill_state_q[fill] <= FILL_FREE;
      end else if (fill_offer_load && fill_pick_valid && (fill_pick_index == 2'(fill))) begin
        fill_state_q[fill] <= FILL_OFFER;
      end else if (fill_request_valid_q && fill_request_ready && (fill_request_index_q == 2'(fill))) begin
        fill_state_q[fill] <= FILL_WAIT;
      end else if (fill_rsp_valid && (fill_rsp_index == 2'(fill)) && (fill_state_q[fill] == FILL_WAIT)) begin
        fill_state_q[fill] <= fill_rsp_error ? FILL_FAILED : FILL_WRITE;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int fill = 0; fill < 4; fill++) begin
      if (checks_on && !rst_core && !cfg_load && fill_alloc_any && (fill_state_q[fill] != FILL_FREE)) begin
        assert (fill_vector_q[fill] != fill_alloc_vector) else $error("second fill of one vector");
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int fill = 0; fill < 4; fill++) begin
      if (fill_alloc_any && (fill_free_index == 2'(fill))) begin
        fill_vector_q[fill] <= fill_alloc_vector;
        fill_line_q[fill]   <= {fill_alloc_sum, fill_alloc_vector[8:3]};
      end
      if (fill_rsp_valid && (fill_rsp_index == 2'(fill))) begin
        fill_data_q[fill] <= fill_rsp_data[64 * int'(fill_rsp_word) +: 64];
      end
    end
  end

  // Fill read offer
  always_ff @(posedge clk) begin
    if (rst_core || cfg_load) begin
      fill_request_valid_q <= 1'b0;
    end else if (fill_offer_load) begin
      fill_request_valid_q <= fill_pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_offer_load) begin
      fill_request_index_q   <= fill_pick_index;
      fill_request_address_q <= {fill_line_q[fill_pick_index], 3'b000};
    end
  end

  assign fill_request_valid   = fill_request_valid_q;
  assign fill_request_index   = fill_request_index_q;
  assign fill_request_address = fill_request_address_q;

  // ----------------------------------------------------------------------
  // Failed vectors
  // ----------------------------------------------------------------------

  // A vector whose table copy could not be read or written for a return is held until the
  // table is cleared, so that no later fill brings its old bits back into use. With every
  // entry taken, the fallback holds all of them.
  logic [FAILED_VECTORS-1:0] failed_l3_matches;
  logic [FAILED_VECTORS-1:0] failed_held_matches;
  logic                      failed_held;
  logic                      failed_free_any;
  logic [1:0]                failed_free_index;
  logic                      failed_l3_entering;

  always_comb begin
    failed_held       = 1'b0;
    failed_free_any   = 1'b0;
    failed_free_index = 2'd0;
    for (int index = FAILED_VECTORS - 1; index >= 0; index--) begin
      failed_l3_matches[index]   = failed_valid_q[index] & (failed_vector_q[index] == l3_vector);
      failed_held_matches[index] = failed_valid_q[index] & (failed_vector_q[index] == failed_vector);
      failed_held                = failed_held | failed_held_matches[index];
      if (!failed_valid_q[index]) begin
        failed_free_any   = 1'b1;
        failed_free_index = 2'(index);
      end
    end
  end

  // L3 also sees the entry that is written in this cycle. The line then reaches L4 when the
  // entry is in the table, so no flip starts on a held vector.
  assign failed_l3_entering = failed_vector_valid & ((failed_vector == l3_vector) | (!failed_held & !failed_free_any));
  assign l3_failed          = l3_in_window_q & (failed_fallback_q | (|failed_l3_matches) | failed_l3_entering);

  // The enable rise that the core acts on stands for a table that software rewrote before it,
  // so it clears only what failed before the core saw the rise. A failure from then on is new
  // and is kept through the copy.
  always_ff @(posedge clk) begin
    if (rst_core) begin
      failed_valid_q    <= '0;
      failed_fallback_q <= 1'b0;
    end else begin
      if (cfg_load) begin
        failed_valid_q <= failed_valid_q & ~(failed_old_q & ~({FAILED_VECTORS{failed_vector_valid}} & failed_held_matches));
        if (failed_fallback_old_q) begin
          failed_fallback_q <= 1'b0;
        end
      end
      if (failed_vector_valid && !failed_held) begin
        if (failed_free_any) begin
          failed_valid_q[failed_free_index] <= 1'b1;
        end else begin
          failed_fallback_q <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!enable_pending) begin
      failed_old_q          <= '1;
      failed_fallback_old_q <= 1'b1;
    end else if (failed_vector_valid) begin
      for (int index = 0; index < FAILED_VECTORS; index++) begin
        if (failed_held_matches[index] || (!failed_held && failed_free_any && (failed_free_index == 2'(index)))) begin
          failed_old_q[index] <= 1'b0;
        end
      end
      if (!failed_held && !failed_free_any) begin
        failed_fallback_old_q <= 1'b0;
      end
    end
  end

  assign failed_fallback = failed_fallback_q;
  assign failed_any      = |failed_valid_q;

  always_ff @(posedge clk) begin
    for (int index = 0; index < FAILED_VECTORS; index++) begin
      if (failed_vector_valid && !failed_held && failed_free_any && (failed_free_index == 2'(index))) begin
        failed_vector_q[index] <= failed_vector;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on && !rst_core && flip_alloc_valid) begin
      assert (!failed_fallback_q) else $error("flip started under the failed-vector fallback");
      for (int index = 0; index < FAILED_VECTORS; index++) begin
        assert (!(failed_valid_q[index] && (failed_vector_q[index] == flip_alloc_page[28:6])))
          else $error("flip started on a failed vector");
      end
    end
  end

  // ----------------------------------------------------------------------
  // Update port: grant, read, merge and write
  // ----------------------------------------------------------------------

  logic         update_idle;
  logic         grant_flip;
  logic         grant_fill;
  logic [3:0]   l4_exclude;
  logic [3:0]   next_excluded;
  logic [3:0]   rotate_pick;
  logic [3:0]   victim_free;
  logic [3:0]   victim_first;
  logic [3:0]   victim_onehot;
  logic [1:0]   victim_index;
  logic [63:0]  flip_page_mask;

  // Flip completions and returns to host bias go first, fills follow in the order of their returns
  assign update_idle = !clear_active_q & !update_first_q & !update_second_q & (update_spacing_q == 3'd0);
  assign grant_flip  = update_idle & bias_update_valid;
  assign grant_fill  = update_idle & fill_write_any & !bias_update_valid;

  assign bias_update_grant = grant_flip;
  assign pinned_query_set  = update_set_q;

  always_comb begin
    flip_page_mask = 64'd0;
    flip_page_mask[bias_update_page] = 1'b1;
  end

  // Of the lines in the lookup, only one at L4 that may start a flip needs its way to stay: a
  // line in L3 at the try is stale and would retry instead, and a line that goes local or to
  // the host acts on a bias that a fill does not change.
  assign next_excluded = pinned_ways | l4_exclude;

  always_comb begin
    l4_exclude = 4'd0;
    if (l4_valid_q && l4_new_flip && l4_set_has_room && (l4_address_q[25:18] == update_set_q)) begin
      l4_exclude[l4_way_q] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core || cfg_load) begin
      update_first_q       <= 1'b0;
      update_second_q      <= 1'b0;
      update_spacing_q     <= 3'd0;
      victim_rotate_q      <= 2'd0;
    end else begin
      update_first_q  <= grant_flip | grant_fill;
      update_second_q <= update_first_q;
      if (grant_flip || grant_fill) begin
        update_spacing_q <= 3'd4;
      end else if (update_spacing_q != 3'd0) begin
        update_spacing_q <= update_spacing_q - 3'd1;
      end
      if (fill_success && !fill_cached) begin
        if (checks_on) begin
          assert (!(|(victim_onehot & update_excluded_q))) else $error("fill replaced a pinned or used way");
        end
        if (!(|victim_free)) begin
          victim_rotate_q <= victim_index + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_flip) begin
      update_is_fill_q  <= 1'b0;
      update_is_clear_q <= bias_update_clear;
      update_set_q      <= bias_update_set;
      update_way_q      <= bias_update_way;
      update_page_q     <= bias_update_page;
      update_tag_q      <= bias_update_tag;
      update_data_q     <= flip_page_mask;
    end else if (grant_fill) begin
      update_is_fill_q  <= 1'b1;
      update_is_clear_q <= 1'b0;
      update_fill_q    <= fill_write_index;
      update_set_q     <= fill_vector_q[fill_write_index][7:0];
      update_tag_q     <= fill_vector_q[fill_write_index][22:8];
      update_data_q    <= fill_data_q[fill_write_index];
    end
    if (update_first_q) begin
      update_excluded_q <= next_excluded;
    end
  end

  // The victim is the first invalid way that is allowed, else a rotating pick among the allowed
  // ways. The rotating pick uses registered inputs only, so it runs beside the macro read.
  always_comb begin
    rotate_pick = 4'd0;
    for (int step = 3; step >= 0; step--) begin
      if (!update_excluded_q[2'(step) + victim_rotate_q]) begin
        rotate_pick = 4'd0;
        rotate_pick[2'(step) + victim_rotate_q] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      victim_free[way] = !ram_tag_rd[16 * way + 15] & !update_excluded_q[way];
    end
    victim_first = 4'd0;
    for (int way = 3; way >= 0; way--) begin
      if (victim_free[way]) begin
        victim_first      = 4'd0;
        victim_first[way] = 1'b1;
      end
    end
  end

  assign victim_onehot = (|victim_free) ? victim_first : rotate_pick;

  always_comb begin
    victim_index = 2'd0;
    for (int way = 0; way < 4; way++) begin
      if (rotate_pick[way]) begin
        victim_index = 2'(way);
      end
    end
  end
  // A return to host bias writes the row back whether or not it finds the vector
  assign update_write = !update_is_fill_q | !(&update_excluded_q);

  logic [3:0]   row_hit_ways;
  logic [3:0]   row_device_ways;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      row_hit_ways[way]    = ram_tag_rd[16 * way + 15] & (ram_tag_rd[16 * way +: 15] == update_tag_q);
      row_device_ways[way] = row_hit_ways[way] & (|(ram_bias_rd[64 * way +: 64] & update_data_q));
    end
    bias_update_hit_way = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (row_hit_ways[way]) begin
        bias_update_hit_way = 2'(way);
      end
    end
  end

  assign bias_update_hit    = |row_hit_ways;
  assign bias_update_device = |row_device_ways;

  // A fill whose vector is already in the set writes nothing and still ends, so its lines
  // look up again. The cached row is never older than the table, while the fill data can be
  // (read before a write-back of the vector).
  assign fill_cached = update_is_fill_q & bias_update_hit;

  always_comb begin
    merged_tag_row  = ram_tag_rd;
    merged_bias_row = ram_bias_rd;
    for (int way = 0; way < 4; way++) begin
      if (update_is_fill_q && victim_onehot[way]) begin
        merged_tag_row[16 * way +: 16]  = {1'b1, update_tag_q};
        merged_bias_row[64 * way +: 64] = update_data_q;
      end
      if (!update_is_fill_q && !update_is_clear_q && (update_way_q == 2'(way))) begin
        merged_bias_row[64 * way +: 64] = ram_bias_rd[64 * way +: 64] | update_data_q;
      end
      if (update_is_clear_q && row_hit_ways[way]) begin
        merged_bias_row[64 * way +: 64] = ram_bias_rd[64 * way +: 64] & ~update_data_q;
      end
    end
  end

  assign bias_update_done = update_second_q & !update_is_fill_q;

  always_comb begin
    if (update_is_clear_q) begin
      bias_update_vector = 64'd0;
      for (int way = 0; way < 4; way++) begin
        bias_update_vector = bias_update_vector | (row_hit_ways[way] ? merged_bias_row[64 * way +: 64] : 64'd0);
      end
    end else begin
      bias_update_vector = merged_bias_row[64 * update_way_q +: 64];
    end
  end

  // ----------------------------------------------------------------------
  // Tag clear
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_core || cfg_load) begin
      clear_active_q <= 1'b1;
      clear_row_q    <= 8'd0;
    end else if (clear_active_q) begin
      clear_row_q <= clear_row_q + 8'd1;
      if (clear_row_q == 8'd255) begin
        clear_active_q <= 1'b0;
      end
    end
  end

  // The copy pulse counts as clearing, so the AR port closes in the cycle before the clear starts
  assign lookup_clearing = clear_active_q | cfg_load;

  // ----------------------------------------------------------------------
  // Status
  // ----------------------------------------------------------------------

  logic fill_busy;

  always_comb begin
    fill_busy = 1'b0;
    for (int fill = 0; fill < 4; fill++) begin
      fill_busy = fill_busy | (fill_state_q[fill] != FILL_FREE);
    end
  end

  assign lookup_busy = l2_valid_q | l3_valid_q | l4_valid_q | fill_busy | update_first_q | update_second_q |
                       clear_active_q;

endmodule
