Fault capture registers: reference model and self-test of release 1.2
diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst	2026-12-23 18:54:05.280538112 +0000
+++ b/model/README.rst	2026-12-23 19:13:15.913521244 +0000
@@ -18,3 +18,8 @@
 segment by segment. ``python3 model/tcu_model.py --selftest`` compares the model
 with outcomes worked out by hand, and ``make -C model cases`` and
 ``make -C model selftest`` do the same two jobs.
+
+From release 1.2 the model also holds the fault capture registers
+(``FaultCapture``). A check that faults while the block is enabled is counted and
+handed to them in program order, and the self-test covers their fields, clears,
+access rules and resets.
diff -ruN a/model/tcu_model.py b/model/tcu_model.py
--- a/model/tcu_model.py	2026-12-23 18:54:05.280761491 +0000
+++ b/model/tcu_model.py	2026-12-23 19:12:15.234062635 +0000
@@ -2,6 +2,7 @@
 """Tag check unit reference model"""
 
 import argparse
+import random
 import sys
 
 LANES = 3
@@ -18,6 +19,13 @@
 KIND_EVICT = 0x06
 KIND_END = 0xFF
 
+FAULT_TAGS = 0x030
+FAULT_CHECK = 0x034
+FAULT_WORD = 0x038
+CAPTURE_REGISTERS = (FAULT_TAGS, FAULT_CHECK, FAULT_WORD)
+VALID_BIT = 1 << 31
+OVERFLOW_BIT = 1 << 30
+
 KIND_NAMES = {
     KIND_SEGMENT: "SEGMENT",
     KIND_CONFIG: "CONFIG",
@@ -78,6 +86,55 @@
         return "%s lane %d word 0x%03x id %d" % (kind, self.lane, self.word, self.ident)
 
 
+class FaultCapture:
+    """Fault capture registers, fed with faulting completions in program order.
+
+    A cycle's clear is written before that cycle's completions are given.
+    """
+
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.valid = 0
+        self.overflow = 0
+        self.tags = 0
+        self.fields = 0
+        self.word = 0
+
+    def complete(self, check, mem_tag):
+        if self.valid:
+            self.overflow = 1
+            return
+        self.valid = 1
+        self.tags = (mem_tag << 16) | check.ptr_tag
+        self.fields = ((check.ident << 24) | (check.lane << 22) | (check.opclass << 16)
+                       | check.val_tag)
+        self.word = check.word
+
+    def read(self, address):
+        if address == FAULT_TAGS:
+            return self.tags
+        if address == FAULT_CHECK:
+            return (self.valid << 31) | (self.overflow << 30) | self.fields
+        if address == FAULT_WORD:
+            return self.word
+        raise ModelError("address 0x%03x is not a capture register" % address)
+
+    def write(self, address, data, strobe=0xF, privileged=True):
+        """Apply a write and return whether it completes with pslverr."""
+        if address not in CAPTURE_REGISTERS:
+            raise ModelError("address 0x%03x is not a capture register" % address)
+        if address != FAULT_CHECK or not privileged:
+            return True
+        if strobe & 0x8:
+            if data & VALID_BIT:
+                self.valid = 0
+            if data & OVERFLOW_BIT:
+                self.overflow = 0
+        return False
+
+
 class TagCheckUnit:
     """Memory tags and check outcomes, taken in program order."""
 
@@ -91,6 +148,19 @@
         self.policy = policy
         self.enable = 0
         self.fault_mode = 0
+        self.faults = 0
+        self.capture = FaultCapture()
+
+    # Resets of each domain alone
+
+    def core_reset(self):
+        self.enable = 0
+        self.fault_mode = 0
+        self.faults = 0
+        self.capture.reset()
+
+    def apb_reset(self):
+        pass
 
     # Segment and configuration
 
@@ -155,6 +225,9 @@
         # Rule outcome
         val_tag = check.val_tag if check.is_store else 0
         result_tag, fault = self.lookup(make_key(check.opclass, check.ptr_tag, mem_tag, val_tag))
+        if fault:
+            self.faults += 1
+            self.capture.complete(check, mem_tag)
         enforce = self.fault_mode == 0
         if check.is_store and not (fault and enforce):
             self.memory[check.word] = result_tag
@@ -417,12 +490,105 @@
            [(c.lane, c.word, c.opclass, c.ptr_tag, c.val_tag, c.ident) for c in decoded],
            [(0, 0xABC, 0x1F, 0xFFFF, 0x1234, 63), (2, 0x001, 2, 3, 0xBEEF, 9)])
 
+    capture_selftest(expect)
+
     for failure in failures:
         print("selftest failure: %s" % failure)
     print("%d passed, %d failed" % (counts[0] - len(failures), len(failures)))
     return not failures
 
 
+def capture_selftest(expect):
+    """Fault capture cases worked out by hand."""
+
+    def registers(unit):
+        return tuple(unit.capture.read(address) for address in CAPTURE_REGISTERS)
+
+    def faulting_unit(mode):
+        unit = TagCheckUnit()
+        unit.start_segment()
+        unit.configure(1, mode)
+        unit.line_fill(0x56, [0x0042] * 8)
+        for opclass in (0x1D, 0x03, 0x07):
+            unit.add_rule(make_key(opclass, 0xBEEF, 0x0042, 0), 0x0099, 1)
+            unit.add_rule(make_key(opclass, 0xBEEF, 0x0042, 0x7777), 0x0099, 1)
+        unit.add_rule(make_key(0x05, 0xBEEF, 0x0042, 0), 0x0099, 0)
+        return unit
+
+    # Load on lane 1 in enforce mode, value tag as carried:
+    # tags 0x0042 << 16 | 0xbeef; check 1 << 31 | 0x2a << 24 | 1 << 22 | 0x1d << 16 | 0x1234
+    unit = faulting_unit(0)
+    unit.check(Check(1, 0x2B5, 0x1D, 0xBEEF, 0x1234, 0x2A))
+    expect("capture of a faulting load", registers(unit), (0x0042BEEF, 0xAA5D1234, 0x2B5))
+
+    # Store on lane 2 in record mode reports no fault but is captured:
+    # check 1 << 31 | 0x3f << 24 | 2 << 22 | 0x03 << 16 | 0x7777
+    unit = faulting_unit(1)
+    expect("record mode store result", unit.check(Check(2, 0x2B0, 0x03, 0xBEEF, 0x7777, 0x3F)), (0x0099, 0))
+    expect("capture of a store in record mode", registers(unit), (0x0042BEEF, 0xBF837777, 0x2B0))
+
+    # Disabled: nothing captured or counted
+    unit = faulting_unit(0)
+    unit.configure(0, 0)
+    unit.check(Check(0, 0x2B1, 0x1D, 0xBEEF, 0, 1))
+    expect("no capture with the block disabled", (registers(unit), unit.faults), ((0, 0, 0), 0))
+
+    # Lanes 0 and 2 fault in one cycle: lane 0 is older
+    unit = faulting_unit(0)
+    for check in (Check(0, 0x2B2, 0x07, 0xBEEF, 0x0001, 4), Check(1, 0x2B3, 0x05, 0xBEEF, 0, 5),
+                  Check(2, 0x2B4, 0x03, 0xBEEF, 0x7777, 6)):
+        unit.check(check)
+    expect("oldest of two faults, overflow", registers(unit), (0x0042BEEF, 0xC4070001, 0x2B2))
+
+    # Valid cleared alone keeps overflow and the fields; the next fault is captured
+    unit.capture.write(FAULT_CHECK, VALID_BIT)
+    expect("valid cleared alone", registers(unit), (0x0042BEEF, 0x44070001, 0x2B2))
+    unit.check(Check(2, 0x2B6, 0x03, 0xBEEF, 0x7777, 7))
+    expect("capture after valid cleared alone", registers(unit), (0x0042BEEF, 0xC7837777, 0x2B6))
+    unit.capture.write(FAULT_CHECK, OVERFLOW_BIT)
+    expect("overflow cleared alone", unit.capture.read(FAULT_CHECK), 0x87837777)
+
+    # Writes that change nothing
+    errors = (unit.capture.write(FAULT_CHECK, 0xFFFFFFFF, privileged=False),
+              unit.capture.write(FAULT_CHECK, 0xFFFFFFFF, strobe=0x7),
+              unit.capture.write(FAULT_CHECK, 0x3FFFFFFF),
+              unit.capture.write(FAULT_TAGS, 0xFFFFFFFF),
+              unit.capture.write(FAULT_WORD, 0xFFFFFFFF))
+    expect("pslverr of writes that change nothing", errors, (True, False, False, True, True))
+    expect("fields after writes that change nothing", registers(unit), (0x0042BEEF, 0x87837777, 0x2B6))
+
+    # A fault between the read of FAULT_CHECK and its write-back keeps overflow
+    value = unit.capture.read(FAULT_CHECK)
+    unit.check(Check(0, 0x2B7, 0x07, 0xBEEF, 0, 8))
+    unit.capture.write(FAULT_CHECK, value)
+    expect("write-back after a fault in between", unit.capture.read(FAULT_CHECK), 0x47837777)
+
+    # A clear in the cycle of a fault is applied first, so the fault is captured
+    unit = faulting_unit(0)
+    unit.check(Check(0, 0x2B2, 0x07, 0xBEEF, 0, 9))
+    unit.capture.write(FAULT_CHECK, VALID_BIT | OVERFLOW_BIT)
+    unit.check(Check(1, 0x2B3, 0x1D, 0xBEEF, 0x5555, 10))
+    expect("clear and fault in one cycle", unit.capture.read(FAULT_CHECK), 0x8A5D5555)
+
+    # A reset of the clk domain clears every field, one of the pclk domain none
+    unit.apb_reset()
+    expect("capture kept by an APB reset", unit.capture.read(FAULT_CHECK), 0x8A5D5555)
+    unit.core_reset()
+    expect("capture cleared by a core reset", registers(unit), (0, 0, 0))
+
+    # Valid follows FAULTS above zero and overflow FAULTS above one
+    unit = faulting_unit(0)
+    generator = random.Random(12)
+    agree = True
+    for ident in range(40):
+        opclass = generator.choice((0x1D, 0x05))
+        unit.check(Check(generator.randrange(2), 0x2B0 + generator.randrange(8), opclass, 0xBEEF, 0, ident))
+        value = unit.capture.read(FAULT_CHECK)
+        agree = agree and bool(value & VALID_BIT) == (unit.faults > 0)
+        agree = agree and bool(value & OVERFLOW_BIT) == (unit.faults > 1)
+    expect("capture against the fault count", (agree, unit.faults > 1), (True, True))
+
+
 def main():
     parser = argparse.ArgumentParser(description="Tag check unit reference model")
     parser.add_argument("cases", nargs="*", help="case files to check against the model")
