Stepping B, change 2: testbench with invalid table entries.

The testbench accepts a discard bit that the translator sets, and still
requires the one that the cell brings.

diff -ruN a/tb/copynet_tb.sv b/tb/copynet_tb.sv
--- a/tb/copynet_tb.sv
+++ b/tb/copynet_tb.sv
@@ -390,7 +390,8 @@
         copies_seen = 0;
         if (oldest[15])
           report($sformatf("output %0d sent a data copy of a configuration cell", o));
-        if (header[14:9] !== oldest[14:9])
+        // an invalid table entry may set the discard bit, and never clears it
+        if (header[13:9] !== oldest[13:9] || (oldest[14] === 1'b1 && header[14] !== 1'b1))
           report($sformatf("output %0d discard and group %h, cell has %h", o, header[14:9],
                            oldest[14:9]));
       end else if (!have_cell || int'(header[8:5]) != copies_seen) begin
