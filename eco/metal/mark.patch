Early mark of the transmit capture and the ID of dpd_metal, made with diff -u against the dpd_eco RTL.
--- a/rtl/dpd_transient.sv
+++ b/rtl/dpd_transient.sv
@@ -35,7 +35,10 @@
   output logic [15:0]        out_i,
   output logic [15:0]        out_q,
   output logic [1:0]         out_rail,
-  output logic               out_flag
+  output logic               out_flag,
+
+  // early mark of the sample before the capture copy, for the capture write
+  output logic               out_mark
 );
 
   typedef struct packed {
@@ -68,6 +71,7 @@
   logic               early;
 
   slot_t              slot [38:43];
+  logic               mark_chain [38:43];
   logic [7:0]         address;
   logic               bank_38;
   logic               bank_39;
@@ -424,4 +428,19 @@
     out_rail <= slot[43].rail;
   end
 
+  // early mark
+  // The capture memory takes a word one edge after its write register loads
+  // it. By then the seven slots after the sample are in the capture copy and
+  // in the slot registers of cycles 43 to 38, and the mark is the flag of the
+  // nearest valid one. A flag is set only on a valid slot, so the valid bit is
+  // needed only to pass an empty slot.
+  always_comb begin
+    mark_chain[38] = slot[38].flag;
+    for (int c = 39; c <= 43; c++) begin
+      mark_chain[c] = slot[c].flag | (~slot[c].valid & mark_chain[c-1]);
+    end
+  end
+
+  assign out_mark = out_flag | (~out_valid & mark_chain[43]);
+
 endmodule
--- a/rtl/dpd_capture.sv
+++ b/rtl/dpd_capture.sv
@@ -15,6 +15,9 @@
   input  logic [1:0]  out_rail,
   input  logic        out_flag,
 
+  // early mark of the word in tx_ram_word, in the cycle after it loads
+  input  logic        out_mark,
+
   // control and firmware read from dpd_regs
   input  logic        cap_start,
   input  logic [11:0] cap_fb_delay,
@@ -171,7 +174,7 @@
     .ce      (tx_ce),
     .we      (tx_ram_ce),
     .addr    (tx_addr),
-    .wdata   ({4'd0, tx_ram_word}),
+    .wdata   ({3'd0, out_mark, tx_ram_word}),
     .rdata   (tx_rdata)
   );
 
--- a/rtl/dpd.sv
+++ b/rtl/dpd.sv
@@ -77,6 +77,7 @@
   logic [15:0]            out_q;
   logic [1:0]             out_rail;
   logic                   out_flag;
+  logic                   out_mark;
 
   logic [3:0]             cfg_lead;
   logic [7:0]             cfg_min_dwell;
@@ -216,7 +217,8 @@
     .out_i              (out_i),
     .out_q              (out_q),
     .out_rail           (out_rail),
-    .out_flag           (out_flag)
+    .out_flag           (out_flag),
+    .out_mark           (out_mark)
   );
 
   dpd_capture u_capture (
@@ -231,6 +233,7 @@
     .out_q        (out_q),
     .out_rail     (out_rail),
     .out_flag     (out_flag),
+    .out_mark     (out_mark),
     .cap_start    (cap_start),
     .cap_fb_delay (cap_fb_delay),
     .cap_rd_ce    (cap_rd_ce),
--- a/rtl/dpd_regs.sv
+++ b/rtl/dpd_regs.sv
@@ -66,7 +66,7 @@
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
   localparam logic [1:0] RESP_DECERR = 2'b11;
-  localparam logic [31:0] ID_VALUE = 32'h4450_0100 + 32'(NUM_TAPS);
+  localparam logic [31:0] ID_VALUE = 32'h4450_0200 + 32'(NUM_TAPS);
 
   // The window closes at the edge after this count, so that a held table access
   // starts at cycle 39 of the first sample of the new frame, after the transient
