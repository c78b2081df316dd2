Stepping B, change 2: reference model and cases with invalid table entries.

A data copy whose table entry has bit 31 clear carries the discard bit and
sets STATUS[0], which only reset clears. A table read of an entry that was
never written returns unknown data, which the testbench does not compare.
The reset case starts with the stepping B tests of invalid entries, and two
self-checks cover the flag.

diff -ruN a/model/copynet_model.py b/model/copynet_model.py
--- a/model/copynet_model.py
+++ b/model/copynet_model.py
@@ -213,7 +213,8 @@
 
     def word(self, index):
         if index == 0:
-            return ((self.entry.discard << 14) | (self.entry.group << 9) | (self.index << 5)
+            discard = self.entry.discard | (~self.table_entry >> 31 & 1)
+            return ((discard << 14) | (self.entry.group << 9) | (self.index << 5)
                     | ((self.table_entry >> 24) & 0xF))
         if index in (1, 2):
             return self.header_words()[index - 1]
@@ -233,6 +234,7 @@
         self.data = None
         self.rdata = None
         self.error = None
+        self.unknown = False
 
     def decode(self):
         word1 = self.entry.word(1)
@@ -257,6 +259,8 @@
         if index in (6, 7, 8):
             if self.operation.rdata is None:
                 raise ModelError("response word %d sent before the operation ran" % index)
+            if self.operation.unknown and index != 8:
+                return None
             if index == 6:
                 return self.operation.rdata >> 16
             if index == 7:
@@ -302,6 +306,7 @@
         self.valid_faults = 0
         self.last_run = (0, 0)
         self.current_run = (0, 0)
+        self.status_flag = 0
 
     @property
     def occupancy(self):
@@ -375,12 +380,17 @@
             raise ModelError("table %d entry 0x%03x used before it was written" % (replica, address))
         return value
 
+    def check_entries(self, entries):
+        """Set the sticky flag when a data copy looked up an entry whose valid bit is 0."""
+        if any(not entry >> 31 for entry in entries):
+            self.status_flag = 1
+
     # registers
     def register_map(self):
         return {
             REG_ID: ID_VALUE,
             REG_CONTROL: self.control,
-            REG_STATUS: 0,
+            REG_STATUS: self.status_flag,
             REG_OCCUPANCY: len(self.queue),
             REG_CELLS_ACCEPTED: self.cells_accepted,
             REG_CELLS_DROPPED: self.cells_dropped,
@@ -545,6 +555,7 @@
             for copy in self.current:
                 if isinstance(copy, DataCopy):
                     copy.table_entry = core.lookup(copy.replica, copy.address)
+            core.check_entries([copy.table_entry for copy in self.current if isinstance(copy, DataCopy)])
         if cycle == self.CONFIG_READ and self.operation is not None:
             self.execute(self.operation)
         if cycle == self.CONFIG_WRITE and self.operation is not None:
@@ -566,7 +577,11 @@
         operation.decode()
         operation.rdata, operation.error = 0, 0
         if operation.op == OP_TABLE_READ:
-            operation.rdata = self.core.lookup(operation.replica, operation.address)
+            # the tables power up with random contents
+            if self.core.tables[operation.replica][operation.address] is None:
+                operation.unknown = True
+            else:
+                operation.rdata = self.core.lookup(operation.replica, operation.address)
         elif operation.op == OP_REGISTER_READ:
             operation.rdata, operation.error = self.core.register_read(operation.address)
         elif operation.op == OP_REGISTER_WRITE:
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -128,8 +128,9 @@
         if len(self.capture) == WORDS:
             words = self.capture
             self.capture = None
-            response = dict(op=words[1] >> 14, address=words[2], serial=words[5],
-                            rdata=(words[6] << 16) | words[7], error=words[8])
+            rdata = None if words[6] is None else (words[6] << 16) | words[7]
+            response = dict(op=words[1] >> 14, address=words[2], serial=words[5], rdata=rdata,
+                            error=words[8])
             self.responses.append(response)
             expected = self.expected.pop(words[5], None)
             if expected is not None:
@@ -604,9 +605,85 @@
     case.settle()
 
 
+def invalid_entries(case):
+    rng = case.rng
+    valid_group = 20
+    read_group = 21
+    test_group = 22
+    invalid = read_group << 4
+
+    def discard_bits(start):
+        line = case.exp[start + 27]
+        return [(line >> (16 * output + 14)) & 1 for output in range(PORTS)]
+
+    # configuration cells after power-up (DR-08)
+    # Entries that were never written read back unknown. No response is
+    # marked for discard and the flag stays clear.
+    case.read_register(REG_STATUS, expect=0)
+    for replica in range(4):
+        address = (rng.randrange(24, 32) << 4) | rng.randrange(16)
+        case.request(OP_TABLE_READ, address, replica=replica, port=replica + 1)
+    case.write_register(REG_CONTROL, 0, port=5)
+    case.read_register(REG_ID, expect=ID_VALUE, port=6)
+    case.request(OP_TABLE_WRITE, invalid, case.entry_value(valid=0), group=read_group, port=7)
+    case.settle()
+    for replica in range(4):
+        case.read_table(invalid, replica, port=replica)
+    case.read_register(REG_STATUS, expect=0, port=4)
+    case.settle()
+
+    # a read of an invalid entry, then valid data copies on every output
+    case.write_entries(group_entries(valid_group, 16))
+    for replica in range(4):
+        read = case.config_cell(OP_TABLE_READ, invalid, replica=replica)
+        case.expected[read[5]] = (case.written[invalid], 0)
+        case.slot({0: read})
+        case.slot({0: case.data_cell(valid_group, 16)})
+    start = len(case.exp)
+    case.slot({0: case.data_cell(valid_group, 16, discard=1)})
+    if discard_bits(start) != [1] * PORTS:
+        raise ModelError("reset: ingress discard not copied to every copy")
+    case.read_register(REG_STATUS, expect=0)
+    case.settle()
+
+    # an invalid entry on each output, from reset
+    case.write_entries(group_entries(test_group, 16))
+    for output in range(PORTS):
+        case.reset()
+        case.slot()
+        address = (test_group << 4) | output
+        case.request(OP_TABLE_WRITE, address, case.entry_value(valid=0), group=test_group)
+        if output:
+            case.request(OP_TABLE_WRITE, address - 1, case.entry_value(), group=test_group, port=1)
+        case.read_register(REG_STATUS, expect=0, port=2)
+        case.settle()
+        start = len(case.exp)
+        case.slot({0: case.data_cell(test_group, 16)})
+        if discard_bits(start) != [int(port == output) for port in range(PORTS)]:
+            raise ModelError("reset: invalid entry of output %d marks %s" % (output, discard_bits(start)))
+        case.read_register(REG_STATUS, expect=1)
+        case.settle()
+
+    # ingress discard on an invalid entry, then valid traffic and a write:
+    # the flag holds until reset
+    start = len(case.exp)
+    case.slot({0: case.data_cell(test_group, 16, discard=1)})
+    if discard_bits(start) != [1] * PORTS:
+        raise ModelError("reset: ingress discard not copied to every copy")
+    case.ports[0].append(case.data_cell(valid_group, 16))
+    case.write_register(REG_STATUS, 0, error=1, port=1)
+    case.read_register(REG_STATUS, expect=1, port=2)
+    case.settle()
+    case.reset()
+    case.slot()
+    case.read_register(REG_STATUS, expect=0)
+    case.settle()
+
+
 def reset(case):
     rng = case.rng
     case.start()
+    invalid_entries(case)
     case.write_entries(group_entries(8, 4) + [10 << 4])
 
     def traffic(port):
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -366,6 +366,39 @@
     return ["a copy used an unwritten table entry without an error"]
 
 
+def check_invalid_entry(model_class):
+    case = pin_case(model_class)
+    case.start()
+    case.write_entries(gen.group_entries(3, 16))
+    case.request(cn.OP_TABLE_WRITE, 0x035, 0x7FFFFFFF, group=3)
+    case.drain()
+    start = len(case.exp)
+    case.slot({0: case.data_cell(3, 16)})
+    line = case.exp[start + 27]
+    marked = [output for output in range(16) if (line >> (16 * output + 14)) & 1]
+    failures = [] if marked == [5] else ["invalid entry 5 marks outputs %s" % marked]
+    case.read_register(cn.REG_STATUS, expect=1)
+    case.ports[1].append(case.data_cell(3, 4))
+    case.read_register(cn.REG_STATUS, expect=1, port=2)
+    case.settle()
+    return failures
+
+
+def check_read_of_invalid_entry(model_class):
+    case = pin_case(model_class)
+    case.start()
+    case.write_entries(gen.group_entries(3, 16) + [0x040])
+    case.request(cn.OP_TABLE_WRITE, 0x040, 0x12345678, group=4)
+    case.drain()
+    for replica in range(4):
+        case.read_table(0x040, replica)
+        case.ports[1].append(case.data_cell(3, 16))
+    case.drain()
+    case.read_register(cn.REG_STATUS, expect=0)
+    case.settle()
+    return []
+
+
 def check_test_mode(model_class):
     failures = []
     case = pin_case(model_class)
@@ -444,6 +477,30 @@
         self.core.tables = [[0] * cn.TABLE_DEPTH for _ in range(cn.REPLICAS)]
 
 
+class NotStickyCore(SlotCore):
+    def check_entries(self, entries):
+        self.status_flag = int(any(not entry >> 31 for entry in entries))
+
+
+class NotSticky(CopyNet):
+    def __init__(self):
+        super().__init__()
+        self.core = NotStickyCore()
+
+
+class ReadsSetFlagCore(SlotCore):
+    def lookup(self, replica, address):
+        value = super().lookup(replica, address)
+        self.check_entries([value])
+        return value
+
+
+class ReadsSetFlag(CopyNet):
+    def __init__(self):
+        super().__init__()
+        self.core = ReadsSetFlagCore()
+
+
 class WrongIdentityCore(SlotCore):
     def register_map(self):
         registers = super().register_map()
@@ -474,6 +531,8 @@
     ("counter sampling", check_counter_sampling, CopyNet, LateSnapshot),
     ("COPIES_SENT", check_copies_sent, CopyNet, CyclesNotCopies),
     ("unwritten entry", check_unwritten_entry, CopyNet, ZeroedTables),
+    ("invalid entry", check_invalid_entry, CopyNet, NotSticky),
+    ("read of an invalid entry", check_read_of_invalid_entry, CopyNet, ReadsSetFlag),
     ("test mode", check_test_mode, CopyNet, SynchronisedTestMode),
     ("generated cases", check_cases, CopyNet, WrongIdentity),
 ]
