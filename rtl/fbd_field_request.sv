// Leading-field requests, one sub-block at a time in payload order.
module fbd_field_request
  import fbd_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  header_msg_t [HEADER_SLOTS-1:0]   slot_msg,
  input  logic [HEADER_SLOTS-1:0]          slot_valid,
  input  logic [SLOT_BITS-1:0]             head,
  input  logic [6:0]                       sb_base,       // first word of the head superblock
  input  logic [6:0]                       write_ptr,     // payload words written, modulo 128
  input  logic                             lf_fire,
  output logic                             req_valid,
  output logic                             req_fresh,     // first cycle of a request
  output logic [SLOT_BITS-1:0]             req_slot,
  output logic                             req_parity,
  output logic                             req_raw,
  output logic                             req_plane,
  output logic                             req_size_error,
  output logic [6:0]                       req_abs,
  output logic [6:0]                       req_next_abs,
  output logic [4:0]                       req_byte,
  output logic [3:0]                       req_cur_sel,
  output logic [3:0]                       req_next_sel,
  output logic [7:0]                       req_start_off,
  output logic [6:0]                       req_start_abs,
  output logic [6:0]                       req_start_left,
  output logic [3:0]                       req_start_cur_sel,
  output logic [3:0]                       req_start_next_sel,
  output logic [7:0]                       req_spill_limit, // widest width sum that stays in the first word
  output logic [14:0]                      req_room      // bits left after the leading fields
);

  logic [SLOT_BITS-1:0]   lf_slot;
  logic [3:0]             lf_k;
  logic                   present;
  logic                   sel_load;
  logic                   sel_move;
  logic [3:0]             lf_k_next;
  logic [6:0]             lf_base;
  logic                   sel_clk;
  logic                   req_clk;

  logic                   sel_valid;
  logic [SLOT_BITS-1:0]   sel_slot;
  logic                   sel_parity;
  logic [OFFSET_BITS-1:0] sel_off;
  logic [5:0]             sel_words;
  logic [6:0]             sel_base;
  logic                   sel_raw;
  logic                   sel_plane;
  logic                   sel_size_error;
  logic                   sel_need_cur;
  logic                   sel_need_next;
  logic [13:0]            sel_start_rel;

  // POSITION
  // A slice that has run dry starts its next superblock only once all W of its words are in.
  // At a start the port still holds every slice's full credit of reads, so a slice that began
  // on its first word would run with no data in hand until that backlog clears.
  logic       cold_start;
  logic [6:0] arrived;

  assign arrived = write_ptr - sb_base;
  assign cold_start = lf_slot == head && lf_k == 4'd0 && arrived < {1'b0, slot_msg[head].words};
  assign present = slot_valid[lf_slot] && !cold_start;
  assign sel_move = sel_valid & (!req_valid | lf_fire);
  assign sel_load = present & (!sel_valid | sel_move);
  assign lf_k_next = lf_k + 4'd1;
  assign lf_base = (lf_slot == head) ? sb_base : sb_base + {1'b0, slot_msg[head].words};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lf_slot <= '0;
      lf_k <= '0;
      sel_valid <= 1'b0;
      req_valid <= 1'b0;
      req_fresh <= 1'b0;
    end else begin
      req_fresh <= sel_move;
      if (sel_load) begin
        {lf_slot, lf_k} <= {lf_slot, lf_k} + (SLOT_BITS + 4)'(1);
      end
      sel_valid <= sel_load | (sel_valid & !sel_move);
      req_valid <= sel_move | (req_valid & !lf_fire);
    end
  end

  // FIELD SELECT STAGE
  logic [OFFSET_BITS-1:0] off;
  logic [OFFSET_BITS-1:0] off_next;
  logic                   raw;
  logic                   plane;
  logic [6:0]             lead_bits;
  logic                   size_error;

  logic [SUBBLOCKS*OFFSET_BITS-1:0] offsets;
  logic [2*SUBBLOCKS-1:0]           modes;
  logic [1:0]                       mode;

  assign offsets = slot_msg[lf_slot].offsets;
  assign modes = slot_msg[lf_slot].modes;
  assign off = offsets[lf_k*OFFSET_BITS +: OFFSET_BITS];
  assign off_next = offsets[lf_k_next*OFFSET_BITS +: OFFSET_BITS];
  assign mode = modes[2*lf_k +: 2];

  // Sizes of sub-blocks 0 to 14 follow from the offsets, which are exact while T is at most 1024
  logic [OFFSET_BITS-1:0] size;

  assign size = (lf_k == 4'd15) ? {3'd0, slot_msg[lf_slot].last_size} : off_next - off;

  fbd_mode_decode u_mode (
    .mode       (mode),
    .size       (size),
    .raw        (raw),
    .plane      (plane),
    .lead_bits  (lead_bits),
    .size_error (size_error)
  );

  fbd_clock_gate u_sel_gate (
    .clk         (clk),
    .enable      (sel_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sel_clk)
  );

  always_ff @(posedge sel_clk) begin
    sel_slot <= lf_slot;
    sel_parity <= lf_k[0];
    sel_off <= off;
    sel_words <= slot_msg[lf_slot].words;
    sel_base <= lf_base;
    sel_raw <= raw;
    sel_plane <= plane;
    sel_size_error <= size_error;
    sel_need_cur <= (lead_bits != 7'd0);
    sel_need_next <= ({1'b0, off[4:0], 3'b000} + {2'b00, lead_bits}) > 9'd256;
    sel_start_rel <= {off, 3'b000} + {7'd0, lead_bits};
  end

  // REQUEST STAGE
  logic [5:0]             lf_rel;
  logic [6:0]             lf_abs;
  logic [6:0]             lf_next_abs;
  logic                   in_cur;
  logic                   in_next;
  logic [3:0]             cur_onehot;
  logic [3:0]             next_onehot;
  logic [6:0]             start_abs;
  logic [6:0]             start_left;
  logic [3:0]             start_onehot;
  logic [3:0]             start_next_onehot;

  // Leading-field words
  assign lf_rel = sel_off[10:5];
  assign lf_abs = sel_base + {1'b0, lf_rel};
  assign lf_next_abs = lf_abs + 7'd1;
  assign in_cur = (lf_rel < sel_words);
  assign in_next = ({1'b0, lf_rel} + 7'd1 < {1'b0, sel_words});

  // First residual word
  assign start_abs = sel_base + {1'b0, sel_start_rel[13:8]};
  assign start_left = {1'b0, sel_words} - {1'b0, sel_start_rel[13:8]};

  always_comb begin
    cur_onehot = '0;
    cur_onehot[lf_abs[1:0]] = 1'b1;
    next_onehot = {cur_onehot[2:0], cur_onehot[3]};
    start_onehot = '0;
    start_onehot[start_abs[1:0]] = 1'b1;
    start_next_onehot = {start_onehot[2:0], start_onehot[3]};
  end

  fbd_clock_gate u_req_gate (
    .clk         (clk),
    .enable      (sel_move | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (req_clk)
  );

  always_ff @(posedge req_clk) begin
    req_slot <= sel_slot;
    req_parity <= sel_parity;
    req_raw <= sel_raw;
    req_plane <= sel_plane;
    req_size_error <= sel_size_error;
    req_abs <= lf_abs;
    req_next_abs <= lf_next_abs;
    req_byte <= sel_off[4:0];
    req_cur_sel <= cur_onehot & {4{in_cur & sel_need_cur}};
    req_next_sel <= next_onehot & {4{in_next & sel_need_next}};
    req_start_off <= sel_start_rel[7:0];
    req_start_abs <= start_abs;
    req_start_left <= start_left;
    req_start_cur_sel <= start_onehot & {4{$signed(start_left) > 7'sd0}};
    req_start_next_sel <= start_next_onehot & {4{$signed(start_left) > 7'sd1}};
    req_spill_limit <= 8'((9'd256 - {1'b0, sel_start_rel[7:0]}) >> 1);
    req_room <= {1'b0, sel_words, 8'd0} - {1'b0, sel_start_rel};
  end

  // LOOKAHEAD BOUND
  // The leading fields run at most one superblock ahead of the head, which lf_base relies on.
`ifdef VERILATOR
  // Checks start once reset has acted, so a random start state is not judged
  logic rst_n_seen;

  initial begin
    rst_n_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      rst_n_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !rst_n_seen) lf_slot == head || lf_slot == head + SLOT_BITS'(1));
`endif

endmodule
