diff --git a/rtl/bse_decoder.v b/rtl/bse_decoder.v
index 8db9180..9a1d287 100644
--- a/rtl/bse_decoder.v
+++ b/rtl/bse_decoder.v
@@ -43,6 +43,7 @@ module bse_decoder #(
   output wire                  clear_status,
 
   input  wire [15:0]           overrun_count,
+  input  wire                  overrun_flag,
   input  wire [15:0]           dropped_frames,
   input  wire                  dac_overflow,
   input  wire                  busy,
@@ -615,12 +616,12 @@ module bse_decoder #(
   always @(*) begin
     case (addr_held)
       8'h00:   read_word = {31'd0, run_bit};
-      8'h01:   read_word = {29'd0, run_bit, dac_overflow, busy};
+      8'h01:   read_word = {28'd0, overrun_flag, run_bit, dac_overflow, busy};
       8'h02:   read_word = {16'd0, overrun_count};
       8'h03:   read_word = {16'd0, dropped_frames};
       8'h04:   read_word = {16'd0, packet_errors};
       8'h05:   read_word = {16'd0, step_count};
-      8'h06:   read_word = {16'd0, 8'h01, 4'd0, LANES[3:0]};
+      8'h06:   read_word = {16'd0, 8'h02, 4'd0, LANES[3:0]};
       8'h10:   read_word = {20'd0, ambient_reg};
       8'h11:   read_word = {11'd0, coefficient[0]};
       8'h12:   read_word = {11'd0, coefficient[1]};
diff --git a/rtl/bse_sequencer.v b/rtl/bse_sequencer.v
index 273c996..86bd696 100644
--- a/rtl/bse_sequencer.v
+++ b/rtl/bse_sequencer.v
@@ -24,6 +24,7 @@ module bse_sequencer #(
   output reg              totals,
   output reg              busy,
   output reg  [15:0]      overrun_count,
+  output reg              overrun_flag,
   output reg  [15:0]      step_count
 );
 
@@ -180,4 +181,16 @@ module bse_sequencer #(
       overrun_count <= overrun_count + 16'd1;
   end
 
+  // sticky overrun flag, STATUS[3] of revision 2: set by every overrun, the
+  // count saturated or not; cleared like the count, so a clear in the cycle
+  // of an overrun keeps the new overrun; reset by the core reset alone
+  always @(posedge overrun_clock) begin
+    if (!rst_n)
+      overrun_flag <= 1'b0;
+    else if (clear_status)
+      overrun_flag <= overrun;
+    else
+      overrun_flag <= 1'b1;
+  end
+
 endmodule
diff --git a/rtl/rovuma_bse.v b/rtl/rovuma_bse.v
index f6998f1..8f347e0 100644
--- a/rtl/rovuma_bse.v
+++ b/rtl/rovuma_bse.v
@@ -120,6 +120,7 @@ module rovuma_bse #(
   wire                clear_status;
 
   wire [15:0]         overrun_count;
+  wire                overrun_flag;
   wire [15:0]         dropped_frames;
   wire                dac_overflow;
   wire                busy;
@@ -175,6 +176,7 @@ module rovuma_bse #(
     .bitmap         (bitmap),
     .clear_status   (clear_status),
     .overrun_count  (overrun_count),
+    .overrun_flag   (overrun_flag),
     .dropped_frames (dropped_frames),
     .dac_overflow   (dac_overflow),
     .busy           (busy),
@@ -227,6 +229,7 @@ module rovuma_bse #(
     .totals        (totals),
     .busy          (busy),
     .overrun_count (overrun_count),
+    .overrun_flag  (overrun_flag),
     .step_count    (step_count)
   );
 
