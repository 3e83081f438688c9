// Read arbiter: header fills first, payload reads round-robin over the slices.
module fbd_read_arbiter
  import fbd_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  // read requests from the header unit
  input  logic                fill_valid,
  input  fill_read_t          fill_read,
  output logic                fill_credit,
  input  logic [3:0]          pay_valid,
  input  payload_read_t [3:0] pay_read,
  output logic [3:0]          pay_credit,
  // issue
  input  logic                fabric_lost,       // complete on the return bus only
  input  logic                request_space,     // read-request FIFO not full
  input  logic                list_space,        // destination list not full
  input  logic                fill_space,        // fewer than the fill limit in the list
  output logic                grant,
  output logic [3:0]          grant_entry,       // {fill, slice, pair}
  output logic                request_push,
  output logic [36:0]         request_data,      // {word, fill, pair}
  output logic                queues_empty
);

  // SOURCE QUEUES
  logic                fill_queued;
  fill_read_t          fill_head;
  logic                fill_grant;
  logic [3:0]          pay_queued;
  payload_read_t [3:0] pay_head;
  logic [3:0]          pay_grant;

  fbd_read_queue #(
    .WIDTH ($bits(fill_read_t))
  ) u_fill_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (fill_valid),
    .push_data (fill_read),
    .pop       (fill_grant),
    .valid     (fill_queued),
    .head      (fill_head)
  );

  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_pay_queue
    fbd_read_queue #(
      .WIDTH ($bits(payload_read_t))
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (pay_valid[k]),
      .push_data (pay_read[k]),
      .pop       (pay_grant[k]),
      .valid     (pay_queued[k]),
      .head      (pay_head[k])
    );
  end

  assign queues_empty = !fill_queued && pay_queued == 4'd0;

  // ARBITRATION
  // Rotating priority starts after the last slice granted, so a waiting slice always comes
  // before a second grant to the same one.
  logic       issue_open;
  logic [1:0] last_slice;
  logic [2:0] grant_age;            // cycles since the last payload grant, held at 4
  logic       pay_any;
  logic [1:0] pay_slice;
  logic       pay_spaced;

  assign issue_open = list_space && (fabric_lost || request_space);
  assign fill_grant = issue_open && fill_queued && fill_space;

  always_comb begin
    pay_any = 1'b0;
    pay_slice = last_slice;
    for (int i = 1; i <= NUM_SLICES; i++) begin
      if (!pay_any && pay_queued[2'(last_slice + 2'(i))]) begin
        pay_any = 1'b1;
        pay_slice = 2'(last_slice + 2'(i));
      end
    end
  end

  // A slice granted again within four cycles of its last grant would have its beats held by the
  // return bus's 2-in-4 rule, together with every beat behind them. The repeat waits instead, so
  // that a read from another slice that arrives meanwhile goes first.
  assign pay_spaced = pay_slice != last_slice || grant_age == 3'd4;

  always_comb begin
    pay_grant = '0;
    if (issue_open && !fill_grant && pay_any && pay_spaced) begin
      pay_grant[pay_slice] = 1'b1;
    end
  end

  assign grant = fill_grant || pay_grant != 4'd0;
  assign request_push = grant && !fabric_lost;

  // GRANTED READ
  payload_read_t pay_selected;

  assign pay_selected = pay_head[pay_slice];

  always_comb begin
    if (fill_grant) begin
      grant_entry = {1'b1, 2'b00, 1'b0};
      request_data = {fill_head.group, 3'b000, 1'b1, 1'b0};
    end else begin
      grant_entry = {1'b0, pay_slice, pay_selected.pair};
      request_data = {pay_selected.word, 1'b0, pay_selected.pair};
    end
  end

  // CREDITS AND ROTATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_credit <= 1'b0;
      pay_credit <= '0;
      last_slice <= 2'd3;
      grant_age <= 3'd4;
    end else begin
      fill_credit <= fill_grant;
      pay_credit <= pay_grant;
      if (pay_grant != 4'd0) begin
        last_slice <= pay_slice;
        grant_age <= 3'd0;
      end else if (grant_age != 3'd4) begin
        grant_age <= grant_age + 3'd1;
      end
    end
  end

endmodule
