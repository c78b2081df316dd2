Stepping B testbench: cases of the copy.

The testbench reads its cases from the tests/cases folder beside its own
folder, so that a copy of the tree under build/eco runs its own cases when
sign-off starts it from the repository root. Every variant takes this patch
after its change patches.

diff -ruN a/tb/copynet_tb.sv b/tb/copynet_tb.sv
--- a/tb/copynet_tb.sv
+++ b/tb/copynet_tb.sv
@@ -123,6 +123,17 @@
   endtask
 
   // loading
+  // The cases lie beside the testbench's own folder, so that a copy of the
+  // tree runs its own cases from the repository root.
+  function automatic string case_folder();
+    string bench;
+    bench = `__FILE__;
+    for (int i = bench.len() - 1; i >= 0; i--)
+      if (bench[i] == "/")
+        return {bench.substr(0, i), "../tests/cases/"};
+    return "../tests/cases/";
+  endfunction
+
   task automatic require_file(string path);
     int handle;
     handle = $fopen(path, "r");
@@ -141,8 +152,8 @@
       fail_now("no case given (+test=NAME)");
       return;
     end
-    stimulus_path = {"tests/cases/", test_name, ".stim.hex"};
-    expected_path = {"tests/cases/", test_name, ".exp.hex"};
+    stimulus_path = {case_folder(), test_name, ".stim.hex"};
+    expected_path = {case_folder(), test_name, ".exp.hex"};
     require_file(stimulus_path);
     require_file(expected_path);
     if (finished)
