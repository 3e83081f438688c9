// Residual port of the bit aligner: the payload bit pointer and two pixels a cycle.
module fbd_residual_port
  import fbd_pkg::*;
#(
  localparam int FIELDS = 4 * PIXELS_PER_CYCLE,
  localparam int RES_BITS = FIELDS * MAX_WIDTH,
  localparam int SUB_CYCLES = SUBBLOCKS / PIXELS_PER_CYCLE,
  localparam int T_BITS = $clog2(SUB_CYCLES)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      stall,
  // sub-block contexts
  input  logic [1:0]                ctx_ready,
  input  logic [1:0][7:0]           ctx_start_off,
  input  logic [1:0][6:0]           ctx_start_abs,
  input  logic [1:0][6:0]           ctx_start_left,
  input  logic [1:0][3:0]           ctx_start_cur_sel,
  input  logic [1:0][3:0]           ctx_start_next_sel,
  input  logic [1:0][6:0]           ctx_step,
  input  logic [1:0]                ctx_start_spill,
  input  logic [1:0]                ctx_format,
  output logic                      load,
  output logic                      load_parity,
  // window
  input  logic [3:0][255:0]         slot_data,
  input  logic [3:0][6:0]           slot_tag,
  input  logic [3:0]                slot_valid,
  output logic                      res_need,
  output logic [6:0]                res_abs,
  output logic [6:0]                res_end,     // word of the sub-block's last residual bit
  output logic                      res_end_known,
  output logic [1:0]                res_skew,
  output logic                      res_leaving, // one of the next two fires leaves res_abs
  output logic                      res_last,    // last cycle of a sub-block, a load may follow
  output logic                      res_moved,   // a load or a word advance in the last cycle
  output logic                      pend_need,   // next sub-block, as of the last cycle
  output logic [6:0]                pend_abs,
  input  logic [1:0]                next_skew,   // from the window
  output logic [6:0]                pend_end,
  output logic                      pend_end_known,
  // position for the word release
  output logic                      active,
  output logic [SLOT_BITS-1:0]      pos_slot,
  output logic [3:0]                pos_k,
  // extract stage
  output logic                      ext_valid,
  output logic [RES_BITS-1:0]       ext_bits,
  output logic                      ext_parity,
  output logic [T_BITS-1:0]         ext_t,
  output logic                      ext_format
);

  logic [T_BITS-1:0] t;
  logic [7:0]        ptr_off;
  logic [6:0]        cur_abs;
  logic [6:0]        next_abs;
  logic [6:0]        words_left;
  logic [6:0]        end_abs;
  logic [1:0]        skew;
  logic [3:0]        slot_onehot;
  logic [3:0]        cur_sel;
  logic [3:0]        next_sel;
  logic [6:0]        step;
  logic              spill;       // two pixels reach into the next word
  logic              format;

  logic              cur_ok;
  logic              next_ok;
  logic              fire;
  logic              last;
  logic [8:0]        sum;
  logic [9:0]        sum_ahead;
  logic [3:0]        start_onehot;
  logic [6:0]        start_abs;
  logic [1:0]        start_skew;
  logic              fresh;       // first cycle after a load
  logic [10:0]       end_bits;

  // READINESS
  logic [3:0] cur_match;
  logic [3:0] next_match;

  for (genvar s = 0; s < 4; s++) begin : g_match
    assign cur_match[s] = slot_valid[s] & (slot_tag[s] == cur_abs);
    assign next_match[s] = slot_valid[s] & (slot_tag[s] == next_abs);
  end

  assign cur_ok = (cur_sel == 4'd0) | ((cur_sel & cur_match) != 4'd0);
  assign next_ok = !spill | (next_sel == 4'd0) | ((next_sel & next_match) != 4'd0);

  assign fire = active & !stall & cur_ok & next_ok;
  assign last = fire & (t == T_BITS'(SUB_CYCLES - 1));

  // SUB-BLOCK SEQUENCE
  // A context loads when the port is idle or in the last cycle of a sub-block,
  // and sub-block parity selects the context slot.
  assign load_parity = pos_k[0] ^ active;
  assign load = (!active | last) & ctx_ready[load_parity];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      pos_slot <= '0;
      pos_k <= '0;
      t <= '0;
    end else begin
      active <= load | (active & !last);
      if (last) begin
        {pos_slot, pos_k} <= {pos_slot, pos_k} + (SLOT_BITS + 4)'(1);
      end
      if (load) begin
        t <= '0;
      end else if (fire) begin
        t <= t + T_BITS'(1);
      end
    end
  end

  // BIT POINTER
  // The loop is the pointer add and the word-advance decision on its carry. A second
  // add one step further tells whether the next cycle reaches into the next word.
  assign sum = {1'b0, ptr_off} + {2'b00, step};
  assign sum_ahead = {2'b00, ptr_off} + {2'b00, step, 1'b0};

  assign start_abs = ctx_start_abs[load_parity];
  assign start_onehot = 4'b0001 << 2'(start_abs[1:0] + start_skew);
  assign end_bits = {3'd0, ptr_off} + {1'b0, step, 3'b000} - {10'd0, step != 7'd0};

  // SKEW
  // Slot s holds the word whose address plus the skew of its sub-block is s modulo 4. The
  // window decides each sub-block's skew and holds it until the load.
  function automatic logic [3:0] rotate(input logic [3:0] onehot, input logic [1:0] by);
    rotate = 4'((({onehot, onehot}) << by) >> 4);
  endfunction

  assign start_skew = next_skew;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skew <= '0;
    end else if (load) begin
      skew <= start_skew;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      ptr_off <= ctx_start_off[load_parity];
      cur_abs <= start_abs;
      next_abs <= start_abs + 7'd1;
      words_left <= ctx_start_left[load_parity];
      slot_onehot <= start_onehot;
      cur_sel <= rotate(ctx_start_cur_sel[load_parity], start_skew);
      next_sel <= rotate(ctx_start_next_sel[load_parity], start_skew);
      step <= ctx_step[load_parity];
      spill <= ctx_start_spill[load_parity];
      format <= ctx_format[load_parity];
    end else if (fire) begin
      ptr_off <= sum[7:0];
      spill <= sum[8] ? (sum_ahead > 10'd512) : (sum_ahead > 10'd256);
      if (sum[8]) begin
        cur_abs <= next_abs;
        next_abs <= next_abs + 7'd1;
        words_left <= words_left - 7'd1;
        slot_onehot <= {slot_onehot[2:0], slot_onehot[3]};
        cur_sel <= next_sel;
        next_sel <= {slot_onehot[1:0], slot_onehot[3:2]} & {4{$signed(words_left) > 7'sd2}};
      end
    end
  end

  // The flag tells the window that one of the port's next two fires leaves the current word,
  // because the pointer crosses a word end or, in the sub-block's last cycle, the next sub-block
  // is ready and starts past that word. A spill implies a crossing in the first cycle. A cycle
  // without a fire clears the flag, so that a stalled port does not keep the window reading
  // ahead into its slots.
  function automatic logic past(input logic [6:0] later, input logic [6:0] earlier);
    past = (7'(later - earlier - 7'd1) < 7'd63);
  endfunction

  logic [9:0] sum_third;
  logic       crossing;
  logic       crossing_later;
  logic       moving_on;

  assign sum_third = sum_ahead + {3'b000, step};
  assign crossing = sum[8] ? (sum_ahead >= 10'd512) : (sum_ahead >= 10'd256);
  assign crossing_later = sum[8] ? (sum_third >= 10'd512) : (sum_third >= 10'd256);
  assign moving_on = pend_need & (sum[8] ? past(pend_abs, next_abs) : past(pend_abs, cur_abs));

  always_ff @(posedge clk) begin
    if (load) begin
      res_leaving <= ctx_start_spill[load_parity];
    end else if (fire) begin
      if (t == T_BITS'(SUB_CYCLES - 2)) begin
        res_leaving <= moving_on;
      end else if (t == T_BITS'(SUB_CYCLES - 3)) begin
        res_leaving <= crossing | moving_on;
      end else begin
        res_leaving <= crossing | crossing_later;
      end
    end else begin
      res_leaving <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_moved <= 1'b0;
    end else begin
      res_moved <= load | (fire & sum[8]);
    end
  end

  // The window follows the registers alone, so that its start does not wait on fire.
  assign res_need = active & (cur_sel != 4'd0);
  assign res_abs = cur_abs;
  assign res_end = end_abs;
  assign res_end_known = !fresh;
  assign res_skew = skew;
  assign res_last = active & (t == T_BITS'(SUB_CYCLES - 1));

  // END WORDS
  // A sub-block's end follows from its widths, which may still be in the field stage when it
  // loads. The next sub-block's start is passed to the window a cycle late and its end two
  // cycles late, both from registers, and the end is taken over at the load. A sub-block
  // loaded before its end was formed gets it from the port's own registers in the cycle
  // after the load. A load clears the next sub-block's registers, since it is then another.
  logic [6:0]  next_abs_q;
  logic [7:0]  next_off_q;
  logic [6:0]  next_step_q;
  logic [10:0] next_bits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b0;
      pend_need <= 1'b0;
      pend_end_known <= 1'b0;
    end else begin
      fresh <= load & !pend_end_known;
      pend_need <= ctx_ready[load_parity] & (ctx_start_cur_sel[load_parity] != 4'd0) & !load & !fresh;
      pend_end_known <= pend_need & !load;
    end
  end

  assign next_bits = {3'd0, next_off_q} + {1'b0, next_step_q, 3'b000} - {10'd0, next_step_q != 7'd0};

  always_ff @(posedge clk) begin
    pend_abs <= start_abs;
    next_abs_q <= start_abs;
    next_off_q <= ctx_start_off[load_parity];
    next_step_q <= ctx_step[load_parity];
    pend_end <= next_abs_q + {4'd0, next_bits[10:8]};
  end

  always_ff @(posedge clk) begin
    if (load) begin
      end_abs <= pend_end;
    end else if (fresh) begin
      end_abs <= cur_abs + {4'd0, end_bits[10:8]};
    end
  end

  // EXTRACT STAGE
  // Words beyond the superblock have no select bit, so they read as zero.
  logic [255:0]              cur_word;
  logic [255:0]              next_word;
  logic [RES_BITS+254:0]     span;
  logic [RES_BITS-1:0]       extracted;
  logic                      ext_clk;

  always_comb begin
    cur_word = '0;
    next_word = '0;
    for (int s = 0; s < 4; s++) begin
      cur_word = cur_word | ({256{cur_sel[s]}} & slot_data[s]);
      next_word = next_word | ({256{next_sel[s]}} & slot_data[s]);
    end
  end

  assign span = {next_word[RES_BITS-2:0], cur_word};
  assign extracted = RES_BITS'(span >> ptr_off);

  fbd_clock_gate u_ext_gate (
    .clk         (clk),
    .enable      (fire | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (ext_clk)
  );

  always_ff @(posedge ext_clk) begin
    ext_bits <= extracted;
    ext_parity <= pos_k[0];
    ext_t <= t;
    ext_format <= format;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ext_valid <= 1'b0;
    end else if (!stall) begin
      ext_valid <= fire;
    end
  end

endmodule
