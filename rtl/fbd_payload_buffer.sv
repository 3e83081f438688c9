// Circular payload buffer of 64 words with per-word beat errors.
module fbd_payload_buffer
  import fbd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ret_valid,
  input  logic [255:0] ret_data,
  input  logic         ret_error,
  input  logic         fetch_ok,       // window read request
  input  logic [6:0]   fetch_addr,
  input  logic         field_ok,       // leading-field read request
  input  logic [6:0]   field_addr,
  input  logic         behind_ok,      // window read below its start
  input  logic [6:0]   behind_addr,
  input  logic [5:0]   free_addr,
  output logic         fetch,          // request takes the port this cycle
  output logic         field_fetch,
  output logic         behind_fetch,
  output logic [6:0]   write_ptr,      // words written since reset, modulo 128
  output logic         arrive,         // read data on read_data this cycle
  output logic [6:0]   arrive_addr,
  output logic [255:0] read_data,
  output logic [3:0]   free_error      // beat errors of the four words from free_addr
);

  logic [PAYLOAD_WORDS-1:0] word_error;
  logic [5:0]               sram_addr;
  logic [6:0]               read_addr;

  // PORT ARBITRATION
  // Return-bus writes take the single port first, reads use the free cycles. The window
  // reads ahead of the leading-field port, which takes the cycles the window leaves. The
  // window's read below its start goes before the leading-field port, and its request is early,
  // so that the field port's request stays off the address.
  assign behind_fetch = behind_ok & !ret_valid & !fetch_ok;
  assign field_fetch = field_ok & !ret_valid & !fetch_ok & !behind_ok;
  assign fetch = fetch_ok & !ret_valid;
  assign read_addr = fetch_ok ? fetch_addr : behind_ok ? behind_addr : field_addr;
  assign sram_addr = ret_valid ? write_ptr[5:0] : read_addr[5:0];

  fbd_sram_64x256 u_sram (
    .clk    (clk),
    .enable (ret_valid | fetch | field_fetch | behind_fetch),
    .write  (ret_valid),
    .addr   (sram_addr),
    .wdata  (ret_data),
    .rdata  (read_data)
  );

  // WRITE POINTER AND READ RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      arrive <= 1'b0;
    end else begin
      write_ptr <= write_ptr + 7'(ret_valid);
      arrive <= fetch | field_fetch | behind_fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch | field_fetch | behind_fetch) begin
      arrive_addr <= read_addr;
    end
  end

  // BEAT ERRORS
  always_ff @(posedge clk) begin
    if (ret_valid) begin
      word_error[write_ptr[5:0]] <= ret_error;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_free_error
    assign free_error[i] = word_error[6'(free_addr + 6'(i))];
  end

endmodule
