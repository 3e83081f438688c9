// Leading-field port of the bit aligner, one sub-block ahead of the residual port.
module fbd_field_port
  import fbd_pkg::*;
#(
  localparam int LEAD_MAX = 116,
  localparam int LEAD_BYTES = (LEAD_MAX + 7) / 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  // request
  input  logic                  req_valid,
  input  logic                  req_fresh,   // first cycle of the request
  input  logic [SLOT_BITS-1:0]  req_slot,
  input  logic                  req_parity,
  input  logic                  req_raw,
  input  logic                  req_plane,
  input  logic                  req_size_error,
  input  logic [6:0]            req_abs,
  input  logic [6:0]            req_next_abs,
  input  logic [4:0]            req_byte,
  input  logic [3:0]            req_cur_sel,
  input  logic [3:0]            req_next_sel,
  input  logic [7:0]            req_start_off,
  input  logic [6:0]            req_start_abs,
  input  logic [6:0]            req_start_left,
  input  logic [3:0]            req_start_cur_sel,
  input  logic [3:0]            req_start_next_sel,
  input  logic [7:0]            req_spill_limit,
  input  logic [14:0]           req_room,
  // users of the context slots
  input  logic [1:0]            ctx_valid,
  input  logic                  res_active,
  input  logic                  res_parity,
  input  logic                  ext_valid,
  input  logic                  ext_parity,
  input  logic                  unp_valid,
  input  logic                  unp_parity,
  // payload buffer
  input  logic [6:0]            write_ptr,
  input  logic                  arrive,
  input  logic [6:0]            arrive_addr,
  input  logic [255:0]          read_data,
  output logic                  field_ok,    // read wanted for the leading fields
  output logic [6:0]            field_addr,
  output logic [1:0]            field_want,  // second and first word still to be read
  output logic                  lf_open,     // request may fire once its words are in
  output logic                  lf_fire,
  // leading-field stage
  output logic                  fld_valid,
  output logic [LEAD_MAX-1:0]   fld_bits,
  output logic [SLOT_BITS-1:0]  fld_slot,
  output logic                  fld_parity,
  output logic                  fld_raw,
  output logic                  fld_plane,
  output logic                  fld_size_error,
  output logic [7:0]            fld_start_off,
  output logic [6:0]            fld_start_abs,
  output logic [6:0]            fld_start_left,
  output logic [3:0]            fld_start_cur_sel,
  output logic [3:0]            fld_start_next_sel,
  output logic [7:0]            fld_spill_limit,
  output logic [14:0]           fld_room
);

  logic [1:0] busy;
  logic       need_cur;
  logic       need_next;
  logic       have_cur;
  logic       have_next;
  logic       arrive_cur;
  logic       arrive_next;
  logic       cur_ok;
  logic       next_ok;
  logic       fld_clk;

  // CONTEXT SLOT USE
  // A slot is busy from its leading fields until its last pixels leave the unpack stage.
  for (genvar p = 0; p < 2; p++) begin : g_busy
    assign busy[p] = ctx_valid[p]
                   | (res_active & (res_parity == p[0]))
                   | (ext_valid & (ext_parity == p[0]))
                   | (unp_valid & (unp_parity == p[0]))
                   | (fld_valid & (fld_parity == p[0]));
  end

  // WORDS OF THE REQUEST
  // The fields are taken from every read of their words, whichever port asked for it,
  // and the port asks for a word itself only while no read of it has returned.
  assign need_cur = req_cur_sel != 4'd0;
  assign need_next = req_next_sel != 4'd0;
  assign arrive_cur = arrive & (arrive_addr == req_abs);
  assign arrive_next = arrive & (arrive_addr == req_next_abs);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      have_cur <= 1'b0;
      have_next <= 1'b0;
    end else if (req_fresh) begin
      have_cur <= arrive_cur;
      have_next <= arrive_next;
    end else begin
      have_cur <= have_cur | arrive_cur;
      have_next <= have_next | arrive_next;
    end
  end

  assign cur_ok = !need_cur | arrive_cur | (have_cur & !req_fresh);
  assign next_ok = !need_next | arrive_next | (have_next & !req_fresh);

  // FIELD READS
  logic       want_cur;
  logic       want_next;
  logic [6:0] field_avail;

  assign want_cur = need_cur & !cur_ok;
  assign want_next = need_next & !next_ok;
  assign field_want = {want_next, want_cur};
  assign field_addr = want_cur ? req_abs : req_next_abs;
  assign field_avail = write_ptr - field_addr;
  assign field_ok = req_valid & (want_cur | want_next)
                  & (field_avail != 7'd0) & (field_avail <= 7'd64);

  assign lf_open = req_valid & !busy[req_parity];
  assign lf_fire = lf_open & cur_ok & next_ok;

  // EXTRACTION
  // Byte i of the fields is byte (req_byte + i) mod 32 of the returning word, from the
  // first word while that sum stays below 32 and from the second word beyond. A new
  // request clears the fields, and a byte loads only from a word that the request selects.
  // A word at or beyond W has no select, so its bytes stay zero even when another read of
  // its buffer address returns.
  logic [8*LEAD_BYTES-1:0] rotated;
  logic [511:0]            doubled;

  assign doubled = {read_data, read_data};
  assign rotated = (8*LEAD_BYTES)'(doubled >> {req_byte, 3'b000});

  for (genvar i = 0; i < LEAD_BYTES; i++) begin : g_byte
    localparam int HIGH = (8*i + 7 < LEAD_MAX) ? 8*i + 7 : LEAD_MAX - 1;
    logic from_cur;
    logic take;
    logic load;
    logic byte_clk;

    assign from_cur = ({1'b0, req_byte} + 6'(i)) < 6'd32;
    assign take = from_cur ? (arrive_cur & need_cur) : (arrive_next & need_next);
    assign load = req_fresh | take;

    fbd_clock_gate u_gate (
      .clk         (clk),
      .enable      (load | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      fld_bits[HIGH:8*i] <= take ? rotated[HIGH:8*i] : '0;
    end
  end

  fbd_clock_gate u_fld_gate (
    .clk         (clk),
    .enable      (lf_fire | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (fld_clk)
  );

  always_ff @(posedge fld_clk) begin
    fld_slot <= req_slot;
    fld_parity <= req_parity;
    fld_raw <= req_raw;
    fld_plane <= req_plane;
    fld_size_error <= req_size_error;
    fld_start_off <= req_start_off;
    fld_start_abs <= req_start_abs;
    fld_start_left <= req_start_left;
    fld_start_cur_sel <= req_start_cur_sel;
    fld_start_next_sel <= req_start_next_sel;
    fld_spill_limit <= req_spill_limit;
    fld_room <= req_room;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fld_valid <= 1'b0;
    end else begin
      fld_valid <= lf_fire;
    end
  end

endmodule
