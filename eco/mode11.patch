--- a/rtl/fbd_dequant.sv
+++ b/rtl/fbd_dequant.sv
@@ -18,6 +18,7 @@
   input  logic [PIXELS_PER_CYCLE-1:0][3:0][11:0] unp_row,
   // sub-block context
   input  logic [3:0]                             shift,
+  input  logic                                   midpoint,
   input  logic [3:0][7:0]                        gx,
   // dequantization stage
   output logic                                   deq_valid,
@@ -28,27 +29,35 @@
 
   logic [FIELDS-1:0][11:0] residual;
   logic [FIELDS-1:0][11:0] plane;
+  logic [10:0]             half;
   logic                    deq_clk;
 
-  // SHIFT AND SATURATE
+  // SHIFT, SATURATE AND MIDPOINT
   // The plane term stays within 12 signed bits and a channel within 10, so a shifted
-  // residual saturated to 12 signed bits clamps to the same channel value.
+  // residual saturated to 12 signed bits clamps to the same channel value. A mode-11 residual
+  // then gets bit q-1 set for q from 1 to 11, which adds the midpoint of its interval because
+  // the low q bits of a shifted residual are zero.
+  assign half = midpoint ? 11'((12'd1 << shift) >> 1) : 11'd0;
+
   for (genvar k = 0; k < FIELDS; k++) begin : g_shift
     logic [25:0] full;
     logic        fits;
+    logic [11:0] limited;
 
     assign full = 26'($signed(unp_field[k])) << shift;
     assign fits = (full[25:11] == '0) | (full[25:11] == '1);
 
     always_comb begin
       if (fits) begin
-        residual[k] = full[11:0];
+        limited = full[11:0];
       end else if (full[25]) begin
-        residual[k] = 12'h800;
+        limited = 12'h800;
       end else begin
-        residual[k] = 12'h7ff;
+        limited = 12'h7ff;
       end
     end
+
+    assign residual[k] = limited | {1'b0, half};
   end
 
   // PLANE TERM
--- a/rtl/fbd_field_decode.sv
+++ b/rtl/fbd_field_decode.sv
@@ -47,6 +47,7 @@
   // dequantization stage
   input  logic                             deq_sel,
   output logic [3:0]                       deq_shift,
+  output logic                             deq_midpoint,
   output logic [3:0][7:0]                  deq_gx,
   // superblock flags
   output logic                             flag_valid,
@@ -56,6 +57,8 @@
 );
 
   logic        format;
+  logic        raw;
+  logic        midpoint;
   logic [63:0] qtable;
   logic [3:0]  qidx;
   logic [31:0] base;
@@ -71,6 +74,10 @@
   logic [6:0]  step_next;
   logic        spill_next;
 
+  // Mode 11 arrives with raw and plane both set
+  assign raw = fld_raw & !fld_plane;
+  assign midpoint = fld_raw & fld_plane;
+
   assign format = slot_msg[fld_slot].format;
   assign qtable = slot_msg[fld_slot].qtable;
   assign qidx = fld_bits[19:16];
@@ -82,7 +89,7 @@
   always_comb begin
     for (int c = 0; c < 4; c++) begin
       wide[c] = (fld_bits[4*c +: 4] > 4'(MAX_WIDTH));
-      if (fld_raw) begin
+      if (raw) begin
         if (format == FORMAT_RGB101010A2) begin
           width[c] = (c == 3) ? 4'd2 : 4'd10;
         end else begin
@@ -96,7 +103,7 @@
     end
   end
 
-  assign clamp_flag = !fld_raw & (wide != 4'd0);
+  assign clamp_flag = !raw & (wide != 4'd0);
 
   // FIELD POSITIONS
   assign prefix[0] = '0;
@@ -116,11 +123,11 @@
   end
 
   // QUANTIZER, BASE AND GRADIENTS
-  assign shift = fld_raw ? 4'd0 : qtable[4*qidx +: 4];
+  assign shift = raw ? 4'd0 : qtable[4*qidx +: 4];
 
   always_comb begin
     for (int c = 0; c < 4; c++) begin
-      if (fld_raw) begin
+      if (raw) begin
         base_channel[c] = '0;
       end else if (format == FORMAT_RGB101010A2) begin
         base_channel[c] = (c == 3) ? {8'd0, base[31:30]} : base[10*c +: 10];
@@ -137,6 +144,7 @@
   logic [1:0][3:0][3:0]        ctx_width;
   logic [1:0]                  ctx_signed;
   logic [1:0][3:0]             ctx_shift;
+  logic [1:0]                  ctx_midpoint;
   logic [1:0][3:0][9:0]        ctx_base;
   logic [1:0][3:0][7:0]        ctx_gx;
   logic [1:0][3:0][7:0]        ctx_gy;
@@ -158,6 +166,7 @@
     logic [3:0][3:0]        width_q;
     logic                   signed_q;
     logic [3:0]             shift_q;
+    logic                   midpoint_q;
     logic [3:0][9:0]        base_q;
     logic [3:0][7:0]        gx_q;
     logic [3:0][7:0]        gy_q;
@@ -183,8 +192,9 @@
       format_q <= format;
       offset_q <= offset;
       width_q <= width;
-      signed_q <= !fld_raw;
+      signed_q <= !raw;
       shift_q <= shift;
+      midpoint_q <= midpoint;
       base_q <= base_channel;
       gx_q <= gx;
       gy_q <= gy;
@@ -206,6 +216,7 @@
     assign ctx_width[p] = width_q;
     assign ctx_signed[p] = signed_q;
     assign ctx_shift[p] = shift_q;
+    assign ctx_midpoint[p] = midpoint_q;
     assign ctx_base[p] = base_q;
     assign ctx_gx[p] = gx_q;
     assign ctx_gy[p] = gy_q;
@@ -225,6 +236,7 @@
   assign unp_base = ctx_base[unp_sel];
   assign unp_gy = ctx_gy[unp_sel];
   assign deq_shift = ctx_shift[deq_sel];
+  assign deq_midpoint = ctx_midpoint[deq_sel];
   assign deq_gx = ctx_gx[deq_sel];
 
   // SUPERBLOCK FLAGS
--- a/rtl/fbd_mode_decode.sv
+++ b/rtl/fbd_mode_decode.sv
@@ -10,20 +10,23 @@
   output logic                   size_error
 );
 
-  // Mode 11 decodes as raw in this revision
+  // Mode 11 sets raw and plane together, which field decode takes as a plane sub-block with
+  // midpoint-rounded residuals. The pair passes through the existing stage registers, so the
+  // mode needs none of its own.
   assign raw = mode[1];
-  assign plane = (mode == MODE_PLANE);
+  assign plane = mode[0];
 
   always_comb begin
-    if (raw) begin
-      lead_bits = 7'd0;
-    end else if (plane) begin
+    if (plane) begin
       lead_bits = 7'd116;
+    end else if (raw) begin
+      lead_bits = 7'd0;
     end else begin
       lead_bits = 7'd52;
     end
   end
 
-  assign size_error = raw & (size != OFFSET_BITS'(64));
+  // A mode-11 sub-block declares its own size
+  assign size_error = (mode == MODE_RAW) & (size != OFFSET_BITS'(64));
 
 endmodule
--- a/rtl/fbd_slice.sv
+++ b/rtl/fbd_slice.sv
@@ -398,6 +398,7 @@
   logic [3:0][9:0]        unp_base;
   logic [3:0][7:0]        unp_gy;
   logic [3:0]             deq_shift;
+  logic                   deq_midpoint;
   logic [3:0][7:0]        deq_gx;
   logic                   flag_valid;
   logic [SLOT_BITS-1:0] flag_slot;
@@ -443,6 +444,7 @@
     .unp_gy             (unp_gy),
     .deq_sel            (unp_parity),
     .deq_shift          (deq_shift),
+    .deq_midpoint       (deq_midpoint),
     .deq_gx             (deq_gx),
     .flag_valid         (flag_valid),
     .flag_slot          (flag_slot),
@@ -563,6 +565,7 @@
     .unp_field    (unp_field),
     .unp_row      (unp_row),
     .shift        (deq_shift),
+    .midpoint     (deq_midpoint),
     .gx           (deq_gx),
     .deq_valid    (deq_valid),
     .deq_format   (deq_format),
