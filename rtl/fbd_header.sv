// Header unit partition: header cache, parser, fills and payload read issue.
module fbd_header
  import fbd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,      // chains are stitched in the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,
  // lookup requests, at most LOOKUP_SLOTS (4) outstanding, one credit back per request taken
  input  logic        lkp_valid,
  input  lookup_t     lkp_req,
  output logic        lkp_credit,
  input  logic        invalidate,     // one-cycle pulse: drop every line, cancel outstanding fills
  // read requests; the arbiter holds READ_SLOTS (2) per source and returns a credit per grant
  output logic        fill_valid,
  output fill_read_t  fill_read,
  input  logic        fill_credit,
  output logic [3:0]  pay_valid,
  output payload_read_t [3:0] pay_read,
  input  logic [3:0]  pay_credit,
  // return bus (header fill beats, in fill issue order)
  input  logic        ret_valid,
  input  logic [255:0] ret_data,
  input  logic        ret_error,
  output logic        ret_credit,     // one fill-buffer entry freed (FILL_SLOTS = 2 initial credits in the top)
  // header messages: west group for slices 0 and 1, east group for slices 2 and 3
  output logic [1:0]  hdr_west_valid,
  output header_msg_t hdr_west_msg,
  output logic [1:0]  hdr_east_valid,
  output header_msg_t hdr_east_msg,
  input  logic [3:0]  hdr_credit,     // from slice k, registered in the top
  input  logic [3:0]  word_free       // from slice k, registered in the top
);

  // LOCAL RESET
  // The reset port drives one register, and its copy fans out to the header unit's registers with a
  // whole cycle, since the port itself has only the partition's share of the period.
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  assign scan_out = 4'd0;

  // INVALIDATE
  logic invalidate_q;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      invalidate_q <= 1'b0;
    end else begin
      invalidate_q <= invalidate;
    end
  end

  // LOOKUP
  logic        issue_go;
  logic [5:0]  issue_set;
  logic [20:0] issue_key;
  logic        s1_valid;
  logic        s2_hit;
  logic        hit_update;
  logic        capture;
  logic        eval_valid;
  logic        eval_demand;
  logic        eval_next;
  logic        eval_new_group;
  logic        eval_row;
  logic [2:0]  eval_layer;
  logic [20:0] eval_group;
  logic [20:0] eval_next_group;
  logic [20:0] eval_row_group;
  logic [31:0] eval_demand_addr;
  logic [31:0] eval_next_addr;
  logic [31:0] eval_row_addr;
  logic        demand_ready;
  logic [2:0]  demand_slot;
  logic        demand_replay;
  logic        fill_write;
  logic        fill_pending;
  logic [2:0]  beat_slot;
  logic [2:0]  beat_index;
  logic        beat_error;
  logic        beat_last;
  logic        advance;
  logic [1:0]  head_slice;
  logic [15:0] head_tag;
  logic        head_format;
  logic [63:0] head_qtable;
  logic [34:0] head_payload_word;
  logic        head_error;
  logic [3:0]  job_retire;

  fbd_header_lookup u_lookup (
    .clk               (clk),
    .rst_n             (local_rst_n),
    .scan_en           (scan_en),
    .invalidate        (invalidate_q),
    .lkp_valid         (lkp_valid),
    .lkp_req           (lkp_req),
    .lkp_credit        (lkp_credit),
    .hdr_credit        (hdr_credit),
    .job_retire        (job_retire),
    .issue_go          (issue_go),
    .issue_set         (issue_set),
    .issue_key         (issue_key),
    .s1_valid          (s1_valid),
    .s2_hit            (s2_hit),
    .hit_update        (hit_update),
    .capture           (capture),
    .eval_valid        (eval_valid),
    .eval_demand       (eval_demand),
    .eval_next         (eval_next),
    .eval_new_group    (eval_new_group),
    .eval_row          (eval_row),
    .eval_layer        (eval_layer),
    .eval_group        (eval_group),
    .eval_next_group   (eval_next_group),
    .eval_row_group    (eval_row_group),
    .eval_demand_addr  (eval_demand_addr),
    .eval_next_addr    (eval_next_addr),
    .eval_row_addr     (eval_row_addr),
    .demand_ready      (demand_ready),
    .demand_slot       (demand_slot),
    .demand_replay     (demand_replay),
    .beat_pending      (fill_pending),
    .beat_slot         (beat_slot),
    .beat_index        (beat_index),
    .beat_error        (beat_error),
    .beat_last         (beat_last),
    .advance           (advance),
    .head_slice        (head_slice),
    .head_tag          (head_tag),
    .head_format       (head_format),
    .head_qtable       (head_qtable),
    .head_payload_word (head_payload_word),
    .head_error        (head_error)
  );

  // CACHE
  logic [191:0] s2_header;
  logic [5:0]   fill_set;
  logic [20:0]  fill_key;
  logic [191:0] fill_data;
  logic         fill_way;
  logic         install;
  logic [2:0]   install_group;
  logic [7:0]   install_ways;
  logic         fill_row;

  fbd_header_cache u_cache (
    .clk           (clk),
    .rst_n         (local_rst_n),
    .scan_en       (scan_en),
    .invalidate    (invalidate_q),
    .issue_go      (issue_go),
    .issue_set     (issue_set),
    .issue_key     (issue_key),
    .s1_valid      (s1_valid),
    .hit_update    (hit_update),
    .new_group     (eval_new_group),
    .capture       (capture),
    .s2_hit        (s2_hit),
    .s2_header     (s2_header),
    .fill_pending  (fill_pending),
    .fill_set      (fill_set),
    .fill_key      (fill_key),
    .fill_row      (fill_row),
    .fill_data     (fill_data),
    .fill_write    (fill_write),
    .fill_way      (fill_way),
    .install       (install),
    .install_group (install_group),
    .install_ways  (install_ways)
  );

  // FILLS
  fbd_header_fill u_fill (
    .clk              (clk),
    .rst_n            (local_rst_n),
    .scan_en          (scan_en),
    .invalidate       (invalidate_q),
    .eval_valid       (eval_valid),
    .eval_demand      (eval_demand),
    .eval_next        (eval_next),
    .eval_row         (eval_row),
    .eval_layer       (eval_layer),
    .eval_group       (eval_group),
    .eval_next_group  (eval_next_group),
    .eval_row_group   (eval_row_group),
    .eval_demand_addr (eval_demand_addr),
    .eval_next_addr   (eval_next_addr),
    .eval_row_addr    (eval_row_addr),
    .demand_ready     (demand_ready),
    .demand_slot      (demand_slot),
    .demand_replay    (demand_replay),
    .fill_valid       (fill_valid),
    .fill_read        (fill_read),
    .fill_credit      (fill_credit),
    .ret_valid        (ret_valid),
    .ret_data         (ret_data),
    .ret_error        (ret_error),
    .ret_credit       (ret_credit),
    .fill_pending     (fill_pending),
    .fill_set         (fill_set),
    .fill_key         (fill_key),
    .fill_data        (fill_data),
    .fill_write       (fill_write),
    .fill_way         (fill_way),
    .install          (install),
    .install_group    (install_group),
    .install_ways     (install_ways),
    .fill_row         (fill_row),
    .beat_slot        (beat_slot),
    .beat_index       (beat_index),
    .beat_error       (beat_error),
    .beat_last        (beat_last)
  );

  // PARSER
  logic [3:0]  job_push;
  logic [34:0] job_word;
  logic [5:0]  job_words;

  fbd_header_parser u_parser (
    .clk            (clk),
    .rst_n          (local_rst_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .slice          (head_slice),
    .tag            (head_tag),
    .format         (head_format),
    .qtable         (head_qtable),
    .payload_word   (head_payload_word),
    .error          (head_error),
    .header         (s2_header),
    .hdr_west_valid (hdr_west_valid),
    .hdr_west_msg   (hdr_west_msg),
    .hdr_east_valid (hdr_east_valid),
    .hdr_east_msg   (hdr_east_msg),
    .job_push       (job_push),
    .job_word       (job_word),
    .job_words      (job_words)
  );

  // PAYLOAD ISSUE
  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_payload
    fbd_header_payload u_payload (
      .clk        (clk),
      .rst_n      (local_rst_n),
      .scan_en    (scan_en),
      .job_push   (job_push[k]),
      .job_word   (job_word),
      .job_words  (job_words),
      .job_retire (job_retire[k]),
      .word_free  (word_free[k]),
      .pay_valid  (pay_valid[k]),
      .pay_read   (pay_read[k]),
      .pay_credit (pay_credit[k])
    );
  end

  // HIT LATENCY
`ifdef VERILATOR
  // Checks start once reset has acted, so a random start state is not judged
  logic local_rst_n_seen;

  initial begin
    local_rst_n_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!local_rst_n) begin
      local_rst_n_seen <= 1'b1;
    end
  end

  // A request that enters the queue (edge 3) as the only request not yet issued, with no
  // miss waiting ahead of it and a free header slot for its slice, must be in the message
  // register 4 edges later (edge 7), unless a miss is found in the cache stages meanwhile.
  // The check runs at edge 7 and looks back, so that a late message fails it.
  property hit_latency;
    @(posedge clk) disable iff (!local_rst_n || !local_rst_n_seen)
      ($past(lkp_valid, 5)
       && $past(local_rst_n, 5)
       && $past(u_lookup.occupancy == {1'b0, u_lookup.inflight} + 3'd1, 4)
       && $past(u_lookup.stage_open, 4)
       && $past(u_lookup.slot_free[u_lookup.issue_req.slice], 4)
       && !$past(u_lookup.squash, 4)
       && !$past(u_lookup.squash, 3)
       && !$past(u_lookup.squash, 2))
      |->
      ($past(lkp_req.slice, 5) == 2'd0 && hdr_west_valid[0] && hdr_west_msg.tag == $past(lkp_req.tag, 5))
      || ($past(lkp_req.slice, 5) == 2'd1 && hdr_west_valid[1] && hdr_west_msg.tag == $past(lkp_req.tag, 5))
      || ($past(lkp_req.slice, 5) == 2'd2 && hdr_east_valid[0] && hdr_east_msg.tag == $past(lkp_req.tag, 5))
      || ($past(lkp_req.slice, 5) == 2'd3 && hdr_east_valid[1] && hdr_east_msg.tag == $past(lkp_req.tag, 5));
  endproperty

  hit_latency_check: assert property (hit_latency);

  // Clock gates that open on registered terms must be open for every load they serve.
  lookup_gate_check: assert property (@(posedge clk) disable iff (!local_rst_n || !local_rst_n_seen)
    lkp_valid |-> u_lookup.occupancy != 3'(LOOKUP_SLOTS));
  beat_gate_check: assert property (@(posedge clk) disable iff (!local_rst_n || !local_rst_n_seen)
    ret_valid |-> u_fill.buffered != 2'd2);

  for (genvar j = 0; j < 8; j++) begin : g_entry_gate_check
    assert property (@(posedge clk) disable iff (!local_rst_n || !local_rst_n_seen)
      u_fill.entry_write[j] |-> u_fill.g_entry[j].entry_open);
  end
`endif

endmodule
