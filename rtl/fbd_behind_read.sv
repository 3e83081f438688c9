// Reads of the next sub-block's first words where they lie below the word window's start.
module fbd_behind_read (
  input  logic                  clk,
  input  logic                  rst_n,
  // next sub-block and window
  input  logic                  next_on,        // next start known while the port runs a sub-block
  input  logic [6:0]            next_abs,
  input  logic [6:0]            window_start,   // window start of the last cycle
  input  logic [1:0]            next_skew,
  input  logic [3:0]            slot_valid,
  input  logic [3:0][6:0]       slot_tag,
  input  logic                  arrive_into,    // a slot takes read_data in this cycle
  input  logic [1:0]            arrive_into_slot,
  // residual port
  input  logic [6:0]            res_end,
  input  logic [1:0]            res_skew,
  input  logic                  res_leaving,
  input  logic                  res_moved,
  input  logic                  res_last,
  // payload buffer
  input  logic [6:0]            arrive_addr,
  input  logic                  behind_fetch,
  output logic                  behind_ok,
  output logic [6:0]            behind_addr,
  // slot writes
  output logic                  behind_wanted,
  output logic [1:0]            behind_slot,
  output logic                  behind_clear,   // no word of the current sub-block is left in that slot
  output logic                  arrive_behind,  // read data now on read_data is this unit's
  output logic [1:0]            behind_land,
  output logic                  skew_back       // the next sub-block takes the slots after the end word
);

  // NEXT START
  // The next start is taken a cycle late into registers of its own, and the window's start follows
  // from its last value and the port's word advance, so that this unit loads none of the window's
  // own paths.
  logic       start_on;
  logic [6:0] start_word;
  logic       behind_on;
  logic [6:0] target;
  logic [6:0] target_span;      // words of the current sub-block from the window's start
  logic [1:0] target_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_on <= 1'b0;
    end else begin
      start_on <= next_on;
    end
  end

  always_ff @(posedge clk) begin
    start_word <= next_abs;
  end

  // A load clears the next start, so the port has only moved on by a word since the last cycle
  assign behind_on = start_on & next_on;
  assign target = window_start + {6'd0, res_moved};
  assign target_span = res_end - target;
  assign target_slot = target[1:0] + res_skew;

  // MOVE OF FOUR WORDS BACK
  // A next start four words below the current end shares its slot with that end word, which the
  // port reads in its last cycle. The next sub-block then takes the slots after the end word, as it
  // would after a gap, and its first three words, all that a raw sub-block there can reach, are
  // read again under that skew, each once the port no longer needs its slot or is leaving it.
  logic       back_four;
  logic [1:0] behind_skew;      // the next skew, or the one it takes in this cycle

  assign back_four = 7'(res_end - start_word) == 7'd4;
  assign skew_back = behind_on & back_four & (next_skew != res_skew + 2'd1);
  assign behind_skew = skew_back ? res_skew + 2'd1 : next_skew;

  // WORDS TO READ
  // The word to read and the one after it are judged in each cycle and registered, and a grant
  // of the first moves the reads on to the second in the next cycle. The grant waits on the
  // window's own request, so it only selects between registers. The second word is read only after
  // a move of four words back, when no word of the new skew is in its slot yet.
  logic [1:0] behind_index;
  logic [1:0] behind_now;       // word to read, counted from the next start
  logic [2:0] count;
  logic [6:0] word;
  logic [1:0] slot;
  logic [1:0] place;            // slot position counted from the window's start
  logic       held;
  logic       clear_first;
  logic       clear_second;
  logic       want_first;
  logic       want_second;
  logic       pair_first;
  logic       pair_second;
  logic [6:0] pair_word;
  logic [1:0] pair_slot;
  logic       pair_clear_first;
  logic       pair_clear_second;

  assign behind_now = behind_index + {1'b0, arrive_behind};
  assign count = {1'b0, behind_now};
  assign word = start_word + {4'd0, count};
  assign slot = word[1:0] + behind_skew;
  assign place = slot - target_slot;
  assign held = (slot_valid[slot] & (slot_tag[slot] == word))
              | (arrive_into & (arrive_into_slot == slot) & (arrive_addr == word));
  assign clear_first = {5'd0, place} > target_span;
  assign clear_second = {5'd0, place + 2'd1} > target_span;
  assign want_first = behind_on & !(skew_back & res_last) & (target_span < 7'd4)
                    & ((count == 3'd0) | (back_four & (count <= 3'd2)))
                    & (7'(target - word - 7'd1) < 7'd4) & !held
                    & (clear_first | (place == 2'd0));
  assign want_second = behind_on & !(skew_back & res_last) & (target_span < 7'd4)
                     & back_four & (count <= 3'd1)
                     & (clear_second | (place == 2'd3));

  // After a move of four words back the count moves on past each word that is in its slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      behind_index <= '0;
    end else if (!behind_on | !back_four) begin
      behind_index <= '0;
    end else if (behind_now != 2'd3) begin
      behind_index <= behind_now + {1'b0, held};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_first <= 1'b0;
      pair_second <= 1'b0;
      arrive_behind <= 1'b0;
    end else begin
      pair_first <= want_first;
      pair_second <= want_second;
      arrive_behind <= behind_fetch;
    end
  end

  always_ff @(posedge clk) begin
    pair_word <= word;
    pair_slot <= slot;
    pair_clear_first <= clear_first;
    pair_clear_second <= clear_second;
  end

  assign behind_wanted = arrive_behind ? pair_second : pair_first;
  assign behind_addr = pair_word + {6'd0, arrive_behind};
  assign behind_slot = pair_slot + {1'b0, arrive_behind};
  assign behind_clear = arrive_behind ? pair_clear_second : pair_clear_first;

  always_ff @(posedge clk) begin
    if (behind_fetch) begin
      behind_land <= behind_slot;
    end
  end

  // A read into the start's slot lands after the port's next two fires, and should the port stall
  // instead, the window reads its word again.
  assign behind_ok = behind_wanted & (behind_clear | res_leaving | res_moved | res_last);

endmodule
