// ----------------------------------------------------------------------
// rrq.sv
// Proxima-RRQ read requester top
// ----------------------------------------------------------------------

module rrq #(
  parameter int REPLAY_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // AXI4 read port
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [51:0]  axi_araddr,
  input  logic [7:0]   axi_arid,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic         axi_aruser,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [511:0] axi_rdata,
  output logic [7:0]   axi_rid,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,

  // CXL.cache
  output logic         cxl_d2h_req_valid,
  output logic [4:0]   cxl_d2h_req_opcode,
  output logic [45:0]  cxl_d2h_req_addr,
  output logic [11:0]  cxl_d2h_req_cqid,
  input  logic         cxl_d2h_req_credit,
  input  logic         cxl_h2d_rsp_valid,
  input  logic [3:0]   cxl_h2d_rsp_opcode,
  input  logic [3:0]   cxl_h2d_rsp_state,
  input  logic [11:0]  cxl_h2d_rsp_cqid,
  input  logic         cxl_h2d_data_valid,
  input  logic [11:0]  cxl_h2d_data_cqid,
  input  logic         cxl_h2d_data_poison,
  input  logic [511:0] cxl_h2d_data_data,
  input  logic         cxl_h2d_req_valid,
  input  logic [2:0]   cxl_h2d_req_opcode,
  input  logic [45:0]  cxl_h2d_req_addr,
  input  logic [11:0]  cxl_h2d_req_uqid,
  output logic         cxl_d2h_rsp_valid,
  output logic [4:0]   cxl_d2h_rsp_opcode,
  output logic [11:0]  cxl_d2h_rsp_uqid,

  // local memory port
  output logic         mem_req_valid,
  input  logic         mem_req_ready,
  output logic         mem_req_write,
  output logic [37:0]  mem_req_addr,
  output logic [63:0]  mem_req_wdata,
  output logic [7:0]   mem_req_tag,
  input  logic         mem_rsp_valid,
  output logic         mem_rsp_ready,
  input  logic [7:0]   mem_rsp_tag,
  input  logic         mem_rsp_error,
  input  logic [511:0] mem_rsp_data,

  // register port
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_err
);

  // chains are stitched after placement
  assign scan_out = 8'd0;

  // ====================================================================
  // Nets
  // ====================================================================

  // reset and configuration
  logic              rst_core;
  logic              core_enable;
  logic              enable_pending;
  logic              cfg_load;
  logic              failed_fallback;
  logic              failed_any;
  logic [3:0]        win_enable;
  logic [3:0][23:0]  win_base;
  logic [3:0][23:0]  win_limit;
  logic [3:0][12:0]  win_offset;
  logic [28:0]       table_base;
  logic [7:0]        d2h_credits;
  logic [7:0]        local_limit;
  logic [1:0]        inject_mode;

  // status and events
  logic              core_busy;
  logic              rb_busy;
  logic              ev_ecc_corrected;
  logic              ev_ecc_uncorrected;
  logic              ev_poison;
  logic              ev_go_error;
  logic              ev_mem_error;
  logic              ev_fill_error;
  logic              ev_unsupported;
  logic              ev_flip_done;
  logic              ev_flip_abort;
  logic              ev_wb_error;
  logic              ev_return_fill_fail;
  logic              ev_return_wb_drop;

  // slots
  logic              slot_alloc_valid;
  logic [6:0]        slot_alloc_slot;
  logic [7:0]        slot_alloc_id;
  logic              slot_alloc_last;
  logic              slot_alloc_error;
  logic              slot_free;
  logic              slot_expect_valid;
  logic [6:0]        slot_expect_slot;
  logic [1:0]        slot_expect_kind;

  // split to lookup
  logic              lookup_clearing;
  logic              replay_free_valid;
  logic [4:0]        replay_free_entry;
  logic              replay_reserve;
  logic              new_line_valid;
  logic [51:6]       new_line_address;
  logic [6:0]        new_line_slot;
  logic              new_line_hint;
  logic [4:0]        new_line_entry;
  logic              new_line_accept;
  logic              split_busy;
  logic              window_hit;
  logic [12:0]       window_dpa_high;

  // reissue
  logic              reissue_valid;
  logic [4:0]        reissue_entry;
  logic [6:0]        reissue_slot;
  logic [51:6]       reissue_address;
  logic [12:0]       reissue_dpa_high;
  logic              reissue_in_window;
  logic              reissue_hint;
  logic [1:0]        reissue_outcome;
  logic              reissue_accept;

  // flip compare, allocation and update
  logic [28:0]       lookup_page_l2;
  logic              lookup_advance_l2;
  logic [28:0]       lookup_page_l3;
  logic              flip_match_valid;
  logic [3:0]        flip_match_entry;
  logic [1:0]        flip_match_outcome;
  logic              flip_alloc_valid;
  logic [28:0]       flip_alloc_page;
  logic [51:12]      flip_alloc_host_page;
  logic [1:0]        flip_alloc_way;
  logic              flip_free_valid;
  logic [3:0]        flip_free_entry;
  logic [3:0]        lookup_active_ways;
  logic              bias_update_valid;
  logic [7:0]        bias_update_set;
  logic [1:0]        bias_update_way;
  logic [5:0]        bias_update_page;
  logic [14:0]       bias_update_tag;
  logic              bias_update_clear;
  logic              bias_update_grant;
  logic              bias_update_done;
  logic [63:0]       bias_update_vector;
  logic              bias_update_hit;
  logic [1:0]        bias_update_hit_way;
  logic              bias_update_device;
  logic              bias_update_fill_done;
  logic              bias_update_fill_error;
  logic              return_fill_last;
  logic              failed_vector_valid;
  logic [22:0]       failed_vector;
  logic [7:0]        pinned_query_set;
  logic [3:0]        pinned_ways;
  logic              release_valid;
  logic [3:0]        release_entry;
  logic              release_complete;

  // return to host bias
  logic              snoop_in_window;
  logic [12:0]       snoop_dpa_high;
  logic              lookup_marked;
  logic              lookup_drain_mark;
  logic              reissue_mark;
  logic              replay_marked;
  logic [3:0]        local_waiting;
  logic              local_issued;

  // fills
  logic              fill_request_valid;
  logic [1:0]        fill_request_index;
  logic [37:0]       fill_request_address;
  logic              fill_request_ready;
  logic              fill_done_valid;
  logic [1:0]        fill_done_index;
  logic              fill_done_error;

  // dispatch
  logic              dispatch_local;
  logic              dispatch_host;
  logic              dispatch_error;
  logic              dispatch_park;
  logic [6:0]        dispatch_slot;
  logic [4:0]        dispatch_entry;
  logic [51:6]       dispatch_address;
  logic [12:0]       dispatch_dpa_high;
  logic              dispatch_in_window;
  logic              dispatch_hint;
  logic [1:0]        dispatch_park_reason;
  logic [1:0]        dispatch_park_fill;
  logic [3:0]        dispatch_park_flip;
  logic              local_ready;
  logic              host_ready;
  logic              lookup_busy;
  logic              flip_busy;
  logic              replay_busy;

  // flip requests
  logic              own_request_valid;
  logic [3:0]        own_request_entry;
  logic [5:0]        own_request_line;
  logic [51:6]       own_request_address;
  logic              own_request_ready;
  logic              writeback_request_valid;
  logic [7:0]        writeback_request_tag;
  logic [37:0]       writeback_request_address;
  logic [63:0]       writeback_request_data;
  logic              writeback_request_ready;

  // CXL interface
  logic              d2h_credit_return;
  logic              host_go_valid;
  logic [6:0]        host_go_slot;
  logic              host_go_error;
  logic              own_go_valid;
  logic [3:0]        own_go_entry;
  logic [5:0]        own_go_line;
  logic              own_go_error;
  logic              host_data_valid;
  logic [6:0]        host_data_slot;
  logic              host_data_poison;
  logic [511:0]      host_data_data;
  logic              snoop_valid;
  logic [2:0]        snoop_opcode;
  logic [51:6]       snoop_addr;
  logic [11:0]       snoop_uqid;
  logic              snoop_rsp_valid;
  logic [4:0]        snoop_rsp_opcode;
  logic [11:0]       snoop_rsp_uqid;

  // memory interface
  logic              mem_data_valid;
  logic              mem_data_ready;
  logic [6:0]        mem_data_slot;
  logic              mem_data_error;
  logic [511:0]      mem_data_data;
  logic              fill_rsp_valid;
  logic [1:0]        fill_rsp_index;
  logic              fill_rsp_error;
  logic [511:0]      fill_rsp_data;
  logic              wb_ack_valid;
  logic [3:0]        wb_ack_entry;
  logic              wb_ack_host;
  logic              wb_ack_error;

  // ====================================================================
  // Register port, resets and crossings
  // ====================================================================

  rrq_regs u_regs (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_clk            (cfg_clk),
    .cfg_rst_n          (cfg_rst_n),
    .rst_core           (rst_core),
    .reg_req            (reg_req),
    .reg_ack            (reg_ack),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .reg_err            (reg_err),
    .core_enable        (core_enable),
    .enable_pending     (enable_pending),
    .cfg_load           (cfg_load),
    .win_enable         (win_enable),
    .win_base           (win_base),
    .win_limit          (win_limit),
    .win_offset         (win_offset),
    .table_base         (table_base),
    .d2h_credits        (d2h_credits),
    .local_limit        (local_limit),
    .inject_mode        (inject_mode),
    .core_busy          (core_busy),
    .rb_busy            (rb_busy),
    .failed_fallback    (failed_fallback),
    .failed_any         (failed_any),
    .ev_ecc_corrected   (ev_ecc_corrected),
    .ev_ecc_uncorrected (ev_ecc_uncorrected),
    .ev_poison          (ev_poison),
    .ev_go_error        (ev_go_error),
    .ev_mem_error       (ev_mem_error),
    .ev_fill_error      (ev_fill_error),
    .ev_unsupported     (ev_unsupported),
    .ev_flip_done       (ev_flip_done),
    .ev_flip_abort      (ev_flip_abort),
    .ev_wb_error        (ev_wb_error),
    .ev_return_fill_fail (ev_return_fill_fail),
    .ev_return_wb_drop  (ev_return_wb_drop)
  );

  // ====================================================================
  // AR split and window
  // ====================================================================

  rrq_ar_split u_ar_split (
    .clk               (clk),
    .rst_core          (rst_core),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_arid          (axi_arid),
    .axi_arlen         (axi_arlen),
    .axi_arsize        (axi_arsize),
    .axi_arburst       (axi_arburst),
    .axi_aruser        (axi_aruser),
    .core_enable       (core_enable),
    .slot_alloc_valid  (slot_alloc_valid),
    .slot_alloc_slot   (slot_alloc_slot),
    .slot_alloc_id     (slot_alloc_id),
    .slot_alloc_last   (slot_alloc_last),
    .slot_alloc_error  (slot_alloc_error),
    .slot_free         (slot_free),
    .ev_unsupported    (ev_unsupported),
    .lookup_clearing   (lookup_clearing),
    .replay_free_valid (replay_free_valid),
    .replay_free_entry (replay_free_entry),
    .replay_reserve    (replay_reserve),
    .new_line_valid    (new_line_valid),
    .new_line_address  (new_line_address),
    .new_line_slot     (new_line_slot),
    .new_line_hint     (new_line_hint),
    .new_line_entry    (new_line_entry),
    .new_line_accept   (new_line_accept),
    .split_busy        (split_busy)
  );

  rrq_window u_window (
    .win_enable      (win_enable),
    .win_base        (win_base),
    .win_limit       (win_limit),
    .win_offset      (win_offset),
    .line_address    (new_line_address[51:28]),
    .window_hit      (window_hit),
    .window_dpa_high (window_dpa_high)
  );

  rrq_window u_snoop_window (
    .win_enable      (win_enable),
    .win_base        (win_base),
    .win_limit       (win_limit),
    .win_offset      (win_offset),
    .line_address    (snoop_addr[51:28]),
    .window_hit      (snoop_in_window),
    .window_dpa_high (snoop_dpa_high)
  );

  // ====================================================================
  // Bias lookup, flips and replay
  // ====================================================================

  rrq_bias_cache u_bias_cache (
    .clk                  (clk),
    .rst_core             (rst_core),
    .table_base           (table_base),
    .cfg_load             (cfg_load),
    .enable_pending       (enable_pending),
    .fill_rsp_valid       (fill_rsp_valid),
    .fill_rsp_index       (fill_rsp_index),
    .fill_rsp_error       (fill_rsp_error),
    .fill_rsp_data        (fill_rsp_data),
    .ev_fill_error        (ev_fill_error),
    .lookup_clearing      (lookup_clearing),
    .lookup_busy          (lookup_busy),
    .lookup_marked        (lookup_marked),
    .lookup_drain_mark    (lookup_drain_mark),
    .new_line_valid       (new_line_valid),
    .new_line_address     (new_line_address),
    .new_line_slot        (new_line_slot),
    .new_line_hint        (new_line_hint),
    .new_line_entry       (new_line_entry),
    .new_line_accept      (new_line_accept),
    .window_hit           (window_hit),
    .window_dpa_high      (window_dpa_high),
    .reissue_valid        (reissue_valid),
    .reissue_entry        (reissue_entry),
    .reissue_mark         (reissue_mark),
    .reissue_slot         (reissue_slot),
    .reissue_address      (reissue_address),
    .reissue_dpa_high     (reissue_dpa_high),
    .reissue_in_window    (reissue_in_window),
    .reissue_hint         (reissue_hint),
    .reissue_outcome      (reissue_outcome),
    .reissue_accept       (reissue_accept),
    .lookup_page_l2       (lookup_page_l2),
    .lookup_advance_l2    (lookup_advance_l2),
    .lookup_page_l3       (lookup_page_l3),
    .flip_match_valid     (flip_match_valid),
    .flip_match_entry     (flip_match_entry),
    .flip_match_outcome   (flip_match_outcome),
    .flip_alloc_valid     (flip_alloc_valid),
    .flip_alloc_page      (flip_alloc_page),
    .flip_alloc_host_page (flip_alloc_host_page),
    .flip_alloc_way       (flip_alloc_way),
    .flip_free_valid      (flip_free_valid),
    .lookup_active_ways   (lookup_active_ways),
    .bias_update_valid    (bias_update_valid),
    .bias_update_set      (bias_update_set),
    .bias_update_way      (bias_update_way),
    .bias_update_page     (bias_update_page),
    .bias_update_tag      (bias_update_tag),
    .bias_update_clear    (bias_update_clear),
    .bias_update_grant    (bias_update_grant),
    .bias_update_done     (bias_update_done),
    .bias_update_vector   (bias_update_vector),
    .bias_update_hit      (bias_update_hit),
    .bias_update_hit_way  (bias_update_hit_way),
    .bias_update_device   (bias_update_device),
    .bias_update_fill_done (bias_update_fill_done),
    .bias_update_fill_error (bias_update_fill_error),
    .return_fill_last     (return_fill_last),
    .failed_vector_valid  (failed_vector_valid),
    .failed_vector        (failed_vector),
    .failed_fallback      (failed_fallback),
    .failed_any           (failed_any),
    .pinned_query_set     (pinned_query_set),
    .pinned_ways          (pinned_ways),
    .fill_request_valid   (fill_request_valid),
    .fill_request_index   (fill_request_index),
    .fill_request_address (fill_request_address),
    .fill_request_ready   (fill_request_ready),
    .fill_done_valid      (fill_done_valid),
    .fill_done_index      (fill_done_index),
    .fill_done_error      (fill_done_error),
    .dispatch_local       (dispatch_local),
    .dispatch_host        (dispatch_host),
    .dispatch_error       (dispatch_error),
    .dispatch_park        (dispatch_park),
    .dispatch_slot        (dispatch_slot),
    .dispatch_entry       (dispatch_entry),
    .dispatch_address     (dispatch_address),
    .dispatch_dpa_high    (dispatch_dpa_high),
    .dispatch_in_window   (dispatch_in_window),
    .dispatch_hint        (dispatch_hint),
    .dispatch_park_reason (dispatch_park_reason),
    .dispatch_park_fill   (dispatch_park_fill),
    .dispatch_park_flip   (dispatch_park_flip),
    .local_ready          (local_ready),
    .host_ready           (host_ready)
  );

  rrq_flip_tracker u_flip_tracker (
    .clk                       (clk),
    .rst_core                  (rst_core),
    .table_base                (table_base),
    .cfg_load                  (cfg_load),
    .own_go_valid              (own_go_valid),
    .own_go_entry              (own_go_entry),
    .own_go_line               (own_go_line),
    .own_go_error              (own_go_error),
    .snoop_valid               (snoop_valid),
    .snoop_addr                (snoop_addr),
    .snoop_uqid                (snoop_uqid),
    .snoop_in_window           (snoop_in_window),
    .snoop_dpa_high            (snoop_dpa_high),
    .snoop_rsp_valid           (snoop_rsp_valid),
    .snoop_rsp_opcode          (snoop_rsp_opcode),
    .snoop_rsp_uqid            (snoop_rsp_uqid),
    .wb_ack_valid              (wb_ack_valid),
    .wb_ack_entry              (wb_ack_entry),
    .wb_ack_host               (wb_ack_host),
    .wb_ack_error              (wb_ack_error),
    .ev_flip_done              (ev_flip_done),
    .ev_flip_abort             (ev_flip_abort),
    .ev_wb_error               (ev_wb_error),
    .ev_return_fill_fail       (ev_return_fill_fail),
    .ev_return_wb_drop         (ev_return_wb_drop),
    .lookup_page_l2            (lookup_page_l2),
    .lookup_advance_l2         (lookup_advance_l2),
    .lookup_page_l3            (lookup_page_l3),
    .flip_match_valid          (flip_match_valid),
    .flip_match_entry          (flip_match_entry),
    .flip_match_outcome        (flip_match_outcome),
    .flip_alloc_valid          (flip_alloc_valid),
    .flip_alloc_page           (flip_alloc_page),
    .flip_alloc_host_page      (flip_alloc_host_page),
    .flip_alloc_way            (flip_alloc_way),
    .flip_free_valid           (flip_free_valid),
    .flip_free_entry           (flip_free_entry),
    .lookup_active_ways        (lookup_active_ways),
    .bias_update_valid         (bias_update_valid),
    .bias_update_set           (bias_update_set),
    .bias_update_way           (bias_update_way),
    .bias_update_page          (bias_update_page),
    .bias_update_tag           (bias_update_tag),
    .bias_update_clear         (bias_update_clear),
    .bias_update_grant         (bias_update_grant),
    .bias_update_done          (bias_update_done),
    .bias_update_vector        (bias_update_vector),
    .bias_update_hit           (bias_update_hit),
    .bias_update_hit_way       (bias_update_hit_way),
    .bias_update_device        (bias_update_device),
    .bias_update_fill_done     (bias_update_fill_done),
    .bias_update_fill_error    (bias_update_fill_error),
    .return_fill_last          (return_fill_last),
    .failed_vector_valid       (failed_vector_valid),
    .failed_vector             (failed_vector),
    .lookup_marked             (lookup_marked),
    .replay_marked             (replay_marked),
    .local_waiting             (local_waiting),
    .local_issued              (local_issued),
    .pinned_query_set          (pinned_query_set),
    .pinned_ways               (pinned_ways),
    .release_valid             (release_valid),
    .release_entry             (release_entry),
    .release_complete          (release_complete),
    .own_request_valid         (own_request_valid),
    .own_request_entry         (own_request_entry),
    .own_request_line          (own_request_line),
    .own_request_address       (own_request_address),
    .own_request_ready         (own_request_ready),
    .writeback_request_valid   (writeback_request_valid),
    .writeback_request_tag     (writeback_request_tag),
    .writeback_request_address (writeback_request_address),
    .writeback_request_data    (writeback_request_data),
    .writeback_request_ready   (writeback_request_ready),
    .flip_busy                 (flip_busy)
  );

  rrq_replay_queue #(
    .REPLAY_DEPTH (REPLAY_DEPTH)
  ) u_replay_queue (
    .clk                  (clk),
    .rst_core             (rst_core),
    .replay_free_valid    (replay_free_valid),
    .replay_free_entry    (replay_free_entry),
    .replay_reserve       (replay_reserve),
    .dispatch_local       (dispatch_local),
    .dispatch_host        (dispatch_host),
    .dispatch_error       (dispatch_error),
    .dispatch_park        (dispatch_park),
    .dispatch_slot        (dispatch_slot),
    .dispatch_entry       (dispatch_entry),
    .dispatch_address     (dispatch_address),
    .dispatch_dpa_high    (dispatch_dpa_high),
    .dispatch_in_window   (dispatch_in_window),
    .dispatch_hint        (dispatch_hint),
    .dispatch_park_reason (dispatch_park_reason),
    .dispatch_park_fill   (dispatch_park_fill),
    .dispatch_park_flip   (dispatch_park_flip),
    .fill_done_valid      (fill_done_valid),
    .fill_done_index      (fill_done_index),
    .fill_done_error      (fill_done_error),
    .release_valid        (release_valid),
    .release_entry        (release_entry),
    .release_complete     (release_complete),
    .drain_mark           (lookup_drain_mark),
    .reissue_valid        (reissue_valid),
    .reissue_entry        (reissue_entry),
    .reissue_mark         (reissue_mark),
    .reissue_slot         (reissue_slot),
    .reissue_address      (reissue_address),
    .reissue_dpa_high     (reissue_dpa_high),
    .reissue_in_window    (reissue_in_window),
    .reissue_hint         (reissue_hint),
    .reissue_outcome      (reissue_outcome),
    .reissue_accept       (reissue_accept),
    .replay_marked        (replay_marked),
    .replay_busy          (replay_busy)
  );

  // ====================================================================
  // Request issue
  // ====================================================================

  rrq_issue u_issue (
    .clk                       (clk),
    .rst_core                  (rst_core),
    .mem_req_valid             (mem_req_valid),
    .mem_req_write             (mem_req_write),
    .mem_req_addr              (mem_req_addr),
    .mem_req_wdata             (mem_req_wdata),
    .mem_req_tag               (mem_req_tag),
    .mem_req_ready             (mem_req_ready),
    .cxl_d2h_req_valid         (cxl_d2h_req_valid),
    .cxl_d2h_req_opcode        (cxl_d2h_req_opcode),
    .cxl_d2h_req_addr          (cxl_d2h_req_addr),
    .cxl_d2h_req_cqid          (cxl_d2h_req_cqid),
    .d2h_credit_return         (d2h_credit_return),
    .d2h_credits               (d2h_credits),
    .local_limit               (local_limit),
    .cfg_load                  (cfg_load),
    .slot_expect_valid         (slot_expect_valid),
    .slot_expect_slot          (slot_expect_slot),
    .slot_expect_kind          (slot_expect_kind),
    .mem_data_valid            (mem_data_valid),
    .mem_data_ready            (mem_data_ready),
    .mem_data_slot             (mem_data_slot),
    .core_busy                 (core_busy),
    .local_waiting             (local_waiting),
    .local_issued              (local_issued),
    .dispatch_local            (dispatch_local),
    .dispatch_host             (dispatch_host),
    .dispatch_error            (dispatch_error),
    .dispatch_slot             (dispatch_slot),
    .dispatch_address          (dispatch_address),
    .dispatch_dpa_high         (dispatch_dpa_high),
    .local_ready               (local_ready),
    .host_ready                (host_ready),
    .fill_request_valid        (fill_request_valid),
    .fill_request_index        (fill_request_index),
    .fill_request_address      (fill_request_address),
    .fill_request_ready        (fill_request_ready),
    .flip_alloc_valid          (flip_alloc_valid),
    .own_request_valid         (own_request_valid),
    .own_request_entry         (own_request_entry),
    .own_request_line          (own_request_line),
    .own_request_address       (own_request_address),
    .own_request_ready         (own_request_ready),
    .writeback_request_valid   (writeback_request_valid),
    .writeback_request_tag     (writeback_request_tag),
    .writeback_request_address (writeback_request_address),
    .writeback_request_data    (writeback_request_data),
    .writeback_request_ready   (writeback_request_ready),
    .split_busy                (split_busy),
    .lookup_busy               (lookup_busy),
    .flip_busy                 (flip_busy),
    .replay_busy               (replay_busy)
  );

  // ====================================================================
  // Port interfaces
  // ====================================================================

  rrq_cxl_if u_cxl_if (
    .clk                 (clk),
    .rst_core            (rst_core),
    .cxl_h2d_rsp_valid   (cxl_h2d_rsp_valid),
    .cxl_h2d_rsp_opcode  (cxl_h2d_rsp_opcode),
    .cxl_h2d_rsp_state   (cxl_h2d_rsp_state),
    .cxl_h2d_rsp_cqid    (cxl_h2d_rsp_cqid),
    .cxl_h2d_data_valid  (cxl_h2d_data_valid),
    .cxl_h2d_data_cqid   (cxl_h2d_data_cqid),
    .cxl_h2d_data_poison (cxl_h2d_data_poison),
    .cxl_h2d_data_data   (cxl_h2d_data_data),
    .cxl_h2d_req_valid   (cxl_h2d_req_valid),
    .cxl_h2d_req_opcode  (cxl_h2d_req_opcode),
    .cxl_h2d_req_addr    (cxl_h2d_req_addr),
    .cxl_h2d_req_uqid    (cxl_h2d_req_uqid),
    .cxl_d2h_rsp_valid   (cxl_d2h_rsp_valid),
    .cxl_d2h_rsp_opcode  (cxl_d2h_rsp_opcode),
    .cxl_d2h_rsp_uqid    (cxl_d2h_rsp_uqid),
    .cxl_d2h_req_credit  (cxl_d2h_req_credit),
    .d2h_credit_return   (d2h_credit_return),
    .host_go_valid       (host_go_valid),
    .host_go_slot        (host_go_slot),
    .host_go_error       (host_go_error),
    .own_go_valid        (own_go_valid),
    .own_go_entry        (own_go_entry),
    .own_go_line         (own_go_line),
    .own_go_error        (own_go_error),
    .host_data_valid     (host_data_valid),
    .host_data_slot      (host_data_slot),
    .host_data_poison    (host_data_poison),
    .host_data_data      (host_data_data),
    .snoop_valid         (snoop_valid),
    .snoop_opcode        (snoop_opcode),
    .snoop_addr          (snoop_addr),
    .snoop_uqid          (snoop_uqid),
    .snoop_rsp_valid     (snoop_rsp_valid),
    .snoop_rsp_opcode    (snoop_rsp_opcode),
    .snoop_rsp_uqid      (snoop_rsp_uqid)
  );

  rrq_mem_if u_mem_if (
    .clk            (clk),
    .rst_core       (rst_core),
    .test_enable    (scan_en),
    .mem_rsp_valid  (mem_rsp_valid),
    .mem_rsp_ready  (mem_rsp_ready),
    .mem_rsp_tag    (mem_rsp_tag),
    .mem_rsp_error  (mem_rsp_error),
    .mem_rsp_data   (mem_rsp_data),
    .mem_data_valid (mem_data_valid),
    .mem_data_ready (mem_data_ready),
    .mem_data_slot  (mem_data_slot),
    .mem_data_error (mem_data_error),
    .mem_data_data  (mem_data_data),
    .fill_rsp_valid (fill_rsp_valid),
    .fill_rsp_index (fill_rsp_index),
    .fill_rsp_error (fill_rsp_error),
    .fill_rsp_data  (fill_rsp_data),
    .wb_ack_valid   (wb_ack_valid),
    .wb_ack_entry   (wb_ack_entry),
    .wb_ack_host    (wb_ack_host),
    .wb_ack_error   (wb_ack_error)
  );

  // ====================================================================
  // Return buffer
  // ====================================================================

  rrq_return_buffer u_return_buffer (
    .clk                (clk),
    .rst_core           (rst_core),
    .test_enable        (scan_en),
    .cfg_load           (cfg_load),
    .inject_mode        (inject_mode),
    .slot_alloc_valid   (slot_alloc_valid),
    .slot_alloc_slot    (slot_alloc_slot),
    .slot_alloc_id      (slot_alloc_id),
    .slot_alloc_last    (slot_alloc_last),
    .slot_alloc_error   (slot_alloc_error),
    .slot_free          (slot_free),
    .slot_expect_valid  (slot_expect_valid),
    .slot_expect_slot   (slot_expect_slot),
    .slot_expect_kind   (slot_expect_kind),
    .host_go_valid      (host_go_valid),
    .host_go_slot       (host_go_slot),
    .host_go_error      (host_go_error),
    .host_data_valid    (host_data_valid),
    .host_data_slot     (host_data_slot),
    .host_data_poison   (host_data_poison),
    .host_data_data     (host_data_data),
    .mem_data_valid     (mem_data_valid),
    .mem_data_ready     (mem_data_ready),
    .mem_data_slot      (mem_data_slot),
    .mem_data_error     (mem_data_error),
    .mem_data_data      (mem_data_data),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rid            (axi_rid),
    .axi_rresp          (axi_rresp),
    .axi_rlast          (axi_rlast),
    .rb_busy            (rb_busy),
    .ev_ecc_corrected   (ev_ecc_corrected),
    .ev_ecc_uncorrected (ev_ecc_uncorrected),
    .ev_poison          (ev_poison),
    .ev_go_error        (ev_go_error),
    .ev_mem_error       (ev_mem_error)
  );

endmodule
