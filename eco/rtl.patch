diff --git a/rtl/chukar_bfn.sv b/rtl/chukar_bfn.sv
index 7cb71dd..7e6eafa 100644
--- a/rtl/chukar_bfn.sv
+++ b/rtl/chukar_bfn.sv
@@ -70,6 +70,7 @@ module chukar_bfn (
   logic [4:0]   status_occupancy;
   logic         status_active_bank;
   logic         status_swap_pending;
+  logic         status_error;
 
   chukar_ingest ingest (
     .clk                  (clk),
@@ -107,7 +108,8 @@ module chukar_bfn (
     .status_counters      (status_counters),
     .status_occupancy     (status_occupancy),
     .status_active_bank   (status_active_bank),
-    .status_swap_pending  (status_swap_pending)
+    .status_swap_pending  (status_swap_pending),
+    .status_error         (status_error)
   );
 
   // ---------------------------------------------------------------------------
@@ -277,6 +279,7 @@ module chukar_bfn (
     .status_occupancy    (status_occupancy),
     .status_active_bank  (status_active_bank),
     .status_swap_pending (status_swap_pending),
+    .status_error        (status_error),
     .status_done         (status_done),
     .fifo_read           (fifo_read),
     .beam_out_valid      (beam_out_valid),
diff --git a/rtl/chukar_ingest.sv b/rtl/chukar_ingest.sv
index ab51bb5..79d2cec 100644
--- a/rtl/chukar_ingest.sv
+++ b/rtl/chukar_ingest.sv
@@ -45,7 +45,8 @@ module chukar_ingest (
   output logic [127:0] status_counters,
   output logic [4:0]   status_occupancy,
   output logic         status_active_bank,
-  output logic         status_swap_pending
+  output logic         status_swap_pending,
+  output logic         status_error
 );
 
   localparam logic [1:0] MODE_IDLE    = 2'd0;
@@ -459,4 +460,27 @@ module chukar_ingest (
     end
   end
 
+  // ---------------------------------------------------------------------------
+  // Error summary
+  // ---------------------------------------------------------------------------
+
+  // Set by every count of a dropped frame or a malformed packet and cleared
+  // by the snapshot. An event in the snapshot cycle belongs to the next one.
+  logic error_event;
+  logic error_seen;
+
+  assign error_event = counter_event[2] || counter_event[3];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      error_seen <= 1'b0;
+    else
+      error_seen <= error_event || (error_seen && !snapshot);
+  end
+
+  always_ff @(posedge clk) begin
+    if (snapshot)
+      status_error <= error_seen;
+  end
+
 endmodule
diff --git a/rtl/chukar_output.sv b/rtl/chukar_output.sv
index 3fcb0bf..69c625d 100644
--- a/rtl/chukar_output.sv
+++ b/rtl/chukar_output.sv
@@ -17,6 +17,7 @@ module chukar_output (
   input  logic [4:0]   status_occupancy,
   input  logic         status_active_bank,
   input  logic         status_swap_pending,
+  input  logic         status_error,
   output logic         status_done,
   output logic         fifo_read,
 
@@ -28,6 +29,8 @@ module chukar_output (
   output logic [31:0]  beam_out_data
 );
 
+  localparam logic [2:0] REVISION = 3'd1;
+
   // ---------------------------------------------------------------------------
   // Result FIFO
   // ---------------------------------------------------------------------------
@@ -96,7 +99,7 @@ module chukar_output (
       3'd1:    status_word = status_counters[63:32];
       3'd2:    status_word = status_counters[95:64];
       3'd3:    status_word = status_counters[127:96];
-      default: status_word = {22'd0, status_swap_pending, status_active_bank, 3'd0, status_occupancy};
+      default: status_word = {21'd0, status_error, status_swap_pending, status_active_bank, REVISION, status_occupancy};
     endcase
   end
 
