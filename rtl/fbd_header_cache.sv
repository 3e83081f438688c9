// Two-way header cache with tag compare, way select and line state.
module fbd_header_cache (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         invalidate,

  // lookup port
  input  logic         issue_go,
  input  logic [5:0]   issue_set,
  input  logic [20:0]  issue_key,
  input  logic         s1_valid,
  input  logic         hit_update,
  input  logic         new_group,    // evaluated request is the first of its layer's group
  input  logic         capture,
  output logic         s2_hit,
  output logic [191:0] s2_header,

  // fill write port
  input  logic         fill_pending,
  input  logic [5:0]   fill_set,
  input  logic [20:0]  fill_key,
  input  logic         fill_row,     // head fill is a next-row prefetch, protected on install
  input  logic [191:0] fill_data,
  output logic         fill_write,
  output logic         fill_way,

  // fill completion
  input  logic         install,
  input  logic [2:0]   install_group,
  input  logic [7:0]   install_ways
);

  // LINE STATE
  logic [63:0] line_valid [2];
  logic [63:0] lru;           // way to replace next
  logic [63:0] protect;       // set holds a protected next-row line
  logic [63:0] protect_way;
  logic [2:0]  protect_layer; // layer of the protected next-row groups
  logic        held;          // a protected group has been hit and the scan is still in it
  logic [2:0]  held_group;    // set group of that group

  // Victim for the fill set: an invalid way first, then the LRU way unless it is protected.
  always_comb begin
    if (!line_valid[0][fill_set]) begin
      fill_way = 1'b0;
    end else if (!line_valid[1][fill_set]) begin
      fill_way = 1'b1;
    end else if (protect[fill_set] && protect_way[fill_set] == lru[fill_set]) begin
      fill_way = !lru[fill_set];
    end else begin
      fill_way = lru[fill_set];
    end
  end

  // Lookups take the port first, fill beats use the cycles left over.
  assign fill_write = fill_pending && !issue_go;

  // MACROS
  logic [5:0]   sram_addr;
  logic [27:0]  tag_rdata [2];
  logic [255:0] data_rdata [2];

  assign sram_addr = issue_go ? issue_set : fill_set;

  for (genvar w = 0; w < 2; w++) begin : g_way
    logic way_enable;

    assign way_enable = issue_go || (fill_write && fill_way == 1'(w));

    fbd_sram_64x28 u_tag (
      .clk    (clk),
      .enable (way_enable),
      .write  (!issue_go),
      .addr   (sram_addr),
      .wdata  ({7'd0, fill_key}),
      .rdata  (tag_rdata[w])
    );

    fbd_sram_64x256 u_data (
      .clk    (clk),
      .enable (way_enable),
      .write  (!issue_go),
      .addr   (sram_addr),
      .wdata  ({64'd0, fill_data}),
      .rdata  (data_rdata[w])
    );
  end

  // ACCESS STAGE
  logic [20:0] s1_key;
  logic [5:0]  s1_set;
  logic [1:0]  s1_line_valid;

  always_ff @(posedge clk) begin
    s1_key <= issue_key;
    s1_set <= issue_set;
    s1_line_valid <= {line_valid[1][issue_set], line_valid[0][issue_set]};
  end

  // COMPARE AND SELECT
  logic [1:0] way_hit;
  logic [5:0] s2_set;
  logic       s2_way;
  logic       header_clk;

  assign way_hit[0] = s1_line_valid[0] && tag_rdata[0][20:0] == s1_key;
  assign way_hit[1] = s1_line_valid[1] && tag_rdata[1][20:0] == s1_key;

  always_ff @(posedge clk) begin
    s2_hit <= |way_hit;
    s2_way <= way_hit[1];
    s2_set <= s1_set;
  end

  fbd_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (s1_valid || capture || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  // A waiting request takes its header straight from the fill beat.
  always_ff @(posedge header_clk) begin
    if (capture) begin
      s2_header <= fill_data;
    end else if (way_hit[1]) begin
      s2_header <= data_rdata[1][191:0];
    end else begin
      s2_header <= data_rdata[0][191:0];
    end
  end

  // STATE UPDATE
  logic       protected_hit;
  logic [2:0] in_use_group;   // held group after this cycle's hit

  assign protected_hit = hit_update && protect[s2_set] && protect_way[s2_set] == s2_way;
  assign in_use_group = protected_hit ? s2_set[5:3] : held_group;

  // Later assignments win: release, hit, layer change, beat write, fill completion, invalidate.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid[0] <= 64'd0;
      line_valid[1] <= 64'd0;
      lru <= 64'd0;
      protect <= 64'd0;
      protect_way <= 64'd0;
      protect_layer <= 3'd0;
      held <= 1'b0;
      held_group <= 3'd0;
    end else begin
      // A next-row group keeps its protection while the scan is inside it, because the unused
      // group past the last row's edge and a next-row fill of this row can both land in its sets
      // before the row is through it. It is released once the layer's lookups enter another group.
      if (new_group && held) begin
        for (int b = 0; b < 8; b++) begin
          protect[{held_group, 3'(b)}] <= 1'b0;
        end
        held <= 1'b0;
      end

      if (protected_hit) begin
        held <= 1'b1;
        held_group <= s2_set[5:3];
      end

      if (hit_update) begin
        lru[s2_set] <= !s2_way;
      end

      // Protection serves the scan of one layer. A lookup from another layer releases it, so
      // that two layers in use keep both ways of every set.
      if (issue_go && issue_key[20:18] != protect_layer) begin
        protect <= 64'd0;
        held <= 1'b0;
      end

      if (fill_write) begin
        line_valid[fill_way][fill_set] <= 1'b0;
        lru[fill_set] <= !fill_way;
      end

      if (install) begin
        for (int b = 0; b < 8; b++) begin
          line_valid[install_ways[b]][{install_group, 3'(b)}] <= 1'b1;
          if (fill_row) begin
            protect[{install_group, 3'(b)}] <= 1'b1;
            protect_way[{install_group, 3'(b)}] <= install_ways[b];
          end
        end
        // A newer next-row group takes the sets over, and its protection must outlive the scan
        // of the group it replaces there. A hit in this cycle saw the older protection, so it
        // is compared too.
        if (fill_row) begin
          protect_layer <= fill_key[20:18];
          if (install_group == in_use_group) begin
            held <= 1'b0;
          end
        end
      end

      if (invalidate) begin
        line_valid[0] <= 64'd0;
        line_valid[1] <= 64'd0;
        protect <= 64'd0;
        held <= 1'b0;
      end
    end
  end

endmodule
