// Reset synchronizers and registered reset trees for both clock domains.
module fbd_reset_control (
  input  logic       clk_core,
  input  logic       clk_fabric,
  input  logic       rst_core_n,
  input  logic       rst_fabric_n,
  output logic       core_sync_rst_n,        // gates the command port's handshake
  output logic [3:0] link_rst_n,             // gate pixel links 0..3
  output logic       fabric_sync_rst_n,      // gates AXI handshakes
  output logic       core_rst_n,             // top core logic
  output logic [4:0] partition_rst_n,        // u_slice0..3, u_header
  output logic       fabric_rst_n,           // top fabric logic
  output logic       fabric_down_rst_n,      // fabric reset seen on clk_core
  output logic       core_down_rst_n         // core reset seen on clk_fabric
);

  logic fabric_in_core_sync_rst_n;
  logic core_in_fabric_sync_rst_n;
  logic core_tree_rst_n;
  logic fabric_tree_rst_n;
  logic fabric_down_tree_rst_n;
  logic core_down_tree_rst_n;

  // SYNCHRONIZERS
  fbd_reset_sync u_core_sync (
    .clk         (clk_core),
    .async_rst_n (rst_core_n),
    .sync_rst_n  (core_sync_rst_n)
  );

  fbd_reset_sync u_fabric_sync (
    .clk         (clk_fabric),
    .async_rst_n (rst_fabric_n),
    .sync_rst_n  (fabric_sync_rst_n)
  );

  fbd_reset_sync u_fabric_in_core_sync (
    .clk         (clk_core),
    .async_rst_n (rst_fabric_n),
    .sync_rst_n  (fabric_in_core_sync_rst_n)
  );

  fbd_reset_sync u_core_in_fabric_sync (
    .clk         (clk_fabric),
    .async_rst_n (rst_core_n),
    .sync_rst_n  (core_in_fabric_sync_rst_n)
  );

  // PIXEL-LINK GATES
  // One copy of the core synchronizer's output for each pixel link, so that each can be placed at its
  // link's pins, up to 700 um from the synchronizer. Each asserts with the reset port, as the link's
  // valid must drop at the assertion, and releases one cycle after the synchronizer: at that
  // release its input is still 0, and the slices leave reset a cycle later still.
  for (genvar link = 0; link < 4; link++) begin : g_link
    fbd_reset_leaf #(
      .ASYNC_CLEAR (1'b1)
    ) u_leaf (
      .clk        (clk_core),
      .port_rst_n (rst_core_n),
      .d          (core_sync_rst_n),
      .q          (link_rst_n[link])
    );
  end

  // PARTITION LEAVES
  // One leaf register per partition, each placed at its partition's reset pin.
  for (genvar partition = 0; partition < 5; partition++) begin : g_partition
    fbd_reset_leaf u_leaf (
      .clk        (clk_core),
      .port_rst_n (rst_core_n),
      .d          (core_tree_rst_n),
      .q          (partition_rst_n[partition])
    );
  end

  // CORE TREE
  always_ff @(posedge clk_core) begin
    core_tree_rst_n <= core_sync_rst_n;
    core_rst_n <= core_tree_rst_n;
    fabric_down_tree_rst_n <= fabric_in_core_sync_rst_n;
    fabric_down_rst_n <= fabric_down_tree_rst_n;
  end

  // FABRIC TREE
  always_ff @(posedge clk_fabric) begin
    fabric_tree_rst_n <= fabric_sync_rst_n;
    fabric_rst_n <= fabric_tree_rst_n;
    core_down_tree_rst_n <= core_in_fabric_sync_rst_n;
    core_down_rst_n <= core_down_tree_rst_n;
  end

endmodule
