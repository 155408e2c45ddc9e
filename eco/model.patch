--- a/model/ecs_model.py
+++ b/model/ecs_model.py
@@ -250,6 +250,13 @@
         if address == ADDR_TABLE_SELECT:
             self.table_select = data & 1
             return OKAY
+        # Error counters clear on a write, whatever its data
+        if address == ADDR_HDR_ERRORS:
+            self.hdr_errors = 0
+            return OKAY
+        if address == ADDR_TLAST_ERRORS:
+            self.tlast_errors = 0
+            return OKAY
         if address == ADDR_FREE_PUSH:
             if len(self.free_list) == FREE_LIST_DEPTH:
                 return SLVERR
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -402,6 +402,70 @@
     check(read(ecs, model.ADDR_TLAST_ERRORS), 0xFFFF, "TLAST_ERRORS")
 
 
+# Error counter clears
+def make_errors(ecs, headers, tlasts):
+    for _ in range(headers):
+        ecs.ingest(1, 1, model.header_beat(0, 1))
+    for _ in range(tlasts):
+        ecs.ingest(0, 1, model.header_beat(0, 1))
+        ecs.ingest(1, 0, 0)
+
+
+def test_error_counters_clear_on_a_full_write():
+    ecs = make_model(geometry={0: (1, 0)}, bases=[0x00001, 0x00002])
+    make_errors(ecs, 5, 3)
+    check(ecs.write(model.ADDR_HDR_ERRORS, 0x7), model.OKAY, "clear of HDR_ERRORS")
+    check(read(ecs, model.ADDR_HDR_ERRORS), 0, "HDR_ERRORS after its clear")
+    check(read(ecs, model.ADDR_TLAST_ERRORS), 3, "TLAST_ERRORS after a clear of HDR_ERRORS")
+    check(ecs.write(model.ADDR_TLAST_ERRORS, 0xFFFFFFFF), model.OKAY, "clear of TLAST_ERRORS")
+    check(read(ecs, model.ADDR_TLAST_ERRORS), 0, "TLAST_ERRORS after its clear")
+    make_errors(ecs, 2, 1)
+    check(read(ecs, model.ADDR_HDR_ERRORS), 2, "HDR_ERRORS counting again")
+    check(read(ecs, model.ADDR_TLAST_ERRORS), 1, "TLAST_ERRORS counting again")
+
+
+def test_error_counter_clear_at_zero():
+    ecs = model.EcsModel()
+    for address in (model.ADDR_HDR_ERRORS, model.ADDR_TLAST_ERRORS):
+        check(ecs.write(address, 0), model.OKAY, f"clear at 0 of {address:#05x}")
+        check(read(ecs, address), 0, f"register {address:#05x} after a clear at 0")
+
+
+def test_error_counter_clears_with_partial_strobes_refused():
+    ecs = make_model(geometry={0: (1, 0)}, bases=[0x00001])
+    make_errors(ecs, 4, 2)
+    for address, count in ((model.ADDR_HDR_ERRORS, 4), (model.ADDR_TLAST_ERRORS, 2)):
+        for strobe in range(0xF):
+            check(ecs.write(address, 0, strobe), model.SLVERR, f"write to {address:#05x} with strobes {strobe:04b}")
+            check(read(ecs, address), count, f"register {address:#05x} after strobes {strobe:04b}")
+
+
+def test_error_counter_clear_at_saturation():
+    ecs = make_model(geometry={0: (1, 0)}, bases=[0x00001])
+    ecs.hdr_errors = model.COUNTER_LIMIT
+    ecs.tlast_errors = model.COUNTER_LIMIT
+    check(ecs.write(model.ADDR_HDR_ERRORS, 0), model.OKAY, "clear of a saturated HDR_ERRORS")
+    check(read(ecs, model.ADDR_HDR_ERRORS), 0, "HDR_ERRORS after the clear")
+    check(read(ecs, model.ADDR_TLAST_ERRORS), model.COUNTER_LIMIT, "TLAST_ERRORS kept")
+
+    # An error after the clear is its first count, as for an error counted at the clear's own edge
+    check(ecs.write(model.ADDR_TLAST_ERRORS, 0), model.OKAY, "clear of a saturated TLAST_ERRORS")
+    make_errors(ecs, 1, 1)
+    check(read(ecs, model.ADDR_HDR_ERRORS), 1, "HDR_ERRORS after a clear and one error")
+    check(read(ecs, model.ADDR_TLAST_ERRORS), 1, "TLAST_ERRORS after a clear and one error")
+
+
+def test_core_reset_then_clear():
+    ecs = make_model(geometry={0: (1, 0)}, bases=[0x00001])
+    make_errors(ecs, 3, 1)
+    ecs.reset_core()
+    ecs.ingest(1, 1, model.header_beat(0, 1))
+    check(read(ecs, model.ADDR_HDR_ERRORS), 1, "HDR_ERRORS counted after the reset")
+    check(ecs.write(model.ADDR_HDR_ERRORS, 0x5), model.OKAY, "clear after the reset")
+    check(read(ecs, model.ADDR_HDR_ERRORS), 0, "HDR_ERRORS after the clear")
+    check(read(ecs, model.ADDR_TLAST_ERRORS), 0, "TLAST_ERRORS after the reset")
+
+
 # Registers
 def test_refused_writes_change_nothing():
     ecs = model.EcsModel()
@@ -415,6 +479,8 @@
         (model.ADDR_ID, 0, 0xF),
         (model.ADDR_STATUS, 0, 0xF),
         (model.ADDR_SEAL_COUNT, 0, 0xF),
+        (model.ADDR_HDR_ERRORS, 0, 0x7),
+        (model.ADDR_TLAST_ERRORS, 0, 0xE),
         (0x024, 0, 0xF),
         (0x400, 0, 0xF),
     ]
