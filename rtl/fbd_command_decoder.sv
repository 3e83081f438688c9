// Command decoder with the per-layer registers, configuration drain and lookup issue.
module fbd_command_decoder
  import fbd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // command stream
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [63:0] cmd_data,
  input  logic        cmd_enable,         // core reset synchronizer released
  // fabric state
  input  logic        fabric_down_rst_n,
  input  logic        fabric_ready,       // fabric side up and drained, synchronized
  input  logic        crossings_empty,
  input  logic        reads_idle,         // read queues and destination list empty
  output logic        fabric_lost,
  // last beat taken on each pixel link
  input  logic [3:0]  link_last,
  // lookup requests
  output logic        lkp_valid,
  output lookup_t     lkp_req,
  input  logic        lkp_credit,
  output logic        invalidate
);

  localparam int PENDING_BITS = 6;      // superblocks between issue and last beat
  localparam int CONFIG_REGISTERS = 5;

  // COMMAND REGISTER
  logic        cmd_ready_q;
  logic        cmd_accept;
  logic        command_clk;
  logic        command_valid;
  logic [63:0] command;

  // Only the core reset gates the port. The fabric reset reaches cmd_ready through cmd_ready_q and
  // the fabric-lost state, because the port stays live through a fabric reset and must change at
  // clk_core edges alone.
  assign cmd_ready = cmd_ready_q & cmd_enable;
  assign cmd_accept = cmd_valid & cmd_ready;

  fbd_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (cmd_accept),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command <= cmd_data;
  end

  logic [3:0]  opcode;
  logic [2:0]  command_layer;
  logic [15:0] command_tag;
  logic [11:0] command_y;
  logic [11:0] command_x;
  logic [3:0]  config_register;
  logic [39:0] config_value;

  assign opcode = command[63:60];
  assign command_layer = command[59:57];
  assign command_tag = command[56:41];
  assign command_y = command[40:29];
  assign command_x = command[28:17];
  assign config_register = command[55:52];
  assign config_value = command[39:0];

  // COMMAND PROGRESS
  logic                    is_superblock;
  logic                    is_config;
  logic                    superblock_issue;
  logic                    config_apply;
  logic                    command_leave;
  logic [2:0]              lookup_credits;
  logic                    lookup_credit_q;
  logic [PENDING_BITS-1:0] pending;
  logic [3:0]              link_last_q;

  assign is_superblock = command_valid && opcode == OP_SUPERBLOCK;
  assign is_config = command_valid && opcode == OP_CONFIG;
  assign superblock_issue = is_superblock && lookup_credits != 3'd0;
  assign config_apply = is_config && pending == '0;
  assign command_leave = superblock_issue || config_apply || (command_valid && !is_superblock && !is_config);

  logic [2:0]              credits_next;
  logic [2:0]              last_count;
  logic [PENDING_BITS-1:0] pending_next;

  assign credits_next = lookup_credits - {2'b00, superblock_issue} + {2'b00, lookup_credit_q};
  assign last_count = 3'(link_last_q[0]) + 3'(link_last_q[1]) + 3'(link_last_q[2]) + 3'(link_last_q[3]);
  assign pending_next = pending + PENDING_BITS'(superblock_issue) - PENDING_BITS'(last_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_credits <= 3'(LOOKUP_SLOTS);
      lookup_credit_q <= 1'b0;
      pending <= '0;
      link_last_q <= '0;
    end else begin
      lookup_credits <= credits_next;
      lookup_credit_q <= lkp_credit;
      pending <= pending_next;
      link_last_q <= link_last;
    end
  end

  // FABRIC STATE
  // A lost fabric holds until every read of the superblocks accepted before it has been completed.
  logic lost_q;
  logic lost_next;
  logic lost_previous;
  logic link_up;
  logic link_up_next;

  assign fabric_lost = !fabric_down_rst_n || lost_q;
  assign lost_next = !fabric_down_rst_n || (lost_q && !(reads_idle && pending == '0 && !is_superblock));
  assign link_up_next = !lost_next && fabric_ready && (link_up || crossings_empty);

  // READY PREDICTION
  // cmd_ready is a register, so it is set only when the command register is sure to be free next cycle.
  logic       command_valid_next;
  logic [3:0] opcode_next;
  logic       leaves_next;

  assign command_valid_next = cmd_accept || (command_valid && !command_leave);
  assign opcode_next = cmd_accept ? cmd_data[63:60] : opcode;

  always_comb begin
    if (opcode_next == OP_SUPERBLOCK) begin
      leaves_next = credits_next != 3'd0;
    end else if (opcode_next == OP_CONFIG) begin
      leaves_next = pending_next == '0;
    end else begin
      leaves_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      cmd_ready_q <= 1'b0;
      lost_q <= 1'b0;
      lost_previous <= 1'b0;
      link_up <= 1'b0;
      invalidate <= 1'b0;
    end else begin
      command_valid <= command_valid_next;
      cmd_ready_q <= link_up_next && (!command_valid_next || leaves_next);
      lost_q <= lost_next;
      lost_previous <= fabric_lost;
      link_up <= link_up_next;
      invalidate <= config_apply || (fabric_lost != lost_previous);
    end
  end

  // LAYER REGISTERS
  logic [NUM_LAYERS-1:0][31:0] header_group;        // header base [39:8]
  logic [NUM_LAYERS-1:0]       header_misaligned;
  logic [NUM_LAYERS-1:0][34:0] payload_word;        // payload base [39:5]
  logic [NUM_LAYERS-1:0]       payload_misaligned;
  logic [NUM_LAYERS-1:0][11:0] layer_pitch;
  logic [NUM_LAYERS-1:0]       layer_format;
  logic [NUM_LAYERS-1:0][63:0] layer_qtable;

  for (genvar l = 0; l < NUM_LAYERS; l++) begin : g_layer
    logic [CONFIG_REGISTERS-1:0] register_write;
    logic [CONFIG_REGISTERS-1:0] register_clk;

    for (genvar r = 0; r < CONFIG_REGISTERS; r++) begin : g_register
      assign register_write[r] = (config_apply && command_layer == 3'(l) && config_register == 4'(r)) || !rst_n;

      fbd_clock_gate u_gate (
        .clk         (clk),
        .enable      (register_write[r]),
        .test_enable (scan_en),
        .gated_clk   (register_clk[r])
      );
    end

    logic [31:0] group;
    logic        group_misaligned;
    logic [34:0] word;
    logic        word_misaligned;
    logic [11:0] pitch;
    logic        format;
    logic [31:0] qtable_low;
    logic [31:0] qtable_high;

    always_ff @(posedge register_clk[3'(REG_HEADER_BASE)]) begin
      if (!rst_n) begin
        group <= '0;
        group_misaligned <= 1'b0;
      end else begin
        group <= config_value[39:8];
        group_misaligned <= config_value[7:0] != 8'd0;
      end
    end

    always_ff @(posedge register_clk[3'(REG_PAYLOAD_BASE)]) begin
      if (!rst_n) begin
        word <= '0;
        word_misaligned <= 1'b0;
      end else begin
        word <= config_value[39:5];
        word_misaligned <= config_value[4:0] != 5'd0;
      end
    end

    always_ff @(posedge register_clk[3'(REG_LAYOUT)]) begin
      if (!rst_n) begin
        pitch <= '0;
        format <= 1'b0;
      end else begin
        pitch <= config_value[11:0];
        format <= config_value[16];
      end
    end

    always_ff @(posedge register_clk[3'(REG_QTABLE_LOW)]) begin
      if (!rst_n) begin
        qtable_low <= '0;
      end else begin
        qtable_low <= config_value[31:0];
      end
    end

    always_ff @(posedge register_clk[3'(REG_QTABLE_HIGH)]) begin
      if (!rst_n) begin
        qtable_high <= '0;
      end else begin
        qtable_high <= config_value[31:0];
      end
    end

    assign header_group[l] = group;
    assign header_misaligned[l] = group_misaligned;
    assign payload_word[l] = word;
    assign payload_misaligned[l] = word_misaligned;
    assign layer_pitch[l] = pitch;
    assign layer_format[l] = format;
    assign layer_qtable[l] = {qtable_high, qtable_low};
  end

  // SLICE ROTATION
  logic [1:0] next_slice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_slice <= '0;
    end else if (superblock_issue) begin
      next_slice <= next_slice + 2'd1;
    end
  end

  // MULTIPLY FIRST STAGE
  // y * pitch + x is reduced to a sum and a carry row here, the carry-propagate adds follow in the next stage.
  function automatic logic [47:0] compress(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    logic [23:0] sum;
    logic [23:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  logic [11:0]       select_pitch;
  logic [31:0]       select_group;
  logic [12:0][23:0] product_rows;
  logic [8:0][23:0]  level1;
  logic [5:0][23:0]  level2;
  logic [3:0][23:0]  level3;
  logic [2:0][23:0]  level4;
  logic [23:0]       index_sum_row;
  logic [23:0]       index_carry_row;

  assign select_pitch = layer_pitch[command_layer];
  assign select_group = header_group[command_layer];

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      product_rows[i] = command_y[i] ? ({12'd0, select_pitch} << i) : 24'd0;
    end
    product_rows[12] = {12'd0, command_x};

    for (int g = 0; g < 4; g++) begin
      {level1[2*g+1], level1[2*g]} = compress(product_rows[3*g], product_rows[3*g+1], product_rows[3*g+2]);
    end
    level1[8] = product_rows[12];

    for (int g = 0; g < 3; g++) begin
      {level2[2*g+1], level2[2*g]} = compress(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end

    for (int g = 0; g < 2; g++) begin
      {level3[2*g+1], level3[2*g]} = compress(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end

    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];

    {index_carry_row, index_sum_row} = compress(level4[0], level4[1], level4[2]);
  end

  // DECODED REQUEST (EDGE 1)
  logic        decoded_clk;
  logic        decoded_valid;
  logic [1:0]  decoded_slice;
  logic [2:0]  decoded_layer;
  logic [15:0] decoded_tag;
  logic [11:0] decoded_y;
  logic [11:0] decoded_pitch;
  logic [23:0] decoded_sum;
  logic [23:0] decoded_carry;
  logic [20:0] decoded_group_low;
  logic [10:0] decoded_group_high;
  logic [10:0] decoded_group_high_next;

  fbd_clock_gate u_decoded_gate (
    .clk         (clk),
    .enable      (superblock_issue),
    .test_enable (scan_en),
    .gated_clk   (decoded_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoded_valid <= 1'b0;
    end else begin
      decoded_valid <= superblock_issue;
    end
  end

  always_ff @(posedge decoded_clk) begin
    decoded_slice <= next_slice;
    decoded_layer <= command_layer;
    decoded_tag <= command_tag;
    decoded_y <= command_y;
    decoded_pitch <= select_pitch;
    decoded_sum <= index_sum_row;
    decoded_carry <= index_carry_row;
    decoded_group_low <= select_group[20:0];
    decoded_group_high <= select_group[31:21];
    decoded_group_high_next <= select_group[31:21] + 11'd1;
  end

  // MULTIPLY SECOND STAGE
  // The index wraps at 2^24 before it is added to the header base, so the carry into the base's
  // upper bits is the carry of the three-input sum less the wrap of the index.
  logic [24:0] index_total;
  logic [24:0] low_total;
  logic [10:0] header_word_high;

  assign index_total = {1'b0, decoded_sum} + {1'b0, decoded_carry};
  assign low_total = {1'b0, decoded_group_low, 3'b000} + {1'b0, decoded_sum} + {1'b0, decoded_carry};
  assign header_word_high = (low_total[24] ^ index_total[24]) ? decoded_group_high_next : decoded_group_high;

  // LOOKUP OUTPUT REGISTER (EDGE 2)
  logic lookup_clk;

  fbd_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (decoded_valid),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lkp_valid <= 1'b0;
    end else begin
      lkp_valid <= decoded_valid;
    end
  end

  // The layer's other registers are read here: no configuration write can apply while a request is in flight.
  always_ff @(posedge lookup_clk) begin
    lkp_req.slice <= decoded_slice;
    lkp_req.layer <= decoded_layer;
    lkp_req.index <= index_total[23:0];
    lkp_req.y <= decoded_y;
    lkp_req.pitch <= decoded_pitch;
    lkp_req.header_word <= {header_word_high, low_total[23:0]};
    lkp_req.payload_word <= payload_word[decoded_layer];
    lkp_req.tag <= decoded_tag;
    lkp_req.format <= layer_format[decoded_layer];
    lkp_req.qtable <= layer_qtable[decoded_layer];
    lkp_req.error <= header_misaligned[decoded_layer] || payload_misaligned[decoded_layer];
  end

  // ASSERTIONS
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

  // Edges 0 to 2 of the header-hit latency
  assert property (@(posedge clk) disable iff (!rst_n || !rst_n_seen)
    $past(cmd_accept && cmd_data[63:60] == OP_SUPERBLOCK, 3) && $past(lookup_credits != 3'd0, 2)
    |-> lkp_valid && lkp_req.tag == $past(cmd_data[56:41], 3));

  assert property (@(posedge clk) disable iff (!rst_n || !rst_n_seen) cmd_accept |-> !command_valid || command_leave);

  assert property (@(posedge clk) disable iff (!rst_n || !rst_n_seen) lookup_credits <= 3'(LOOKUP_SLOTS));

  assert property (@(posedge clk) disable iff (!rst_n || !rst_n_seen) !(superblock_issue && pending == '1));
`endif

endmodule
