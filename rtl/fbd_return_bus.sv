// Return bus: one beat a cycle from the return buffer to its destination, in burst issue order.
module fbd_return_bus
  import fbd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         fabric_lost,       // complete every burst with zero beats flagged as errors
  // destination list
  input  logic         head_valid,
  input  logic [3:0]   head,              // {fill, slice, pair}
  output logic         list_pop,
  // return buffer
  input  logic         buffer_nonempty,
  output logic         buffer_read,
  input  logic [255:0] buffer_data,
  input  logic         buffer_error,
  // header unit
  output logic         header_valid,
  output logic [255:0] header_data,
  output logic         header_error,
  input  logic         header_credit,
  // slices, west pair 0 and 1, east pair 2 and 3
  output logic [3:0]   slice_valid,
  output logic [255:0] west_data,
  output logic         west_error,
  output logic [255:0] east_data,
  output logic         east_error
);

  // DESTINATION CHECKS
  logic                  head_fill;
  logic [1:0]            head_slice;
  logic                  head_pair;
  logic [3:0]            slice_open;
  logic [1:0]            fill_credits;    // header fill buffer and skid register
  logic                  destination_open;
  logic                  fire;
  logic [2:0]            beat;
  logic                  last_beat;

  assign head_fill = head[3];
  assign head_slice = head[2:1];
  assign head_pair = head[0];

  // At most two beats to one slice in any four cycles
  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_slice_open
    logic [2:0] recent;                 // beats sent in the last three cycles

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        recent <= '0;
      end else begin
        recent <= {recent[1:0], fire && !head_fill && head_slice == 2'(k)};
      end
    end

    assign slice_open[k] = !((recent[0] && recent[1]) || (recent[0] && recent[2]) || (recent[1] && recent[2]));
  end

  // A credit counts in the cycle it arrives from the header unit's register. The loop from a send
  // to its credit is four cycles long, and the skid register below adds a third credit to the header
  // unit's two, so a fill passes at three beats in four cycles.
  assign destination_open = head_fill ? (fill_credits != 2'd0 || header_credit) : slice_open[head_slice];
  assign fire = head_valid && destination_open && (fabric_lost || buffer_nonempty);
  assign buffer_read = fire && !fabric_lost;
  assign last_beat = head_fill ? beat == 3'd7 : (!head_pair || beat == 3'd1);
  assign list_pop = fire && last_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
      fill_credits <= 2'(FILL_SLOTS + 1);
    end else begin
      if (fire) begin
        beat <= last_beat ? 3'd0 : beat + 3'd1;
      end
      fill_credits <= fill_credits - 2'(fire && head_fill) + 2'(header_credit);
    end
  end

  // READ STAGE
  logic       sent_valid;
  logic       sent_fill;
  logic [1:0] sent_slice;
  logic       sent_zero;
  logic       sent_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_valid <= 1'b0;
      sent_fill <= 1'b0;
      sent_slice <= '0;
      sent_zero <= 1'b0;
      sent_error <= 1'b0;
    end else begin
      sent_valid <= fire;
      sent_fill <= head_fill;
      sent_slice <= head_slice;
      sent_zero <= fabric_lost;
      sent_error <= fabric_lost || buffer_error;
    end
  end

  // BUS REGISTER
  // The register file's read data is registered here directly, a lost beat clears it to zero.
  logic       bus_clk;
  logic       bus_header;
  logic [3:0] bus_slice_valid;
  logic [255:0] bus_data;
  logic       bus_error;

  fbd_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (sent_valid),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_data <= sent_zero ? '0 : buffer_data;
    bus_error <= sent_error;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_header <= 1'b0;
      bus_slice_valid <= '0;
    end else begin
      bus_header <= sent_valid && sent_fill;
      for (int k = 0; k < NUM_SLICES; k++) begin
        bus_slice_valid[k] <= sent_valid && !sent_fill && sent_slice == 2'(k);
      end
    end
  end

  // HEADER SKID REGISTER
  // A header beat that finds the header unit's fill buffer full waits here, so that the beats
  // behind it on the bus go on. The header unit's own credits are counted on arrival, which keeps a
  // combinational path from its credit register to its beat valid, as on the bus side.
  logic         header_open;
  logic [1:0]   header_space;
  logic         skid_valid;
  logic         skid_send;
  logic         bus_send;
  logic         skid_clk;
  logic [191:0] skid_data;             // header bits [255:192] are reserved
  logic         skid_error;

  assign header_open = header_space != 2'd0 || header_credit;
  assign skid_send = skid_valid && header_open;
  assign bus_send = bus_header && !skid_valid && header_open;

  fbd_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (bus_header),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= bus_data[191:0];
    skid_error <= bus_error;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      header_space <= 2'(FILL_SLOTS);
    end else begin
      skid_valid <= (bus_header && !bus_send) || (skid_valid && !skid_send);
      header_space <= header_space - 2'(header_valid) + 2'(header_credit);
    end
  end

  assign header_valid = skid_send || bus_send;
  assign header_data = skid_valid ? {64'd0, skid_data} : bus_data;
  assign header_error = skid_valid ? skid_error : bus_error;

  // PAIR REGISTERS
  logic west_clk;
  logic east_clk;

  fbd_clock_gate u_west_gate (
    .clk         (clk),
    .enable      (bus_slice_valid[0] || bus_slice_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (west_clk)
  );

  fbd_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (bus_slice_valid[2] || bus_slice_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge west_clk) begin
    west_data <= bus_data;
    west_error <= bus_error;
  end

  always_ff @(posedge east_clk) begin
    east_data <= bus_data;
    east_error <= bus_error;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= '0;
    end else begin
      slice_valid <= bus_slice_valid;
    end
  end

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

  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_rate_check
    assert property (@(posedge clk) disable iff (!rst_n || !rst_n_seen)
      32'(slice_valid[k]) + 32'($past(slice_valid[k])) + 32'($past(slice_valid[k], 2)) + 32'($past(slice_valid[k], 3)) <= 32'd2);
  end

  assert property (@(posedge clk) disable iff (!rst_n || !rst_n_seen) fill_credits <= 2'(FILL_SLOTS + 1));
  assert property (@(posedge clk) disable iff (!rst_n || !rst_n_seen) header_space <= 2'(FILL_SLOTS));

  // The skid register is never full when the next header beat reaches the bus register unsent
  assert property (@(posedge clk) disable iff (!rst_n || !rst_n_seen) !(bus_header && skid_valid && !skid_send));
`endif

endmodule
