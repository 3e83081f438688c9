// Four-word window on the payload buffer, filled ahead of the residual port.
module fbd_word_window
  import fbd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  // words the residual port waits for
  input  logic                  res_need,
  input  logic [6:0]            res_abs,
  input  logic [6:0]            res_end,        // word of the sub-block's last residual bit
  input  logic                  res_end_known,
  input  logic [1:0]            res_skew,
  input  logic                  res_leaving,    // one of the port's next two fires leaves res_abs
  input  logic                  res_last,       // the port may load in this cycle
  input  logic                  res_moved,      // a load or a word advance in the last cycle
  input  logic                  pend_need,      // first word of the next sub-block
  input  logic [6:0]            pend_abs,
  input  logic [6:0]            pend_end,
  input  logic                  pend_end_known,
  input  logic                  res_load,       // the residual port loads a sub-block
  input  logic                  ahead_need,     // the same, known from its field request
  input  logic [6:0]            ahead_abs,
  input  logic                  field_first,    // the field port reads ahead of the next sub-block's words
  output logic [1:0]            next_skew,      // skew that the next sub-block loads with
  // payload buffer
  input  logic [6:0]            write_ptr,
  input  logic                  fetch,
  input  logic                  arrive,
  input  logic [6:0]            arrive_addr,
  input  logic [255:0]          read_data,
  output logic                  fetch_ok,
  output logic [6:0]            fetch_addr,
  input  logic [6:0]            fetch_next,     // fetch_addr + 1, formed outside
  // reads below the window's start
  output logic                  next_on,        // next start known while the port runs a sub-block
  output logic [6:0]            next_abs,
  input  logic                  behind_ok,
  input  logic [6:0]            behind_addr,
  input  logic                  behind_wanted,
  input  logic [1:0]            behind_slot,
  input  logic                  behind_clear,
  input  logic                  arrive_behind,
  input  logic [1:0]            behind_land,
  input  logic                  skew_back,
  output logic                  arrive_into,    // a slot takes read_data in this cycle
  output logic [1:0]            arrive_into_slot,
  // word release
  input  logic                  free,
  input  logic [6:0]            free_ptr,
  input  logic [2:0]            free_count,
  output logic                  window_on,      // window start of the last cycle
  output logic [6:0]            window_start,
  // window contents
  output logic [3:0][255:0]     slot_data,
  output logic [3:0][6:0]       slot_tag,
  output logic [3:0]            slot_valid
);

  logic       target_on;
  logic [6:0] target;
  logic       target_on_last;
  logic       moved_back;
  logic       restart;
  logic [1:0] target_skew;

  function automatic logic forward(input logic [6:0] later, input logic [6:0] earlier);
    forward = (7'(later - earlier) < 7'd64);
  endfunction

  // TARGET
  // The window starts at the residual port's current word, taken straight from the port's
  // registers so that a word advance frees a slot in the same cycle. While the port is idle
  // the next sub-block's first word stands in for it. The word release compares with the
  // start of the last cycle, which keeps its path short. A released word then still lies
  // below the current start, because the release limit stays below the words that either
  // port will read.
  logic [6:0] target_prev;

  assign target_on = res_need | pend_need;
  assign target = res_need ? res_abs : pend_abs;
  assign target_skew = res_need ? res_skew : next_skew;
  assign moved_back = !forward(target, target_prev);
  assign restart = target_on & (!target_on_last | moved_back);
  assign window_on = target_on_last;
  assign window_start = target_prev;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_on_last <= 1'b0;
      target_prev <= '0;
    end else begin
      target_on_last <= target_on;
      if (target_on) begin
        target_prev <= target;
      end
    end
  end

  // SECOND RANGE
  // While the residual port is inside a sub-block, its words run to res_end and the next
  // sub-block's words follow them in the slots.
  logic [6:0] pend_last;
  logic [6:0] end_word;
  logic       second_on;
  logic [6:0] second_abs;
  logic [6:0] second_last;
  logic [6:0] second_gap;
  logic       jumps;
  logic       held_on;
  logic [6:0] held_abs;

  // The field request moves on when it fires, and the decoded fields reach the window a cycle
  // later, so the request's start is kept in registers until the residual port loads the
  // sub-block. The window uses the registers alone, which keeps its paths short.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_on <= 1'b0;
    end else if (res_load) begin
      held_on <= 1'b0;
    end else if (ahead_need) begin
      held_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (ahead_need) begin
      held_abs <= ahead_abs;
    end
  end

  assign pend_last = pend_end_known ? pend_end : pend_abs + 7'd1;
  assign end_word = !res_need ? pend_last : res_end_known ? res_end : res_abs + 7'd1;
  assign second_on = res_need & res_end_known & (pend_need | held_on);
  assign second_abs = pend_need ? pend_abs : held_abs;
  assign second_last = pend_need ? pend_last : second_abs + 7'd1;
  assign second_gap = second_abs - res_end - 7'd1;
  assign jumps = second_on & (second_gap != 7'd0) & (second_gap < 7'd64);

  // SLOT WRITES
  // A slot takes the window's own reads and, for the next start below the window's start, the
  // reads that fbd_behind_read asks for and any other read of the word it wants.
  logic       arrive_window;  // read data now on read_data is the window's
  logic [1:0] arrive_slot;

  assign next_on = second_on;
  assign next_abs = second_abs;
  assign arrive_into = arrive & (arrive_window | arrive_behind
                                 | (behind_wanted & behind_clear & (arrive_addr == behind_addr)));
  assign arrive_into_slot = arrive_window ? arrive_slot : arrive_behind ? behind_land : behind_slot;

  // The window's reads of the next sub-block's own words wait while the word behind the start or
  // the field request that the next load needs is still to be read.
  logic second_hold;

  assign second_hold = behind_wanted | field_first;

  // FETCH POINTER
  // Words are read in slot order from the window start and never past the end of a
  // sub-block before the start of the next one is known. Of a sub-block whose end is not
  // yet known the window reads only the first two words. A window that moves back or starts
  // again refetches from its first word, because the slots behind the fetch pointer may
  // since have been reused. The increment comes from outside this module, so that
  // synthesis keeps fetch, which waits on the return port, as the last select instead of
  // folding it into the increment's carry chain.
  logic       past_end;
  logic       in_second;
  logic       in_gap;
  logic       first_unread;   // pointer at the next sub-block's first word, not yet in its slot
  logic [1:0] fetch_slot;
  logic [1:0] first_slot;
  logic [1:0] second_slot;
  logic [1:0] target_slot;
  logic       first_room;
  logic       second_room;
  logic [6:0] avail;
  logic       jump;
  logic       lost;           // the port's current word is to be read again
  logic       jump_second;
  logic       present;
  logic       at_end;

  assign past_end = target_on & forward(fetch_addr, end_word + 7'd1);
  assign in_second = past_end & second_on & forward(fetch_addr, second_abs) & !first_unread
                   & forward(second_last, fetch_addr);
  assign in_gap = past_end & second_on & jumps & (!forward(fetch_addr, second_abs) | first_unread);

  // The fetch pointer lies at most four slots past the start, so the window is full when
  // their slots are equal and the pointer is not at the start itself. Both ranges are
  // judged at once and the pointer's range picks one last, which keeps fetch_ok short.
  //
  // A full window still reads one word into the start's own slot when one of the port's next
  // two fires leaves the start, because the read lands there only at the end of the next cycle,
  // after the port's last use of the start. The
  // pointer is then five slots past the start, so no further read is made until the start
  // moves. The port's own registered flag tells that it has, because a read into the start's
  // slot is made only when the move that follows goes forward. Should the port not fire in
  // time, its word is read again (see LOST WORD).
  logic       first_full;
  logic       second_full;
  logic       early_done;     // a read into the start's slot is out and the start has not moved
  logic       early_block;

  assign target_slot = target[1:0] + target_skew;
  assign first_slot = fetch_addr[1:0] + target_skew;
  assign second_slot = fetch_addr[1:0] + next_skew;
  assign first_unread = (fetch_addr == second_abs) & (second_slot != res_end[1:0] + res_skew + 2'd1);
  assign first_full = (first_slot == target_slot) & (fetch_addr != target);
  assign second_full = second_slot == target_slot;
  assign early_block = early_done & !res_moved;
  assign first_room = !early_block & (!first_full | (res_need & res_leaving));
  assign second_room = !early_block & (!second_full | (res_need & res_leaving));
  assign fetch_slot = in_second ? second_slot : first_slot;
  assign avail = write_ptr - fetch_addr;

  // A start that moves back to the next sub-block's first word, as when a sub-block runs past
  // the next one's offset, keeps the pointer when every word from there to the pointer is in
  // its slot or arrives there in this cycle. This is judged in the cycle of the load on the next
  // sub-block's registered start and on the skew that the load takes, once as it is and once as
  // if the read below the window's start that is asked for in this cycle were granted. The grant
  // waits on the window's own request, so it selects between the two in the next cycle.
  logic [6:0] back_span;
  logic [3:0] back_have;      // in its slot or arriving there
  logic [3:0] back_sent;      // asked for below the window's start in this cycle
  logic [1:0] covered;        // as it is, and with the read below the start granted
  logic [1:0] covered_read;
  logic [1:0] kept_each;
  logic       kept;

  assign back_span = fetch_addr - pend_abs;

  for (genvar i = 0; i < 4; i++) begin : g_back
    logic [1:0] slot;
    logic [6:0] word;

    assign word = pend_abs + 7'(i);
    assign slot = word[1:0] + next_skew;
    assign back_have[i] = (back_span <= 7'(i)) | (slot_valid[slot] & (slot_tag[slot] == word))
                        | (arrive_into & (arrive_into_slot == slot) & (arrive_addr == word));
    assign back_sent[i] = behind_ok & (behind_addr == word);
  end

  // The four words below the pointer are those in the slots, so a read in the load cycle
  // leaves room for three. The read request stands in for the read itself, which comes later
  // through the payload buffer's arbitration. A request that a write holds back costs at most
  // a kept pointer, never a wrong one.
  assign covered[0] = pend_need & (&back_have) & (back_span <= 7'd4);
  assign covered[1] = pend_need & (&(back_have | back_sent)) & (back_span <= 7'd4);
  assign covered_read[0] = pend_need & (&back_have) & (back_span <= 7'd3);
  assign covered_read[1] = pend_need & (&(back_have | back_sent)) & (back_span <= 7'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kept_each <= '0;
    end else begin
      kept_each <= {2{res_load & target_on}} & (fetch_ok ? covered_read : covered);
    end
  end

  assign kept = arrive_behind ? kept_each[1] : kept_each[0];

  // Otherwise, when the window makes no read in the load cycle, the pointer goes back to the first
  // of the four words that is missing rather than to the start, since the words below it are in
  // their slots. After a move of four words back, whose first words are read ahead under a new
  // skew, the window so reads on from the first word that was not. In the cycle after the load the
  // window's start is the new start.
  logic [1:0][2:0] first_gone;   // first missing word, counted from the start
  logic [1:0][2:0] gone_each;
  logic [1:0]      resume_each;
  logic            resume_on;

  always_comb begin
    first_gone = {3'd4, 3'd4};
    for (int i = 3; i >= 0; i--) begin
      if (!back_have[i]) begin
        first_gone[0] = 3'(i);
      end
      if (!back_have[i] & !back_sent[i]) begin
        first_gone[1] = 3'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resume_each <= '0;
    end else begin
      resume_each[0] <= res_load & target_on & !fetch_ok & pend_need & !covered[0] & (first_gone[0] != 3'd0);
      resume_each[1] <= res_load & target_on & !fetch_ok & pend_need & !covered[1] & (first_gone[1] != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    gone_each <= first_gone;
  end

  assign resume_on = arrive_behind ? resume_each[1] : resume_each[0];

  assign jump = target_on & ((restart & !kept) | !forward(fetch_addr, target) | lost);
  assign jump_second = target_on & !jump & in_gap & !res_last;
  assign present = (avail != 7'd0) & (avail <= 7'd64);
  assign at_end = target_on & (fetch_addr == end_word) & second_on & jumps & !res_last;
  assign fetch_ok = target_on & !jump & present
                  & (past_end ? in_second & second_room & !second_hold : first_room);

  // A read excludes both jumps, so fetch can be the last select.
  logic [6:0] step_addr;
  logic [6:0] jump_addr;
  logic [6:0] hold_addr;

  assign step_addr = at_end ? second_abs : fetch_next;
  assign jump_addr = resume_on ? target + {4'd0, arrive_behind ? gone_each[1] : gone_each[0]} : target;
  assign hold_addr = jump ? jump_addr : jump_second ? second_abs : fetch_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_addr <= '0;
    end else begin
      fetch_addr <= fetch ? step_addr : hold_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_done <= 1'b0;
    end else begin
      early_done <= (fetch & (past_end ? second_full : first_full)) | (early_block & !jump);
    end
  end

  // LOST WORD
  // The port's current word is read again when the fetch pointer has passed it and it is
  // neither in its slot nor arriving there. This follows only a read into the start's slot
  // that the port did not leave in time. It is judged on registers and acted on a cycle
  // later, which keeps it off the read request path.
  logic cur_held;

  assign cur_held = (slot_valid[target_slot] & (slot_tag[target_slot] == target))
                  | (arrive_into & (arrive_into_slot == target_slot) & (arrive_addr == target));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost <= 1'b0;
    end else begin
      lost <= res_need & forward(fetch_addr, target) & (fetch_addr != target) & !cur_held & !jump;
    end
  end

  // NEXT SKEW
  // The next sub-block keeps the current skew when its first word has already been read under
  // it, as the first two words of a sub-block whose end was not yet known or as words kept after
  // a move back. Otherwise a first word past the word after the current end takes the slot right
  // after the end, and gap words read before the gap was known are given up. The skew is decided
  // here alone and the residual port takes it at the load. No skip is made in a sub-block's last
  // cycle, so the value that a load takes is the one that holds afterwards. The load itself waits
  // on fire, which arrives too late for the pointer. The skew is set while the pointer waits on
  // the current sub-block's last word, before that word is read, so that fetch stays the last
  // select of the pointer. The value does not depend on the read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_skew <= '0;
    end else if (jump_second | at_end) begin
      next_skew <= res_skew - second_gap[1:0];
    end else if (skew_back & !res_last) begin
      next_skew <= res_skew + 2'd1;
    end
  end

  // SLOTS
  // Slot s holds the word whose address plus the skew of its sub-block is s modulo 4, and
  // its tag names the word. Reads for the leading-field port do not load a slot.
  logic       free_q;
  logic [6:0] free_ptr_q;
  logic [2:0] free_count_q;

  // A freed word's slot is released a cycle later, which keeps the release off the paths of
  // the free count. The word is not read again, and its tag recurs only 128 words on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= 1'b0;
    end else begin
      free_q <= free;
    end
  end

  always_ff @(posedge clk) begin
    free_ptr_q <= free_ptr;
    free_count_q <= free_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_window <= 1'b0;
    end else begin
      arrive_window <= fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      arrive_slot <= fetch_slot;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic         load;
    logic         release_word;
    logic         slot_clk;
    logic [255:0] data;
    logic [6:0]   tag;

    assign load = arrive_into & (arrive_into_slot == s[1:0]);
    assign release_word = free_q & (7'(tag - free_ptr_q) < {4'd0, free_count_q});

    fbd_clock_gate u_gate (
      .clk         (clk),
      .enable      (load | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= read_data;
      tag <= arrive_addr;
    end

    assign slot_data[s] = data;
    assign slot_tag[s] = tag;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[s] <= 1'b0;
      end else begin
        slot_valid[s] <= load | (slot_valid[s] & !release_word);
      end
    end
  end

endmodule
