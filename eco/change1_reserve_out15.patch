Stepping B, change 1: output 15 reserved.

While CONTROL[0] (reserve_out15) is set, a run whose copy total is 16 and
which has two or more cells gives up its last cell, which waits for the next
slot. A lone cell of 16 copies is admitted with the interval [0, 14], so copy
index 15 is not sent. The cut is made after the run count and total
registers, which keep the run as admitted, so LAST_RUN shows the run before
the cut. The queue, the lanes, the intervals, the output controls and
CELLS_ADMITTED take the count after it.

diff -ruN a/rtl/cn_running_adder.sv b/rtl/cn_running_adder.sv
--- a/rtl/cn_running_adder.sv
+++ b/rtl/cn_running_adder.sv
@@ -10,7 +10,7 @@
   input  logic [ADMIT_WINDOW-1:0]     win_config,
   input  logic [ADMIT_WINDOW*4-1:0]   win_copies_m1,
   input  logic [ADMIT_WINDOW*5-1:0]   win_group,
-  output logic [4:0]                  run_count,
+  output logic [4:0]                  run_cells,
   output logic                        run_update,
   output logic [16*4-1:0]             run_start,
   output logic [16*4-1:0]             run_end,
@@ -208,6 +208,7 @@
   // run count and copy total
   // These two keep their hold multiplexer on the ungated clock, because the
   // output 15 change of the metal-only stepping taps the hold path.
+  logic [4:0] run_count;
   logic [4:0] run_total;
   logic [4:0] prefix [W];
 
@@ -249,12 +250,27 @@
     end
   end
 
+  // output 15 reserved
+  // The cut is made after the count and total registers, which keep the run
+  // as admitted. A total never exceeds 16, so bit 4 alone marks a full run.
+  // A lone cell of 16 copies keeps its place and loses output 15 instead,
+  // because cutting it would stall the queue.
+  logic reserve_out15;
+  logic full_run;
+  logic cut;
+  logic lone;
+
+  assign full_run = reserve_out15 && run_total[4];
+  assign cut = full_run && run_count >= 5'd2;
+  assign lone = full_run && run_count < 5'd2;
+  assign run_cells = run_count - {4'd0, cut};
+
   // cells of the run, from the count
   logic [W-1:0] in_run;
 
   always_comb begin
     for (int j = 0; j < W; j++) begin
-      in_run[j] = 5'(j) < run_count;
+      in_run[j] = 5'(j) < run_cells;
     end
   end
 
@@ -270,6 +286,9 @@
     for (int j = 0; j < W; j++) begin
       interval_end[j] = 4'(prefix[j] - 5'd1);
     end
+    if (lone) begin
+      interval_end[0][0] = 1'b0;
+    end
   end
 
   always_ff @(posedge interval_clk or negedge rst_n) begin
@@ -326,7 +345,7 @@
       out_active <= '0;
       out_config <= 1'b0;
     end else begin
-      out_active <= owner_active & ~{15'd0, response};
+      out_active <= owner_active & ~{15'd0, response} & ~{full_run, 15'd0};
       out_config <= response;
     end
   end
@@ -338,7 +357,6 @@
   end
 
   // registers
-  logic reserve_out15;
   logic [31:0] cells_admitted;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -353,7 +371,7 @@
     if (!rst_n) begin
       cells_admitted <= '0;
     end else begin
-      cells_admitted <= cells_admitted + {27'd0, run_count};
+      cells_admitted <= cells_admitted + {27'd0, run_cells};
     end
   end
 
diff -ruN a/rtl/copynet.sv b/rtl/copynet.sv
--- a/rtl/copynet.sv
+++ b/rtl/copynet.sv
@@ -161,7 +161,7 @@
     .win_config    (win_config),
     .win_copies_m1 (win_copies_m1),
     .win_group     (win_group),
-    .run_count     (run_count),
+    .run_cells     (run_count),
     .run_update    (run_update),
     .run_start     (run_start),
     .run_end       (run_end),
