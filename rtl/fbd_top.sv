// Compressed-framebuffer tile decompressor: top level with its own command, read and return logic.
module fbd_top
  import fbd_pkg::*;
(
  // clocks, resets and scan
  input  logic                   clk_core,
  input  logic                   clk_fabric,
  input  logic                   rst_core_n,
  input  logic                   rst_fabric_n,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,       // top chains are stitched in the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out,
  // command stream
  input  logic                   cmd_valid,
  output logic                   cmd_ready,
  input  logic [63:0]            cmd_data,
  // AXI4 read manager
  output logic                   axi_arvalid,
  input  logic                   axi_arready,
  output logic [39:0]            axi_araddr,
  output logic [7:0]             axi_arlen,
  output logic [2:0]             axi_arsize,
  output logic [1:0]             axi_arburst,
  output logic [3:0]             axi_arid,
  output logic [3:0]             axi_arcache,
  output logic [2:0]             axi_arprot,
  input  logic                   axi_rvalid,
  output logic                   axi_rready,
  input  logic [255:0]           axi_rdata,
  input  logic [1:0]             axi_rresp,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   axi_rlast,     // beats are routed by the destination list
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]             axi_rid,
  // pixel links
  output logic                   pix0_valid,
  input  logic                   pix0_ready,
  output logic [63:0]            pix0_data,
  output logic [15:0]            pix0_tag,
  output logic                   pix0_last,
  output logic                   pix0_error,
  output logic                   pix1_valid,
  input  logic                   pix1_ready,
  output logic [63:0]            pix1_data,
  output logic [15:0]            pix1_tag,
  output logic                   pix1_last,
  output logic                   pix1_error,
  output logic                   pix2_valid,
  input  logic                   pix2_ready,
  output logic [63:0]            pix2_data,
  output logic [15:0]            pix2_tag,
  output logic                   pix2_last,
  output logic                   pix2_error,
  output logic                   pix3_valid,
  input  logic                   pix3_ready,
  output logic [63:0]            pix3_data,
  output logic [15:0]            pix3_tag,
  output logic                   pix3_last,
  output logic                   pix3_error
);

  localparam int FILL_LIMIT = 8;        // fills outstanding between grant and last beat
  localparam int REQUEST_DEPTH = 8;

  // RESETS
  logic       core_sync_rst_n;
  logic [3:0] link_rst_n;
  logic       fabric_sync_rst_n;
  logic       core_rst_n;
  logic [4:0] partition_rst_n;
  logic       fabric_rst_n;
  logic       fabric_down_rst_n;
  logic       core_down_rst_n;
  logic       core_crossing_rst_n;
  logic       fabric_crossing_rst_n;

  fbd_reset_control u_reset_control (
    .clk_core                  (clk_core),
    .clk_fabric                (clk_fabric),
    .rst_core_n                (rst_core_n),
    .rst_fabric_n              (rst_fabric_n),
    .core_sync_rst_n           (core_sync_rst_n),
    .link_rst_n                (link_rst_n),
    .fabric_sync_rst_n         (fabric_sync_rst_n),
    .core_rst_n                (core_rst_n),
    .partition_rst_n           (partition_rst_n),
    .fabric_rst_n              (fabric_rst_n),
    .fabric_down_rst_n         (fabric_down_rst_n),
    .core_down_rst_n           (core_down_rst_n)
  );

  // Both sides of each crossing restart together whichever reset asserts
  assign core_crossing_rst_n = core_rst_n & fabric_down_rst_n;
  assign fabric_crossing_rst_n = fabric_rst_n & core_down_rst_n;

  // PARTITION SIGNALS
  logic                lkp_valid;
  lookup_t             lkp_req;
  logic                lkp_credit;
  logic                invalidate;
  logic                fill_valid;
  fill_read_t          fill_read;
  logic                fill_credit;
  logic [3:0]          pay_valid;
  payload_read_t [3:0] pay_read;
  logic [3:0]          pay_credit;
  logic                header_ret_valid;
  logic [255:0]        header_ret_data;
  logic                header_ret_error;
  logic                header_ret_credit;
  logic [1:0]          hdr_west_valid;
  header_msg_t         hdr_west_msg;
  logic [1:0]          hdr_east_valid;
  header_msg_t         hdr_east_msg;
  logic [3:0]          header_hdr_credit;
  logic [3:0]          header_word_free;

  logic [3:0]          slice_ret_valid;
  logic [255:0]        west_ret_data;
  logic                west_ret_error;
  logic [255:0]        east_ret_data;
  logic                east_ret_error;
  logic [3:0]          slice_hdr_valid;
  header_msg_t         west_msg;
  header_msg_t         east_msg;
  logic [3:0]          slice_hdr_credit;
  logic [3:0]          slice_word_free;
  logic [3:0]          slice_pix_valid;
  logic [3:0]          slice_pix_ready;
  logic [3:0]          slice_pix_last;
  logic [3:0]          link_last;

  // COMMAND DECODER
  logic fabric_ready;
  logic fabric_ready_core;
  logic fabric_lost;
  logic crossings_empty;
  logic reads_idle;
  logic request_core_empty;
  logic buffer_nonempty;
  logic list_empty;
  logic queues_empty;

  assign crossings_empty = request_core_empty && !buffer_nonempty;
  assign reads_idle = list_empty && queues_empty;
  assign link_last = slice_pix_valid & slice_pix_ready & slice_pix_last;

  fbd_sync #(
    .WIDTH (1)
  ) u_fabric_ready_sync (
    .clk      (clk_core),
    .async_in (fabric_ready),
    .sync_out (fabric_ready_core)
  );

  fbd_command_decoder u_command_decoder (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_data          (cmd_data),
    .cmd_enable        (core_sync_rst_n),
    .fabric_down_rst_n (fabric_down_rst_n),
    .fabric_ready      (fabric_ready_core),
    .crossings_empty   (crossings_empty),
    .reads_idle        (reads_idle),
    .fabric_lost       (fabric_lost),
    .link_last         (link_last),
    .lkp_valid         (lkp_valid),
    .lkp_req           (lkp_req),
    .lkp_credit        (lkp_credit),
    .invalidate        (invalidate)
  );

  // READ ARBITER AND DESTINATION LIST
  logic        grant;
  logic [3:0]  grant_entry;
  logic        request_push;
  logic [36:0] request_data;
  logic        request_space;
  logic        list_space;
  logic        fill_space;
  logic        list_head_valid;
  logic [3:0]  list_head;
  logic        list_pop;

  fbd_read_arbiter u_read_arbiter (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .fill_valid    (fill_valid),
    .fill_read     (fill_read),
    .fill_credit   (fill_credit),
    .pay_valid     (pay_valid),
    .pay_read      (pay_read),
    .pay_credit    (pay_credit),
    .fabric_lost   (fabric_lost),
    .request_space (request_space),
    .list_space    (list_space),
    .fill_space    (fill_space),
    .grant         (grant),
    .grant_entry   (grant_entry),
    .request_push  (request_push),
    .request_data  (request_data),
    .queues_empty  (queues_empty)
  );

  fbd_destination_list #(
    .FILL_LIMIT (FILL_LIMIT)
  ) u_destination_list (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .push       (grant),
    .push_entry (grant_entry),
    .pop        (list_pop),
    .head_valid (list_head_valid),
    .head       (list_head),
    .list_space (list_space),
    .fill_space (fill_space),
    .list_empty (list_empty)
  );

  // READ-REQUEST CROSSING
  logic        request_valid;
  logic [36:0] request_head;
  logic        request_pop;

  fbd_request_fifo #(
    .WIDTH (37),
    .DEPTH (REQUEST_DEPTH)
  ) u_request_fifo (
    .clk_core     (clk_core),
    .core_rst_n   (core_crossing_rst_n),
    .scan_en      (scan_en),
    .push         (request_push),
    .push_data    (request_data),
    .space        (request_space),
    .core_empty   (request_core_empty),
    .clk_fabric   (clk_fabric),
    .fabric_rst_n (fabric_crossing_rst_n),
    .pop          (request_pop),
    .valid        (request_valid),
    .head         (request_head)
  );

  // AXI READER
  logic [6:0]   buffer_occupancy;
  logic         beat_write;
  logic [255:0] beat_data;
  logic         beat_error;

  fbd_axi_reader #(
    .FILL_LIMIT (FILL_LIMIT)
  ) u_axi_reader (
    .clk              (clk_fabric),
    .rst_n            (fabric_rst_n),
    .core_down_rst_n  (core_down_rst_n),
    .port_enable      (fabric_sync_rst_n),
    .scan_en          (scan_en),
    .request_valid    (request_valid),
    .request_head     (request_head),
    .request_pop      (request_pop),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_arid         (axi_arid),
    .axi_arcache      (axi_arcache),
    .axi_arprot       (axi_arprot),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rid          (axi_rid),
    .buffer_occupancy (buffer_occupancy),
    .beat_write       (beat_write),
    .beat_data        (beat_data),
    .beat_error       (beat_error),
    .fabric_ready     (fabric_ready)
  );

  // RETURN BUFFER
  logic         buffer_read;
  logic [255:0] buffer_data;
  logic         buffer_error;

  fbd_return_buffer u_return_buffer (
    .clk_fabric   (clk_fabric),
    .fabric_rst_n (fabric_crossing_rst_n),
    .write        (beat_write),
    .write_data   (beat_data),
    .write_error  (beat_error),
    .occupancy    (buffer_occupancy),
    .clk_core     (clk_core),
    .core_rst_n   (core_crossing_rst_n),
    .read         (buffer_read),
    .read_data    (buffer_data),
    .head_error   (buffer_error),
    .nonempty     (buffer_nonempty)
  );

  // RETURN BUS
  fbd_return_bus u_return_bus (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .fabric_lost     (fabric_lost),
    .head_valid      (list_head_valid),
    .head            (list_head),
    .list_pop        (list_pop),
    .buffer_nonempty (buffer_nonempty),
    .buffer_read     (buffer_read),
    .buffer_data     (buffer_data),
    .buffer_error    (buffer_error),
    .header_valid    (header_ret_valid),
    .header_data     (header_ret_data),
    .header_error    (header_ret_error),
    .header_credit   (header_ret_credit),
    .slice_valid     (slice_ret_valid),
    .west_data       (west_ret_data),
    .west_error      (west_ret_error),
    .east_data       (east_ret_data),
    .east_error      (east_ret_error)
  );

  // MESSAGE REPEATER
  fbd_message_repeater u_message_repeater (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .hdr_west_valid   (hdr_west_valid),
    .hdr_west_msg     (hdr_west_msg),
    .hdr_east_valid   (hdr_east_valid),
    .hdr_east_msg     (hdr_east_msg),
    .slice_hdr_valid  (slice_hdr_valid),
    .west_msg         (west_msg),
    .east_msg         (east_msg),
    .slice_hdr_credit (slice_hdr_credit),
    .slice_word_free  (slice_word_free),
    .hdr_credit       (header_hdr_credit),
    .word_free        (header_word_free)
  );

  // HEADER UNIT
  fbd_header u_header (
    .clk            (clk_core),
    .rst_n          (partition_rst_n[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .lkp_valid      (lkp_valid),
    .lkp_req        (lkp_req),
    .lkp_credit     (lkp_credit),
    .invalidate     (invalidate),
    .fill_valid     (fill_valid),
    .fill_read      (fill_read),
    .fill_credit    (fill_credit),
    .pay_valid      (pay_valid),
    .pay_read       (pay_read),
    .pay_credit     (pay_credit),
    .ret_valid      (header_ret_valid),
    .ret_data       (header_ret_data),
    .ret_error      (header_ret_error),
    .ret_credit     (header_ret_credit),
    .hdr_west_valid (hdr_west_valid),
    .hdr_west_msg   (hdr_west_msg),
    .hdr_east_valid (hdr_east_valid),
    .hdr_east_msg   (hdr_east_msg),
    .hdr_credit     (header_hdr_credit),
    .word_free      (header_word_free)
  );

  // SLICES
  // Pixel links pass to the ports with only the core reset gating their handshake, each through the
  // gate register placed at its own pins.
  assign slice_pix_ready = {pix3_ready, pix2_ready, pix1_ready, pix0_ready} & link_rst_n;

  logic slice0_pix_valid;
  logic slice1_pix_valid;
  logic slice2_pix_valid;
  logic slice3_pix_valid;

  assign slice_pix_valid = {slice3_pix_valid, slice2_pix_valid, slice1_pix_valid, slice0_pix_valid};
  assign slice_pix_last = {pix3_last, pix2_last, pix1_last, pix0_last};
  assign pix0_valid = slice0_pix_valid & link_rst_n[0];
  assign pix1_valid = slice1_pix_valid & link_rst_n[1];
  assign pix2_valid = slice2_pix_valid & link_rst_n[2];
  assign pix3_valid = slice3_pix_valid & link_rst_n[3];

  fbd_slice u_slice0 (
    .clk        (clk_core),
    .rst_n      (partition_rst_n[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0]),
    .ret_valid  (slice_ret_valid[0]),
    .ret_data   (west_ret_data),
    .ret_error  (west_ret_error),
    .hdr_valid  (slice_hdr_valid[0]),
    .hdr_msg    (west_msg),
    .hdr_credit (slice_hdr_credit[0]),
    .word_free  (slice_word_free[0]),
    .pix_valid  (slice0_pix_valid),
    .pix_ready  (slice_pix_ready[0]),
    .pix_data   (pix0_data),
    .pix_tag    (pix0_tag),
    .pix_last   (pix0_last),
    .pix_error  (pix0_error)
  );

  fbd_slice u_slice1 (
    .clk        (clk_core),
    .rst_n      (partition_rst_n[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .ret_valid  (slice_ret_valid[1]),
    .ret_data   (west_ret_data),
    .ret_error  (west_ret_error),
    .hdr_valid  (slice_hdr_valid[1]),
    .hdr_msg    (west_msg),
    .hdr_credit (slice_hdr_credit[1]),
    .word_free  (slice_word_free[1]),
    .pix_valid  (slice1_pix_valid),
    .pix_ready  (slice_pix_ready[1]),
    .pix_data   (pix1_data),
    .pix_tag    (pix1_tag),
    .pix_last   (pix1_last),
    .pix_error  (pix1_error)
  );

  fbd_slice u_slice2 (
    .clk        (clk_core),
    .rst_n      (partition_rst_n[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .ret_valid  (slice_ret_valid[2]),
    .ret_data   (east_ret_data),
    .ret_error  (east_ret_error),
    .hdr_valid  (slice_hdr_valid[2]),
    .hdr_msg    (east_msg),
    .hdr_credit (slice_hdr_credit[2]),
    .word_free  (slice_word_free[2]),
    .pix_valid  (slice2_pix_valid),
    .pix_ready  (slice_pix_ready[2]),
    .pix_data   (pix2_data),
    .pix_tag    (pix2_tag),
    .pix_last   (pix2_last),
    .pix_error  (pix2_error)
  );

  fbd_slice u_slice3 (
    .clk        (clk_core),
    .rst_n      (partition_rst_n[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16]),
    .ret_valid  (slice_ret_valid[3]),
    .ret_data   (east_ret_data),
    .ret_error  (east_ret_error),
    .hdr_valid  (slice_hdr_valid[3]),
    .hdr_msg    (east_msg),
    .hdr_credit (slice_hdr_credit[3]),
    .word_free  (slice_word_free[3]),
    .pix_valid  (slice3_pix_valid),
    .pix_ready  (slice_pix_ready[3]),
    .pix_data   (pix3_data),
    .pix_tag    (pix3_tag),
    .pix_last   (pix3_last),
    .pix_error  (pix3_error)
  );

  // TOP SCAN CHAINS
  assign scan_out[SCAN_CHAINS-1:20] = '0;

endmodule
