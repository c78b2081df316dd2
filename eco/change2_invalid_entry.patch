Stepping B, change 2: invalid table entries.

A data copy whose table entry has bit 31 clear leaves with the discard bit
(word 0 bit 14) set. Idle outputs and configuration responses load the idle
entry, which is valid, so they are never marked. STATUS[0] becomes a sticky
flag. It is set when a table's read capture shows bit 31 clear in cycles 22
to 31 of a slot in which the first of its four outputs carries a data copy,
and only reset clears it.

diff -ruN a/rtl/cn_config.sv b/rtl/cn_config.sv
--- a/rtl/cn_config.sv
+++ b/rtl/cn_config.sv
@@ -4,6 +4,8 @@
   input  logic                 clk,
   input  logic                 rst_n,
   input  logic                 scan_en,
+  input  logic [4:0]           slot_cycle,
+  input  logic [3:0]           table_active,
   input  logic [15:0]          bn_data,
   input  logic                 bn_valid,
   input  logic                 bn_soc,
@@ -175,16 +177,28 @@
     end
   end
 
-  // status, bit 0 reserved
-  // The flag is never set in this stepping. It is kept as a register for the
-  // sticky invalid-entry flag of the next stepping.
+  // sticky invalid-entry flag
+  // Table t captures the entries of outputs 4t to 4t+3 in cycles 22 to 25,
+  // and its macro holds the last read data until the next read. From cycle
+  // 22 to 31 its capture therefore holds a data copy's entry whenever output
+  // 4t is active. Before cycle 22 it may still hold a configuration read.
+  logic lookup_window;
+  logic [3:0] invalid_lookup;
   (* keep *) logic status_flag;
 
+  assign lookup_window = slot_cycle >= 5'd22;
+
+  always_comb begin
+    for (int t = 0; t < 4; t++) begin
+      invalid_lookup[t] = table_active[t] && !cfg_rdata[32*t + 31];
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       status_flag <= 1'b0;
-    end else begin
-      status_flag <= status_flag;
+    end else if (lookup_window && invalid_lookup != 4'd0) begin
+      status_flag <= 1'b1;
     end
   end
 
diff -ruN a/rtl/cn_translator.sv b/rtl/cn_translator.sv
--- a/rtl/cn_translator.sv
+++ b/rtl/cn_translator.sv
@@ -22,13 +22,13 @@
   localparam logic [31:0] IDLE_ENTRY = 32'h8000_0000;
 
   // entry register
-  // Bits 31:28 drive nothing in this stepping. They are kept as registers
-  // because the invalid-entry change of the next stepping rewires them.
+  // Bits 30:28 drive nothing. They are kept as registers with the rest of
+  // the entry.
   logic load;
   logic entry_clk;
   logic [31:0] entry_next;
-  /* verilator lint_off UNUSEDSIGNAL */
   (* keep *) logic entry_valid;
+  /* verilator lint_off UNUSEDSIGNAL */
   (* keep *) logic [30:0] entry_data;
   /* verilator lint_on UNUSEDSIGNAL */
 
@@ -107,6 +107,13 @@
     return crc;
   endfunction
 
+  // discard a copy whose entry is invalid
+  // Idle outputs and responses load the idle entry, which is valid, so only
+  // data copies are marked.
+  logic discard;
+
+  assign discard = !entry_valid && bn_valid && bn_soc;
+
   // output register
   logic [15:0] data_next;
 
@@ -133,7 +140,7 @@
       out_valid <= 1'b0;
       out_soc <= 1'b0;
     end else begin
-      out_data <= data_next;
+      out_data <= data_next | {1'b0, discard, 14'd0};
       out_valid <= bn_valid;
       out_soc <= bn_valid && bn_soc;
     end
diff -ruN a/rtl/copynet.sv b/rtl/copynet.sv
--- a/rtl/copynet.sv
+++ b/rtl/copynet.sv
@@ -208,6 +208,8 @@
     .clk          (core_clk),
     .rst_n        (core_rst_n),
     .scan_en      (scan_en),
+    .slot_cycle   (slot_cycle),
+    .table_active ({out_active[12], out_active[8], out_active[4], out_active[0]}),
     .bn_data      (bn_data[15:0]),
     .bn_valid     (bn_valid[0]),
     .bn_soc       (bn_soc[0]),
