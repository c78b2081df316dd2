Stepping B, change 1: testbench with output 15 reserved.

The testbench follows CONTROL[0] from the answers to register writes, and
expects 15 copies of a cell of 16 copies while it is set.

diff -ruN a/tb/copynet_tb.sv b/tb/copynet_tb.sv
--- a/tb/copynet_tb.sv
+++ b/tb/copynet_tb.sv
@@ -61,6 +61,9 @@
   int slot_cycle = 0;
   logic ready_before = 1'b0;
 
+  // CONTROL[0], followed from the answers to register writes
+  bit reserve_out15 = 1'b0;
+
   // accepted cells, oldest first
   logic [511:0] queue_model [$];
   logic [511:0] arriving [16];
@@ -200,6 +203,7 @@
     if (in_reset) begin
       reset_seen = 1'b1;
       aligned = 1'b0;
+      reserve_out15 = 1'b0;
       queue_model.delete();
       arriving_mask = '0;
       foreach (copy_length[o])
@@ -372,6 +376,10 @@
                            oldest[13:9]));
         if (copy_words[o][95:16] !== oldest[95:16] || copy_words[o][511:144] !== oldest[511:144])
           report($sformatf("response on output %0d does not carry the payload of the oldest cell", o));
+        // A write of CONTROL is stored in cycle 31 of its own slot and acts on
+        // every later run. Its answer ends before the copies of the next run.
+        if (copy_words[o][31:30] == 2'd2 && copy_words[o][39:32] == 8'h01 && copy_words[o][143:128] == 16'd0)
+          reserve_out15 = copy_words[o][64];
         continue;
       end
 
@@ -387,6 +395,9 @@
         cells_checked++;
         have_cell = 1'b1;
         copies_wanted = oldest[15] ? 1 : int'(oldest[8:5]) + 1;
+        // a cell of 16 copies always runs alone, and loses copy 15 while output 15 is reserved
+        if (reserve_out15 && copies_wanted == 16)
+          copies_wanted = 15;
         copies_seen = 0;
         if (oldest[15])
           report($sformatf("output %0d sent a data copy of a configuration cell", o));
