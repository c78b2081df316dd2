Stepping B, change 1: reference model and cases with output 15 reserved.

While CONTROL[0] is set, the model cuts a run of two or more cells whose
copy total is 16 by its last cell, which heads the next run, and admits a
lone cell of 16 copies without copy 15. LAST_RUN keeps the run as admitted.
The queue, CELLS_ADMITTED and the copies take the run after the cut. The
multicast case ends with the directed runs of the stepping B tests, and two
self-checks cover the cut.

diff -ruN a/model/copynet_model.py b/model/copynet_model.py
--- a/model/copynet_model.py
+++ b/model/copynet_model.py
@@ -271,6 +271,11 @@
         self.spans = intervals([entry.copies for entry in entries])
         self.total = sum(entry.copies for entry in entries)
 
+    def drop_last_copy(self):
+        first, last = self.spans[-1]
+        self.spans[-1] = (first, last - 1)
+        self.total -= 1
+
 
 # slot-level core
 
@@ -348,7 +353,11 @@
             else:
                 window.append((False, 0, 0))
         count, total = admit(window, self.copy_limit)
+        admitted = (count, total)
+        count, lone = self.reserve(count, total)
         run = Run([self.queue.popleft() for _ in range(count)])
+        if lone:
+            run.drop_last_copy()
 
         lines = [((self.head + j) % 16, first, last) for j, (first, last) in enumerate(run.spans)]
         routed = broadcast(lines)
@@ -366,9 +375,21 @@
         self.stats["admitted"] += count
         if count or LAST_RUN_ON_EMPTY_RUN:
             self.last_run = self.current_run
-            self.current_run = (count, total)
+            self.current_run = admitted
         return run
 
+    def reserve(self, count, total):
+        """Cells left in the run, and whether its lone cell loses copy 15.
+
+        While reserve_out15 is set, a full run of two or more cells leaves its
+        last cell at the head for the next slot. A lone cell of 16 copies is
+        admitted without copy 15, because cutting it would stall the queue.
+        """
+        full = self.control & 1 and total == PORTS
+        if full and count >= 2:
+            return count - 1, False
+        return count, bool(full)
+
     def lookup(self, replica, address):
         value = self.tables[replica][address]
         if value is None:
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -447,6 +447,71 @@
 
     case.idle(24, feed=mix)
     case.drain()
+    reserved_output(case)
+
+
+def reserved_output(case):
+    core = case.model.core
+
+    def send(cells, runs):
+        first = len(case.runs)
+        for port, cell in enumerate(cells):
+            case.ports[port].append(cell)
+        case.settle()
+        if case.runs[first:first + len(runs)] != runs:
+            raise ModelError("multicast: runs %s, expected %s" % (case.runs[first:first + len(runs)], runs))
+
+    def cells(copy_counts):
+        return [case.data_cell(2 + index % 2, copies) for index, copies in enumerate(copy_counts)]
+
+    def control(value):
+        cell = case.config_cell(OP_REGISTER_WRITE, REG_CONTROL, value)
+        case.expected[cell[5]] = (0, 0)
+        return [cell]
+
+    def last_run(expect):
+        cell = case.config_cell(OP_REGISTER_READ, REG_LAST_RUN)
+        case.expected[cell[5]] = (expect, 0)
+        return [cell]
+
+    # lone cell of 16 copies, bit set
+    # It is admitted in its slot without copy 15, and the queue moves on.
+    send(control(1), [(1, 1)])
+    start = len(case.exp)
+    send(cells([16]) + last_run(0x0110) + cells([16, 1, 1]), [(1, 15), (1, 1), (1, 15), (2, 2)])
+    if (case.exp[start + 27] >> 272) & 0xFFFF != 0x7FFF:
+        raise ModelError("multicast: a lone cell of 16 copies should leave output 15 idle")
+
+    # full runs give up their last cell to the next slot
+    send(cells([4, 4, 4, 4]), [(3, 12), (1, 4)])
+    send(cells([2] * 8), [(7, 14), (1, 2)])
+    send(cells([8, 8]), [(1, 8), (1, 8)])
+    send(cells([1] * 7 + [9]), [(7, 7), (1, 9)])
+    send(cells([5, 4, 7, 1, 3]), [(2, 9), (3, 11)])
+
+    # sixteen unicast cells, two runs of 8 at the block's window, neither full
+    send(cells([1] * 16), [(8, 8), (8, 8)])
+
+    # every cell counted once, and only the copies that leave
+    case.read_register(REG_CELLS_ADMITTED, expect=core.cells_accepted + 1)
+    case.settle()
+    case.read_register(REG_COPIES_SENT, expect=case.copies + 1)
+    case.settle()
+
+    # runs of 15 copies or fewer
+    send(cells([5, 4, 6]), [(3, 15)])
+    send(cells([15]), [(1, 15)])
+    send(cells([14, 1]), [(2, 15)])
+    send(cells([10, 7, 3]), [(1, 10), (2, 10)])
+
+    # bit written in cycle 31 between full runs
+    send(cells([4, 4, 4, 4]) + control(0) + cells([4, 4, 4, 4]) + control(1) + cells([4, 4, 4, 4]),
+         [(3, 12), (1, 4), (1, 1), (4, 16), (1, 1), (3, 12), (1, 4)])
+
+    # bit clear, full runs as in stepping A
+    send(control(0) + cells([16]) + cells([4, 4, 4, 4]), [(1, 1), (1, 16), (4, 16)])
+    case.read_register(REG_CONTROL, expect=0)
+    case.settle()
 
 
 def config(case):
@@ -484,7 +549,7 @@
     case.read_register(REG_LAST_RUN, expect=0x0309)
     case.settle()
 
-    # reserve_out15 is stored and has no effect
+    # reserve_out15 is stored and cuts the full runs below
     case.write_register(REG_CONTROL, 0x00000001)
     case.read_register(REG_CONTROL, expect=1)
     case.settle()
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -295,6 +295,41 @@
     return failures
 
 
+def reserved_case(model_class, copy_counts):
+    case = pin_case(model_class)
+    case.start()
+    case.write_entries(gen.group_entries(3, 16))
+    case.write_register(cn.REG_CONTROL, 1)
+    case.settle()
+    for port, copies in enumerate(copy_counts):
+        case.ports[port].append(case.data_cell(3, copies))
+    return case
+
+
+def check_reserved_output(model_class):
+    failures = []
+    case = reserved_case(model_class, [16, 4, 4, 4, 4, 1])
+    first = len(case.runs)
+    start = len(case.exp)
+    case.drain()
+    if case.runs[first:first + 3] != [(1, 15), (3, 12), (2, 5)]:
+        failures.append("runs %s with output 15 reserved" % case.runs[first:first + 3])
+    valid = (case.exp[start + 27] >> 272) & 0xFFFF
+    if valid != 0x7FFF:
+        failures.append("lone cell of 16 copies: out_valid 0x%04x in cycle 27" % valid)
+    case.read_register(cn.REG_COPIES_SENT, expect=case.copies + 1)
+    case.settle()
+    return failures
+
+
+def check_admitted_after_cut(model_class):
+    case = reserved_case(model_class, [4, 4, 4, 4, 8, 8, 2] + [2] * 8)
+    case.drain()
+    case.read_register(cn.REG_CELLS_ADMITTED, expect=case.model.core.cells_accepted + 1)
+    case.settle()
+    return []
+
+
 def check_reset_rules(model_class):
     failures = []
     for offset, kept in ((29, False), (30, True)):
@@ -415,6 +450,32 @@
     READY_UPDATE = 12
 
 
+class LoneRunCutCore(SlotCore):
+    def reserve(self, count, total):
+        if self.control & 1 and total == cn.PORTS:
+            return count - 1, False
+        return count, False
+
+
+class LoneRunCut(CopyNet):
+    def __init__(self):
+        super().__init__()
+        self.core = LoneRunCutCore()
+
+
+class CountBeforeCutCore(SlotCore):
+    def admit(self):
+        run = super().admit()
+        self.cells_admitted += self.current_run[0] - len(run.entries)
+        return run
+
+
+class CountBeforeCut(CopyNet):
+    def __init__(self):
+        super().__init__()
+        self.core = CountBeforeCutCore()
+
+
 class ShortReset(CopyNet):
     RESET_LAG = 1
 
@@ -470,6 +531,8 @@
     ("workload figures", check_workload_figures, CopyNet, lambda: CopyNet(admit_window=12)),
     ("slot example", check_slot_example, CopyNet, LateCopies),
     ("queue_ready timing", check_ready_timing, CopyNet, EarlyReady),
+    ("output 15 reserved", check_reserved_output, CopyNet, LoneRunCut),
+    ("CELLS_ADMITTED after a cut", check_admitted_after_cut, CopyNet, CountBeforeCut),
     ("reset rules", check_reset_rules, CopyNet, ShortReset),
     ("counter sampling", check_counter_sampling, CopyNet, LateSnapshot),
     ("COPIES_SENT", check_copies_sent, CopyNet, CyclesNotCopies),
