diff -ruN a/rtl/cedar_emt.sv b/rtl/cedar_emt.sv
--- a/rtl/cedar_emt.sv
+++ b/rtl/cedar_emt.sv
@@ -278,12 +278,23 @@
     .result_beat   (result_beat)
   );
 
+  // ECC event counts, and the STATUS result
+  logic [127:0] status_beat;
+
+  emt_status u_status (
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .result_valid(result_valid),
+    .result_beat (result_beat),
+    .status_beat (status_beat)
+  );
+
   // result registers, edge 28
   emt_result u_result (
     .clk         (clk),
     .rst_n       (rst_n),
     .result_valid(result_valid),
-    .result_beat (result_beat),
+    .result_beat (status_beat),
     .res_valid   (res_valid),
     .res_data    (res_data)
   );
diff -ruN a/rtl/emt_status.sv b/rtl/emt_status.sv
--- a/rtl/emt_status.sv
+++ b/rtl/emt_status.sv
@@ -0,0 +1,65 @@
+// ECC event counts and the STATUS result
+//
+// Two saturating counters count the results that leave with the corrected or the uncorrectable
+// bit set. A STATUS beat takes both counts into its payload, with its error bit cleared, as it
+// enters the result registers, and both counters clear at that edge. Every other bit of the beat
+// passes through unchanged.
+module emt_status (
+  input  logic         clk,
+  input  logic         rst_n,
+  input  logic         result_valid,
+  input  logic [127:0] result_beat,
+  output logic [127:0] status_beat
+);
+
+  localparam logic [3:0] OP_STATUS = 4'd6;
+
+  logic leaving;
+  logic status;
+  logic corrected;
+  logic uncorrectable;
+
+  // Leaving follows the result registers, so that a result that reset drops is not counted.
+  assign leaving = rst_n & result_valid;
+  assign status = result_beat[127:124] == OP_STATUS;
+  assign corrected = result_beat[120];
+  assign uncorrectable = result_beat[121];
+
+  // counters
+  logic [15:0] corrected_count;
+  logic [15:0] uncorrectable_count;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      corrected_count <= '0;
+    end
+    else if (leaving & status) begin
+      corrected_count <= '0;
+    end
+    else if (leaving & corrected & ~&corrected_count) begin
+      corrected_count <= corrected_count + 16'd1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      uncorrectable_count <= '0;
+    end
+    else if (leaving & status) begin
+      uncorrectable_count <= '0;
+    end
+    else if (leaving & uncorrectable & ~&uncorrectable_count) begin
+      uncorrectable_count <= uncorrectable_count + 16'd1;
+    end
+  end
+
+  // STATUS override
+  always_comb begin
+    status_beat = result_beat;
+    if (status) begin
+      status_beat[123] = 1'b0;
+      status_beat[31:0] = {uncorrectable_count, corrected_count};
+    end
+  end
+
+endmodule
