// Lookup request queue, issue to the header cache and miss handling.
module fbd_header_lookup
  import fbd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        invalidate,

  // requests from the top
  input  logic        lkp_valid,
  input  lookup_t     lkp_req,
  output logic        lkp_credit,

  // slot returns
  input  logic [3:0]  hdr_credit,
  input  logic [3:0]  job_retire,

  // cache port
  output logic        issue_go,
  output logic [5:0]  issue_set,
  output logic [20:0] issue_key,
  output logic        s1_valid,
  input  logic        s2_hit,
  output logic        hit_update,
  output logic        capture,

  // fill candidates, one set per evaluated request
  output logic        eval_valid,
  output logic        eval_demand,
  output logic        eval_next,
  output logic        eval_new_group,
  output logic        eval_row,
  output logic [2:0]  eval_layer,
  output logic [20:0] eval_group,
  output logic [20:0] eval_next_group,
  output logic [20:0] eval_row_group,
  output logic [31:0] eval_demand_addr,
  output logic [31:0] eval_next_addr,
  output logic [31:0] eval_row_addr,
  input  logic        demand_ready,
  input  logic [2:0]  demand_slot,
  input  logic        demand_replay,

  // fill beat at the head of the buffer
  input  logic        beat_pending,
  input  logic [2:0]  beat_slot,
  input  logic [2:0]  beat_index,
  input  logic        beat_error,
  input  logic        beat_last,

  // request at the head, to the parser
  output logic        advance,
  output logic [1:0]  head_slice,
  output logic [15:0] head_tag,
  output logic        head_format,
  output logic [63:0] head_qtable,
  output logic [34:0] head_payload_word,
  output logic        head_error
);

  localparam int JOB_SLOTS = 4;

  typedef enum logic [1:0] {
    STAGE_EVAL  = 2'd0,   // cache result registered
    STAGE_MISS  = 2'd1,   // demand fill being matched or allocated
    STAGE_WAIT  = 2'd2,   // waiting for the fill to complete
    STAGE_READY = 2'd3    // header taken from the fill beat
  } stage_t;

  // INPUT QUEUE
  lookup_t    slots [LOOKUP_SLOTS];
  logic [1:0] write_ptr;
  logic [1:0] head_ptr;
  logic [2:0] occupancy;
  logic [1:0] inflight;   // entries in the cache stages
  logic [3:0] slot_clk;

  // A slot's gate opens while it is the free write slot, from registered terms alone, because
  // lkp_valid arrives late from the port and the gate is clocked ahead of the registers.
  for (genvar k = 0; k < LOOKUP_SLOTS; k++) begin : g_slot
    fbd_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write_ptr == 2'(k) && occupancy != 3'(LOOKUP_SLOTS)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[k])
    );

    lookup_t slot;

    always_ff @(posedge slot_clk[k]) begin
      slot <= lkp_req;
    end

    assign slots[k] = slot;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  lookup_t    issue_req;              // only slice, layer and index are issued
  /* verilator lint_on UNUSEDSIGNAL */
  lookup_t    head_req;
  logic [1:0] issue_slot;

  assign issue_slot = head_ptr + inflight;
  assign issue_req = slots[issue_slot];
  assign head_req = slots[head_ptr];

  // STAGE STATE
  logic       s2_valid;
  stage_t     s2_state;
  logic [1:0] s2_slice;
  logic [2:0] s2_beat;
  logic [2:0] wait_slot;
  logic       s2_captured;
  logic       s2_fill_error;
  logic [1:0] s1_slice;
  logic [2:0] s1_beat;

  logic       stage_open;
  logic       squash;
  logic       replay;
  logic       wait_done;
  logic       unissued;

  // ISSUE
  logic [SLOT_BITS:0] header_slots [NUM_SLICES];
  logic [2:0] jobs_held [NUM_SLICES];
  logic [3:0] slot_free;

  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_free
    assign slot_free[k] = header_slots[k] != '0 && jobs_held[k] != 3'(JOB_SLOTS);
  end

  assign unissued = occupancy != {1'b0, inflight};
  assign stage_open = !s2_valid || s2_state == STAGE_EVAL || s2_state == STAGE_READY;
  assign issue_go = unissued && stage_open && slot_free[issue_req.slice];
  assign issue_set = issue_req.index[5:0];
  assign issue_key = {issue_req.layer, issue_req.index[23:6]};

  // A miss in evaluation cancels the request behind it and the one being issued.
  assign squash = s2_valid && s2_state == STAGE_EVAL && !s2_hit;
  assign advance = s2_valid && ((s2_state == STAGE_EVAL && s2_hit) || s2_state == STAGE_READY);
  assign hit_update = s2_valid && s2_state == STAGE_EVAL && s2_hit;

  // MISS WAIT
  // No lookup is issued while waiting, so a pending fill beat is written in this cycle.
  assign capture = s2_valid && s2_state == STAGE_WAIT && beat_pending && beat_slot == wait_slot && beat_index == s2_beat;
  assign wait_done = beat_pending && beat_last && beat_slot == wait_slot;
  assign replay = s2_valid && ((s2_state == STAGE_MISS && demand_replay) || (s2_state == STAGE_WAIT && wait_done && !s2_captured && !capture));

  // PIPELINE REGISTERS
  always_ff @(posedge clk) begin
    s1_slice <= issue_req.slice;
    s1_beat <= issue_req.index[2:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s2_state <= STAGE_EVAL;
      s2_slice <= 2'd0;
      s2_beat <= 3'd0;
      wait_slot <= 3'd0;
      s2_captured <= 1'b0;
      s2_fill_error <= 1'b0;
    end else begin
      s1_valid <= issue_go && !squash;

      if (!s2_valid || advance) begin
        s2_valid <= s1_valid;
        s2_state <= STAGE_EVAL;
        s2_slice <= s1_slice;
        s2_beat <= s1_beat;
        s2_captured <= 1'b0;
        s2_fill_error <= 1'b0;
      end else begin
        if (s2_state == STAGE_EVAL) begin
          s2_state <= STAGE_MISS;
        end else if (s2_state == STAGE_MISS) begin
          if (demand_replay) begin
            s2_valid <= 1'b0;
          end else if (demand_ready) begin
            s2_state <= STAGE_WAIT;
            wait_slot <= demand_slot;
          end
        end else begin
          if (capture) begin
            s2_captured <= 1'b1;
            s2_fill_error <= beat_error;
          end
          if (wait_done) begin
            if (s2_captured || capture) begin
              s2_state <= STAGE_READY;
            end else begin
              s2_valid <= 1'b0;
            end
          end
        end
      end
    end
  end

  // QUEUE POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 2'd0;
      head_ptr <= 2'd0;
      occupancy <= 3'd0;
      inflight <= 2'd0;
      lkp_credit <= 1'b0;
    end else begin
      write_ptr <= write_ptr + 2'(lkp_valid);
      head_ptr <= head_ptr + 2'(advance);
      occupancy <= occupancy + 3'(lkp_valid) - 3'(advance);
      lkp_credit <= advance;
      if (squash) begin
        inflight <= 2'd1;
      end else if (replay) begin
        inflight <= 2'd0;
      end else begin
        inflight <= inflight + 2'(issue_go) - 2'(advance);
      end
    end
  end

  // SLOT CREDITS
  // Header slots and payload job entries are taken at issue and given back when a
  // request is cancelled, so a request in the cache stages always has both.
  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_credit
    logic take;
    logic give_back;

    assign take = issue_go && !squash && issue_req.slice == 2'(k);
    assign give_back = (squash && s1_valid && s1_slice == 2'(k)) || (replay && s2_slice == 2'(k));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        header_slots[k] <= (SLOT_BITS + 1)'(HEADER_SLOTS);
        jobs_held[k] <= 3'd0;
      end else begin
        header_slots[k] <= header_slots[k] + (SLOT_BITS + 1)'(hdr_credit[k]) + (SLOT_BITS + 1)'(give_back) - (SLOT_BITS + 1)'(take);
        jobs_held[k] <= jobs_held[k] + 3'(take) - 3'(give_back) - 3'(job_retire[k]);
      end
    end
  end

  // PREFETCH TRACKING
  logic [7:0]  layer_seen;
  logic [20:0] last_group [NUM_LAYERS];
  logic [11:0] last_y [NUM_LAYERS];
  logic [20:0] group;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0] row_index;             // group bits only
  logic [34:0] row_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        new_group;
  logic        new_row;

  assign eval_valid = s2_valid && s2_state == STAGE_EVAL;
  assign eval_demand = !s2_hit;
  assign eval_layer = head_req.layer;
  assign group = head_req.index[23:3];
  assign row_index = {1'b0, head_req.index} + {13'd0, head_req.pitch};
  assign row_word = head_req.header_word + {23'd0, head_req.pitch};

  assign new_group = !layer_seen[head_req.layer] || last_group[head_req.layer] != group;
  assign new_row = !layer_seen[head_req.layer] || last_y[head_req.layer] != head_req.y;

  // Prefetches that would wrap the 24-bit index are skipped, because the header
  // address does not wrap with it.
  assign eval_next = new_group && group != 21'h1FFFFF;
  assign eval_new_group = eval_valid && new_group;
  assign eval_row = new_row && !row_index[24] && head_req.pitch != 12'd0;
  assign eval_group = group;
  assign eval_next_group = group + 21'd1;
  assign eval_row_group = row_index[23:3];
  assign eval_demand_addr = head_req.header_word[34:3];
  assign eval_next_addr = head_req.header_word[34:3] + 32'd1;
  assign eval_row_addr = row_word[34:3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layer_seen <= 8'd0;
    end else if (invalidate) begin
      layer_seen <= 8'd0;
    end else if (eval_valid) begin
      layer_seen[head_req.layer] <= 1'b1;
    end
  end

  for (genvar k = 0; k < NUM_LAYERS; k++) begin : g_layer
    logic layer_clk;

    fbd_clock_gate u_gate (
      .clk         (clk),
      .enable      ((eval_valid && head_req.layer == 3'(k)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (layer_clk)
    );

    logic [20:0] layer_group;
    logic [11:0] layer_y;

    always_ff @(posedge layer_clk) begin
      layer_group <= group;
      layer_y <= head_req.y;
    end

    assign last_group[k] = layer_group;
    assign last_y[k] = layer_y;
  end

  // HEAD REQUEST
  assign head_slice = head_req.slice;
  assign head_tag = head_req.tag;
  assign head_format = head_req.format;
  assign head_qtable = head_req.qtable;
  assign head_payload_word = head_req.payload_word;
  assign head_error = head_req.error || s2_fill_error;

endmodule
