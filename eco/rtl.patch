diff -ruN a/rtl/ingest.sv b/rtl/ingest.sv
--- a/rtl/ingest.sv
+++ b/rtl/ingest.sv
@@ -10,6 +10,7 @@
   input  logic                        frame_start,
   input  logic [EDGES*10-1:0]         committed_edges,
   output logic                        frame_first,
+  output logic [31:0]                 stall_count,
   output logic                        overflow_set,
   output logic                        beat_valid,
   input  logic                        beat_ready,
@@ -49,6 +50,16 @@
     end
   end
 
+  stall_counter stalls (
+    .clk(clk),
+    .rst(rst),
+    .frame_open(open),
+    .sample_valid(sample_valid),
+    .sample_ready(sample_ready),
+    .sample_last(sample_last),
+    .stall_count(stall_count)
+  );
+
   // working edges follow the committed set until the frame's first beat
   logic [EDGES-1:0][9:0] edges;
 
diff -ruN a/rtl/pamlico_cmp.sv b/rtl/pamlico_cmp.sv
--- a/rtl/pamlico_cmp.sv
+++ b/rtl/pamlico_cmp.sv
@@ -103,6 +103,7 @@
   logic [BANKS-1:0][ACCESS_BITS-1:0] output_access;
   logic [SUMS-1:0][31:0] sums;
   logic [COEFFICIENTS-1:0][31:0] coefficients;
+  logic [31:0] stall_count;
 
   // reset synchronizers
   sync_cell core_reset_sync (
@@ -195,7 +196,8 @@
     .pivot_set(pivot_set),
     .end_of_frame(end_of_frame),
     .ingest_open(ingest_open),
-    .frame_done(frame_done)
+    .frame_done(frame_done),
+    .stall_count(stall_count)
   );
 
   // frame control
@@ -252,6 +254,7 @@
     // verilator lint_off PINCONNECTEMPTY
     .frame_first(),
     // verilator lint_on PINCONNECTEMPTY
+    .stall_count(stall_count),
     .overflow_set(overflow_set),
     .beat_valid(beat_valid),
     .beat_ready(beat_ready),
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -25,7 +25,8 @@
   input  logic pivot_set,
   input  logic end_of_frame,
   input  logic ingest_open,
-  input  logic frame_done
+  input  logic frame_done,
+  input  logic [31:0] stall_count
 );
 
   localparam logic [5:0] ADDRESS_ID = 6'h00;
@@ -37,8 +38,9 @@
   localparam logic [5:0] ADDRESS_RIDGE = 6'h06;
   localparam logic [5:0] ADDRESS_STATUS = 6'h07;
   localparam logic [5:0] ADDRESS_FRAME_COUNT = 6'h08;
+  localparam logic [5:0] ADDRESS_STALL_COUNT = 6'h09;
 
-  localparam logic [31:0] ID_VALUE = 32'h434D5001;
+  localparam logic [31:0] ID_VALUE = 32'h434D5002;
   localparam logic [EDGES*10-1:0] EDGES_RESET = {10'd896, 10'd768, 10'd640, 10'd512, 10'd384, 10'd256, 10'd128};
 
   logic request_seen;
@@ -85,6 +87,7 @@
       ADDRESS_RIDGE: read_value = ridge;
       ADDRESS_STATUS: read_value = {27'b0, ingest_open, end_of_frame, edges_ready, pivot, overflow};
       ADDRESS_FRAME_COUNT: read_value = frame_count;
+      ADDRESS_STALL_COUNT: read_value = stall_count;
       default: read_value = 32'd0;
     endcase
   end
diff -ruN a/rtl/stall_counter.sv b/rtl/stall_counter.sv
--- a/rtl/stall_counter.sv
+++ b/rtl/stall_counter.sv
@@ -0,0 +1,31 @@
+module stall_counter (
+  input  logic        clk,
+  input  logic        rst,
+  input  logic        frame_open,
+  input  logic        sample_valid,
+  input  logic        sample_ready,
+  input  logic        sample_last,
+  output logic [31:0] stall_count
+);
+
+  logic stall;
+  logic close;
+  logic [31:0] count;
+
+  // a frame opens at the edge that raises sample_ready, so no stall can come before its first beat
+  assign stall = frame_open & sample_valid & ~sample_ready;
+  assign close = sample_valid & sample_ready & sample_last;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      count <= 32'd0;
+      stall_count <= 32'd0;
+    end else if (close) begin
+      count <= 32'd0;
+      stall_count <= count;
+    end else if (stall && count != 32'hFFFF_FFFF) begin
+      count <= count + 32'd1;
+    end
+  end
+
+endmodule
