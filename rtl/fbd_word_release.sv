// Payload word release, superblock completion and the superblock error flag.
module fbd_word_release
  import fbd_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  header_msg_t [HEADER_SLOTS-1:0]   slot_msg,
  input  logic [HEADER_SLOTS-1:0]          slot_valid,
  input  logic [SLOT_BITS-1:0]             head,
  // residual port position
  input  logic                             res_active,
  input  logic [SLOT_BITS-1:0]             res_slot,
  input  logic [3:0]                       res_k,
  input  logic [6:0]                       res_abs,
  // window and payload buffer
  input  logic                             target_on,
  input  logic [6:0]                       target,
  input  logic                             arrive,
  input  logic [6:0]                       arrive_addr,
  input  logic [6:0]                       write_ptr,
  input  logic [3:0]                       free_error,
  // superblock flags
  input  logic                             flag_valid,
  input  logic [SLOT_BITS-1:0]             flag_slot,
  input  logic                             end_valid,
  input  logic [SLOT_BITS-1:0]             end_slot,
  // results
  output logic                             free,
  output logic [6:0]                       free_ptr,
  output logic [2:0]                       free_count,
  output logic [6:0]                       sb_base,
  output logic                             word_free,
  output logic                             done,
  output logic [15:0]                      done_tag,
  output logic                             done_error
);

  logic [5:0]             words;
  logic [6:0]             free_rel;
  logic                   res_here;
  logic [SUBBLOCKS*OFFSET_BITS-1:0] offsets;
  logic [3:0]             res_k_next;
  logic [5:0]             off_cur;      // word of the sub-block offset
  logic [5:0]             off_next;
  logic [6:0]             cur_rel;
  logic [6:0]             next_rel;
  logic [6:0]             limit;
  logic [6:0]             limit_q;
  logic [6:0]             target_gap;
  logic [6:0]             written;
  logic [6:0]             arrive_gap;
  logic [3:0]             can_free;
  logic [3:0]             freed;
  logic [6:0]             owed;
  logic [6:0]             owed_next;
  logic [HEADER_SLOTS-1:0] flagged;

  assign words = slot_msg[head].words;
  assign free_rel = free_ptr - sb_base;
  assign res_here = (res_slot == head);

  // RELEASE LIMIT
  // Words below the pointer's current word and below the next sub-block's first
  // word are never read again. Offsets never decrease, so the next offset is
  // the lowest of all later ones. The limit only grows within a superblock, so
  // the registered limit of the previous cycle is safe to use. It restarts from
  // zero with each head superblock.
  assign res_k_next = res_k + 4'd1;
  assign offsets = slot_msg[head].offsets;
  assign off_cur = offsets[res_k*OFFSET_BITS + 5 +: 6];
  assign off_next = offsets[res_k_next*OFFSET_BITS + 5 +: 6];
  assign cur_rel = res_active ? (res_abs - sb_base) : {1'b0, off_cur};
  assign next_rel = (res_k == 4'd15) ? {1'b0, words} : {1'b0, off_next};

  always_comb begin
    limit = {1'b0, words};
    if (res_here) begin
      if (cur_rel < limit) begin
        limit = cur_rel;
      end
      if (next_rel < limit) begin
        limit = next_rel;
      end
    end
  end

  // A word is released only below the window's start and never while its read returns. Below
  // its start the window reads only the next sub-block's first words, which lie at or above the
  // next offset's word, so a released word is never read again. Up to four words are released a
  // cycle, so that the words of a gap, which become free all at once, do not hold back the
  // superblock's end. Their word_free pulses follow one a cycle.
  assign target_gap = target - free_ptr;
  assign written = write_ptr - free_ptr;
  assign arrive_gap = arrive_addr - free_ptr;

  for (genvar i = 0; i < 4; i++) begin : g_can_free
    assign can_free[i] = slot_valid[head]
                       & (7'(free_rel + 7'(i)) < limit_q)
                       & (written > 7'(i))
                       & (!target_on | (!target_gap[6] & (target_gap > 7'(i))))
                       & !(arrive & (arrive_gap == 7'(i)));
  end

  assign freed = {&can_free[3:0], &can_free[2:0], &can_free[1:0], can_free[0]};
  assign free_count = 3'(freed[0]) + 3'(freed[1]) + 3'(freed[2]) + 3'(freed[3]);
  assign free = freed[0];
  assign owed_next = owed + {4'd0, free_count};

  // SUPERBLOCK END
  assign done = slot_valid[head] & !res_here & (free_rel == {1'b0, words});
  assign done_tag = slot_msg[head].tag;
  assign done_error = slot_msg[head].error | flagged[head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_ptr <= '0;
      sb_base <= '0;
      word_free <= 1'b0;
      owed <= '0;
      limit_q <= '0;
    end else begin
      limit_q <= (done | !slot_valid[head]) ? 7'd0 : limit;
      free_ptr <= free_ptr + {4'd0, free_count};
      word_free <= owed_next != 7'd0;
      owed <= owed_next - {6'd0, owed_next != 7'd0};
      if (done) begin
        sb_base <= sb_base + {1'b0, words};
      end
    end
  end

  // ERROR FLAGS
  for (genvar s = 0; s < HEADER_SLOTS; s++) begin : g_flag
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flagged[s] <= 1'b0;
      end else if (done && head == SLOT_BITS'(s)) begin
        flagged[s] <= 1'b0;
      end else begin
        flagged[s] <= flagged[s]
                    | (flag_valid & (flag_slot == SLOT_BITS'(s)))
                    | (end_valid & (end_slot == SLOT_BITS'(s)))
                    | (((freed & free_error) != 4'd0) & (head == SLOT_BITS'(s)));
      end
    end
  end

endmodule
