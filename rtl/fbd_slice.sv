// Decode slice: payload buffer, bit aligner, reconstruction and decoded-tile buffers.
module fbd_slice
  import fbd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   scan_in,     // chains are stitched in the flow
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out,
  // return bus
  input  logic         ret_valid,
  input  logic [255:0] ret_data,
  input  logic         ret_error,
  // header messages
  input  logic         hdr_valid,
  input  header_msg_t  hdr_msg,
  output logic         hdr_credit,
  // payload credits
  output logic         word_free,
  // pixel link
  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [63:0]  pix_data,
  output logic [15:0]  pix_tag,
  output logic         pix_last,
  output logic         pix_error
);

  // LOCAL RESET
  // The reset port drives one register, and its copy fans out to the slice's registers with a
  // whole cycle, since the port itself has only the partition's share of the period.
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  localparam int FIELDS = 4 * PIXELS_PER_CYCLE;
  localparam int RES_BITS = FIELDS * MAX_WIDTH;
  localparam int T_BITS = $clog2(SUBBLOCKS / PIXELS_PER_CYCLE);
  localparam int LEAD_MAX = 116;

  assign scan_out = '0;

  // HEADER MESSAGES
  header_msg_t [HEADER_SLOTS-1:0] slot_msg;
  logic [HEADER_SLOTS-1:0]        slot_valid;
  logic [SLOT_BITS-1:0] head;
  logic                           done;

  fbd_message_queue u_queue (
    .clk          (clk),
    .rst_n        (local_rst_n),
    .scan_en      (scan_en),
    .hdr_valid    (hdr_valid),
    .hdr_msg      (hdr_msg),
    .release_head (done),
    .slot_msg     (slot_msg),
    .slot_valid   (slot_valid),
    .head         (head),
    .hdr_credit   (hdr_credit)
  );

  // RETURN-BUS PORT REGISTER
  // The data register is not gated, because the only term that could open a gate is ret_valid,
  // which arrives late from the port.
  logic         ret_valid_q;
  logic         ret_error_q;
  logic [255:0] ret_data_q;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      ret_valid_q <= 1'b0;
    end else begin
      ret_valid_q <= ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    ret_error_q <= ret_error;
    ret_data_q <= ret_data;
  end

  // PAYLOAD BUFFER AND WINDOW
  logic               fetch_ok;
  logic [6:0]         fetch_addr;
  logic [6:0]         fetch_next;
  logic               fetch;
  logic [6:0]         write_ptr;
  logic               arrive;
  logic [6:0]         arrive_addr;
  logic [255:0]       read_data;
  logic [3:0]         free_error;
  logic               free;
  logic [6:0]         free_ptr;
  logic [2:0]         free_count;
  logic [6:0]         sb_base;
  logic               target_on;
  logic [6:0]         target;
  logic [3:0][255:0]  slot_data;
  logic [3:0][6:0]    slot_tag;
  logic [3:0]         slot_ready;
  logic               res_need;
  logic [6:0]         res_abs;
  logic [6:0]         res_end;
  logic               res_end_known;
  logic [1:0]         res_skew;
  logic               res_leaving;
  logic               res_last;
  logic               res_moved;
  logic               pend_need;
  logic [6:0]         pend_abs;
  logic [6:0]         pend_end;
  logic               pend_end_known;
  logic               ahead_need;
  logic               ctx_load;
  logic               ctx_load_parity;
  logic [1:0]         next_skew;
  logic               field_ok;
  logic [6:0]         field_addr;
  logic [1:0]         field_want;
  logic               field_first;
  logic               behind_read;
  logic               field_fetch;
  logic               behind_ok;
  logic [6:0]         behind_addr;
  logic               behind_fetch;
  logic               behind_wanted;
  logic [1:0]         behind_slot;
  logic               behind_clear;
  logic               arrive_behind;
  logic [1:0]         behind_land;
  logic               skew_back;
  logic               next_on;
  logic [6:0]         next_abs;
  logic               arrive_into;
  logic [1:0]         arrive_into_slot;

  assign fetch_next = fetch_addr + 7'd1;

  fbd_payload_buffer u_payload (
    .clk         (clk),
    .rst_n       (local_rst_n),
    .ret_valid   (ret_valid_q),
    .ret_data    (ret_data_q),
    .ret_error   (ret_error_q),
    .fetch_ok    (fetch_ok),
    .fetch_addr  (fetch_addr),
    .field_ok    (field_ok),
    .field_addr  (field_addr),
    .behind_ok   (behind_read),
    .behind_addr (behind_addr),
    .free_addr   (free_ptr[5:0]),
    .fetch       (fetch),
    .field_fetch (field_fetch),
    .behind_fetch (behind_fetch),
    .write_ptr   (write_ptr),
    .arrive      (arrive),
    .arrive_addr (arrive_addr),
    .read_data   (read_data),
    .free_error  (free_error)
  );

  // LEADING-FIELD REQUESTS
  logic        lf_open;
  logic        lf_fire;
  logic        req_valid;
  logic        req_fresh;
  logic [SLOT_BITS-1:0] req_slot;
  logic        req_parity;
  logic        req_raw;
  logic        req_plane;
  logic        req_size_error;
  logic [6:0]  req_abs;
  logic [6:0]  req_next_abs;
  logic [4:0]  req_byte;
  logic [3:0]  req_cur_sel;
  logic [3:0]  req_next_sel;
  logic [7:0]  req_start_off;
  logic [6:0]  req_start_abs;
  logic [6:0]  req_start_left;
  logic [3:0]  req_start_cur_sel;
  logic [3:0]  req_start_next_sel;
  logic [7:0]  req_spill_limit;
  logic [14:0] req_room;

  fbd_word_window u_window (
    .clk         (clk),
    .rst_n       (local_rst_n),
    .scan_en     (scan_en),
    .res_need    (res_need),
    .res_abs     (res_abs),
    .res_end     (res_end),
    .res_end_known (res_end_known),
    .res_skew    (res_skew),
    .res_leaving (res_leaving),
    .res_last    (res_last),
    .res_moved   (res_moved),
    .pend_need   (pend_need),
    .pend_abs    (pend_abs),
    .pend_end    (pend_end),
    .pend_end_known (pend_end_known),
    .res_load    (ctx_load),
    .ahead_need  (ahead_need),
    .ahead_abs   (req_start_abs),
    .field_first (field_first),
    .next_skew   (next_skew),
    .write_ptr   (write_ptr),
    .fetch       (fetch),
    .fetch_next  (fetch_next),
    .next_on     (next_on),
    .next_abs    (next_abs),
    .behind_ok   (behind_ok),
    .behind_addr (behind_addr),
    .behind_wanted (behind_wanted),
    .behind_slot (behind_slot),
    .behind_clear (behind_clear),
    .arrive_behind (arrive_behind),
    .behind_land (behind_land),
    .skew_back   (skew_back),
    .arrive_into (arrive_into),
    .arrive_into_slot (arrive_into_slot),
    .arrive      (arrive),
    .arrive_addr (arrive_addr),
    .read_data   (read_data),
    .fetch_ok    (fetch_ok),
    .fetch_addr  (fetch_addr),
    .free        (free),
    .free_ptr    (free_ptr),
    .free_count  (free_count),
    .window_on    (target_on),
    .window_start (target),
    .slot_data   (slot_data),
    .slot_tag    (slot_tag),
    .slot_valid  (slot_ready)
  );

  fbd_behind_read u_behind (
    .clk              (clk),
    .rst_n            (local_rst_n),
    .next_on          (next_on),
    .next_abs         (next_abs),
    .window_start     (target),
    .next_skew        (next_skew),
    .slot_valid       (slot_ready),
    .slot_tag         (slot_tag),
    .arrive_into      (arrive_into),
    .arrive_into_slot (arrive_into_slot),
    .res_end          (res_end),
    .res_skew         (res_skew),
    .res_leaving      (res_leaving),
    .res_moved        (res_moved),
    .res_last         (res_last),
    .arrive_addr      (arrive_addr),
    .behind_fetch     (behind_fetch),
    .behind_ok        (behind_ok),
    .behind_addr      (behind_addr),
    .behind_wanted    (behind_wanted),
    .behind_slot      (behind_slot),
    .behind_clear     (behind_clear),
    .arrive_behind    (arrive_behind),
    .behind_land      (behind_land),
    .skew_back        (skew_back)
  );

  fbd_field_request u_request (
    .clk                (clk),
    .rst_n              (local_rst_n),
    .scan_en            (scan_en),
    .slot_msg           (slot_msg),
    .slot_valid         (slot_valid),
    .head               (head),
    .sb_base            (sb_base),
    .write_ptr          (write_ptr),
    .lf_fire            (lf_fire),
    .req_valid          (req_valid),
    .req_fresh          (req_fresh),
    .req_slot           (req_slot),
    .req_parity         (req_parity),
    .req_raw            (req_raw),
    .req_plane          (req_plane),
    .req_size_error     (req_size_error),
    .req_abs            (req_abs),
    .req_next_abs       (req_next_abs),
    .req_byte           (req_byte),
    .req_cur_sel        (req_cur_sel),
    .req_next_sel       (req_next_sel),
    .req_start_off      (req_start_off),
    .req_start_abs      (req_start_abs),
    .req_start_left     (req_start_left),
    .req_start_cur_sel  (req_start_cur_sel),
    .req_start_next_sel (req_start_next_sel),
    .req_spill_limit    (req_spill_limit),
    .req_room           (req_room)
  );

  // LEADING-FIELD PORT AND DECODE
  logic [1:0]           ctx_valid;
  logic [1:0]           ctx_ready;
  logic [1:0][7:0]      ctx_start_off;
  logic [1:0][6:0]      ctx_start_abs;
  logic [1:0][6:0]      ctx_start_left;
  logic [1:0][3:0]      ctx_start_cur_sel;
  logic [1:0][3:0]      ctx_start_next_sel;
  logic [1:0][6:0]      ctx_step;
  logic [1:0]           ctx_start_spill;
  logic [1:0]           ctx_format;
  logic                 res_active;
  logic [SLOT_BITS-1:0] res_slot;
  logic [3:0]           res_k;
  logic                 ext_valid;
  logic [RES_BITS-1:0]  ext_bits;
  logic                 ext_parity;
  logic [T_BITS-1:0]    ext_t;
  logic                 ext_format;
  logic                 unp_valid;
  logic                 unp_parity;
  logic [T_BITS-1:0]    unp_t;
  logic                 unp_format;
  logic [FIELDS-1:0][MAX_WIDTH-1:0]       unp_field;
  logic [PIXELS_PER_CYCLE-1:0][3:0][11:0] unp_row;

  logic                 fld_valid;
  logic [LEAD_MAX-1:0]  fld_bits;
  logic [SLOT_BITS-1:0] fld_slot;
  logic                 fld_parity;
  logic                 fld_raw;
  logic                 fld_plane;
  logic                 fld_size_error;
  logic [7:0]           fld_start_off;
  logic [6:0]           fld_start_abs;
  logic [6:0]           fld_start_left;
  logic [3:0]           fld_start_cur_sel;
  logic [3:0]           fld_start_next_sel;
  logic [7:0]           fld_spill_limit;
  logic [14:0]          fld_room;

  fbd_field_port u_field_port (
    .clk                (clk),
    .rst_n              (local_rst_n),
    .scan_en            (scan_en),
    .req_valid          (req_valid),
    .req_fresh          (req_fresh),
    .req_slot           (req_slot),
    .req_parity         (req_parity),
    .req_raw            (req_raw),
    .req_plane          (req_plane),
    .req_size_error     (req_size_error),
    .req_abs            (req_abs),
    .req_next_abs       (req_next_abs),
    .req_byte           (req_byte),
    .req_cur_sel        (req_cur_sel),
    .req_next_sel       (req_next_sel),
    .req_start_off      (req_start_off),
    .req_start_abs      (req_start_abs),
    .req_start_left     (req_start_left),
    .req_start_cur_sel  (req_start_cur_sel),
    .req_start_next_sel (req_start_next_sel),
    .req_spill_limit    (req_spill_limit),
    .req_room           (req_room),
    .ctx_valid          (ctx_valid),
    .res_active         (res_active),
    .res_parity         (res_k[0]),
    .ext_valid          (ext_valid),
    .ext_parity         (ext_parity),
    .unp_valid          (unp_valid),
    .unp_parity         (unp_parity),
    .write_ptr          (write_ptr),
    .arrive             (arrive),
    .arrive_addr        (arrive_addr),
    .read_data          (read_data),
    .field_ok           (field_ok),
    .field_addr         (field_addr),
    .field_want         (field_want),
    .lf_open            (lf_open),
    .lf_fire            (lf_fire),
    .fld_valid          (fld_valid),
    .fld_bits           (fld_bits),
    .fld_slot           (fld_slot),
    .fld_parity         (fld_parity),
    .fld_raw            (fld_raw),
    .fld_plane          (fld_plane),
    .fld_size_error     (fld_size_error),
    .fld_start_off      (fld_start_off),
    .fld_start_abs      (fld_start_abs),
    .fld_start_left     (fld_start_left),
    .fld_start_cur_sel  (fld_start_cur_sel),
    .fld_start_next_sel (fld_start_next_sel),
    .fld_spill_limit    (fld_spill_limit),
    .fld_room           (fld_room)
  );

  logic [FIELDS-1:1][6:0] unp_offset;
  logic [3:0][3:0]        unp_width;
  logic                   unp_signed;
  logic [3:0][9:0]        unp_base;
  logic [3:0][7:0]        unp_gy;
  logic [3:0]             deq_shift;
  logic [3:0][7:0]        deq_gx;
  logic                   flag_valid;
  logic [SLOT_BITS-1:0] flag_slot;
  logic                   end_valid;
  logic [SLOT_BITS-1:0] end_slot;

  fbd_field_decode u_field_decode (
    .clk                (clk),
    .rst_n              (local_rst_n),
    .scan_en            (scan_en),
    .slot_msg           (slot_msg),
    .fld_valid          (fld_valid),
    .fld_bits           (fld_bits),
    .fld_slot           (fld_slot),
    .fld_parity         (fld_parity),
    .fld_raw            (fld_raw),
    .fld_plane          (fld_plane),
    .fld_size_error     (fld_size_error),
    .fld_start_off      (fld_start_off),
    .fld_start_abs      (fld_start_abs),
    .fld_start_left     (fld_start_left),
    .fld_start_cur_sel  (fld_start_cur_sel),
    .fld_start_next_sel (fld_start_next_sel),
    .fld_spill_limit    (fld_spill_limit),
    .fld_room           (fld_room),
    .load               (ctx_load),
    .load_parity        (ctx_load_parity),
    .ctx_valid          (ctx_valid),
    .ctx_ready          (ctx_ready),
    .ctx_start_off      (ctx_start_off),
    .ctx_start_abs      (ctx_start_abs),
    .ctx_start_left     (ctx_start_left),
    .ctx_start_cur_sel  (ctx_start_cur_sel),
    .ctx_start_next_sel (ctx_start_next_sel),
    .ctx_step           (ctx_step),
    .ctx_start_spill    (ctx_start_spill),
    .ctx_format         (ctx_format),
    .unp_sel            (ext_parity),
    .unp_offset         (unp_offset),
    .unp_width          (unp_width),
    .unp_signed         (unp_signed),
    .unp_base           (unp_base),
    .unp_gy             (unp_gy),
    .deq_sel            (unp_parity),
    .deq_shift          (deq_shift),
    .deq_gx             (deq_gx),
    .flag_valid         (flag_valid),
    .flag_slot          (flag_slot),
    .end_valid          (end_valid),
    .end_slot           (end_slot)
  );

  // RESIDUAL PORT
  logic stall;

  fbd_residual_port u_residual (
    .clk                (clk),
    .rst_n              (local_rst_n),
    .scan_en            (scan_en),
    .stall              (stall),
    .ctx_ready          (ctx_ready),
    .ctx_start_off      (ctx_start_off),
    .ctx_start_abs      (ctx_start_abs),
    .ctx_start_left     (ctx_start_left),
    .ctx_start_cur_sel  (ctx_start_cur_sel),
    .ctx_start_next_sel (ctx_start_next_sel),
    .ctx_step           (ctx_step),
    .ctx_start_spill    (ctx_start_spill),
    .ctx_format         (ctx_format),
    .load               (ctx_load),
    .load_parity        (ctx_load_parity),
    .slot_data          (slot_data),
    .slot_tag           (slot_tag),
    .slot_valid         (slot_ready),
    .res_need           (res_need),
    .res_abs            (res_abs),
    .res_end            (res_end),
    .res_end_known      (res_end_known),
    .res_skew           (res_skew),
    .res_leaving        (res_leaving),
    .res_last           (res_last),
    .res_moved          (res_moved),
    .pend_need          (pend_need),
    .pend_abs           (pend_abs),
    .next_skew          (next_skew),
    .pend_end           (pend_end),
    .pend_end_known     (pend_end_known),
    .active             (res_active),
    .pos_slot           (res_slot),
    .pos_k              (res_k),
    .ext_valid          (ext_valid),
    .ext_bits           (ext_bits),
    .ext_parity         (ext_parity),
    .ext_t              (ext_t),
    .ext_format         (ext_format)
  );

  // The pending field request is for the sub-block after the residual port's own
  logic ahead_request;

  assign ahead_request = req_valid & res_active & (req_parity != res_k[0]);
  assign ahead_need = ahead_request & (req_start_cur_sel != 4'd0);

  // The next load waits on that request, so its field reads go ahead of the window's reads of the
  // next sub-block's words. The word that the field port asks for is still the window's to read.
  // The hold is registered, so that it stays off the window's read request. It ends when the field
  // read is granted, and it is not set when that word is the window's next read or the one after.
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      field_first <= 1'b0;
    end else begin
      field_first <= ahead_request & (field_want != 2'b00) & (fetch_addr != field_addr)
                   & (fetch_next != field_addr) & !field_fetch;
    end
  end

  // The window's read below its start waits for the field request that the next load needs, and a
  // request for a later sub-block waits for it
  assign behind_read = behind_ok & !(ahead_request & (field_want != 2'b00));

  // RECONSTRUCTION
  logic                    deq_valid;
  logic                    deq_format;
  logic [FIELDS-1:0][11:0] deq_residual;
  logic [FIELDS-1:0][11:0] deq_plane;
  logic                    sum_valid;
  logic                    sum_format;
  logic [FIELDS-1:0][12:0] sum_value;
  logic                    tile_valid;
  logic [63:0]             tile_word;

  fbd_unpack u_unpack (
    .clk        (clk),
    .rst_n      (local_rst_n),
    .scan_en    (scan_en),
    .stall      (stall),
    .ext_valid  (ext_valid),
    .ext_bits   (ext_bits),
    .ext_parity (ext_parity),
    .ext_t      (ext_t),
    .ext_format (ext_format),
    .offset     (unp_offset),
    .width      (unp_width),
    .signed_res (unp_signed),
    .base       (unp_base),
    .gy         (unp_gy),
    .unp_valid  (unp_valid),
    .unp_parity (unp_parity),
    .unp_t      (unp_t),
    .unp_format (unp_format),
    .unp_field  (unp_field),
    .unp_row    (unp_row)
  );

  fbd_dequant u_dequant (
    .clk          (clk),
    .rst_n        (local_rst_n),
    .scan_en      (scan_en),
    .stall        (stall),
    .unp_valid    (unp_valid),
    .unp_t        (unp_t),
    .unp_format   (unp_format),
    .unp_field    (unp_field),
    .unp_row      (unp_row),
    .shift        (deq_shift),
    .gx           (deq_gx),
    .deq_valid    (deq_valid),
    .deq_format   (deq_format),
    .deq_residual (deq_residual),
    .deq_plane    (deq_plane)
  );

  fbd_recon u_recon (
    .clk          (clk),
    .rst_n        (local_rst_n),
    .scan_en      (scan_en),
    .stall        (stall),
    .deq_valid    (deq_valid),
    .deq_format   (deq_format),
    .deq_residual (deq_residual),
    .deq_plane    (deq_plane),
    .sum_valid    (sum_valid),
    .sum_format   (sum_format),
    .sum_value    (sum_value)
  );

  fbd_recon_final u_recon_final (
    .clk        (clk),
    .rst_n      (local_rst_n),
    .scan_en    (scan_en),
    .stall      (stall),
    .sum_valid  (sum_valid),
    .sum_format (sum_format),
    .sum_value  (sum_value),
    .pix_valid  (tile_valid),
    .pix_word   (tile_word)
  );

  // WORD RELEASE
  logic [15:0] done_tag;
  logic        done_error;

  fbd_word_release u_release (
    .clk         (clk),
    .rst_n       (local_rst_n),
    .slot_msg    (slot_msg),
    .slot_valid  (slot_valid),
    .head        (head),
    .res_active  (res_active),
    .res_slot    (res_slot),
    .res_k       (res_k),
    .res_abs     (res_abs),
    .target_on   (target_on),
    .target      (target),
    .arrive      (arrive),
    .arrive_addr (arrive_addr),
    .write_ptr   (write_ptr),
    .free_error  (free_error),
    .flag_valid  (flag_valid),
    .flag_slot   (flag_slot),
    .end_valid   (end_valid),
    .end_slot    (end_slot),
    .free        (free),
    .free_ptr    (free_ptr),
    .free_count  (free_count),
    .sb_base     (sb_base),
    .word_free   (word_free),
    .done        (done),
    .done_tag    (done_tag),
    .done_error  (done_error)
  );

  // TILE BUFFERS AND PIXEL LINK
  logic             link_room;
  logic             link_release;
  logic             link_release_buf;
  logic             link_release_next;
  logic             tile_read;
  logic             tile_read_buf;
  logic             tile_read_last;
  logic [1:0][63:0] tile_data;
  logic [1:0][15:0] buf_tag;
  logic [1:0]       buf_error;

  fbd_tile_buffer u_tile (
    .clk              (clk),
    .rst_n            (local_rst_n),
    .pix_valid        (tile_valid),
    .pix_word         (tile_word),
    .stall            (stall),
    .done             (done),
    .done_tag         (done_tag),
    .done_error       (done_error),
    .link_room        (link_room),
    .link_release     (link_release),
    .link_release_buf (link_release_buf),
    .link_release_next (link_release_next),
    .read             (tile_read),
    .read_buf         (tile_read_buf),
    .read_last        (tile_read_last),
    .read_data        (tile_data),
    .buf_tag          (buf_tag),
    .buf_error        (buf_error)
  );

  fbd_pixel_link u_link (
    .clk               (clk),
    .rst_n             (local_rst_n),
    .scan_en           (scan_en),
    .read              (tile_read),
    .read_buf          (tile_read_buf),
    .read_last         (tile_read_last),
    .read_data         (tile_data),
    .buf_tag           (buf_tag),
    .buf_error         (buf_error),
    .room              (link_room),
    .release_buf_valid (link_release),
    .release_buf       (link_release_buf),
    .release_next      (link_release_next),
    .pix_valid         (pix_valid),
    .pix_ready         (pix_ready),
    .pix_data          (pix_data),
    .pix_tag           (pix_tag),
    .pix_last          (pix_last),
    .pix_error         (pix_error)
  );

endmodule
