diff --git a/model/esc_model.py b/model/esc_model.py
index c03ece7..6ad823b 100644
--- a/model/esc_model.py
+++ b/model/esc_model.py
@@ -21,7 +21,7 @@ REG_ACTIVE = 0x0200
 ID_VALUE = 0x47534331
 SYNC_LENGTH_RESET = 100
 
-PIPE, P0_RX, P1_RX, P0_TX, P1_TX = 1, 2, 4, 8, 16
+PIPE, P0_RX, P1_RX, P0_TX, P1_TX, SYNC_READ = 1, 2, 4, 8, 16, 32
 
 COUNTERS = {
     "FRAMES_P0": 0x10, "FRAMES_P1": 0x12, "FCS_ERR_P0": 0x14,
@@ -240,7 +240,7 @@ class Esc:
     def write_reg(self, address: int, value: int):
         address &= 0xFFFF
         if address == REG_CONTROL:
-            self.control = value & 0x1F
+            self.control = value & 0x3F
         elif address == REG_COMMIT:
             if value & 1:
                 self.pending = True
@@ -352,7 +352,8 @@ class Esc:
         if rx.filler is not None:
             out.append(rx.filler)
         result.out = bytes(out)
-        result.sync = cut is None and rx.fcs_ok and result.writes > 0
+        hits = result.writes + (result.reads if self.control & SYNC_READ else 0)
+        result.sync = cut is None and rx.fcs_ok and hits > 0
         if result.sync:
             self.syncs.append(self.sync_length)
         return result
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 5d0aa15..5a9f7bd 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -7,7 +7,7 @@ import sys
 from esc_model import (
     COUNTERS, LRD, LRW, LWR, NUM_WINDOWS, P0_RX, P0_TX, P1_RX, P1_TX, PIPE, READ_MEM,
     REG_ACTIVE, REG_COMMIT, REG_CONTROL, REG_STATUS, REG_SYNC_LENGTH,
-    REG_WINDOW, STATUS_FIXED, WRITE_MEM, Window,
+    REG_WINDOW, STATUS_FIXED, SYNC_READ, WRITE_MEM, Window,
 )
 from stimulus import (
     BEAT_NS, FIGURE_CYCLES_PER_WORD, FIGURE_LINE_RATE, OP_RST_PULSE, OP_CORE_PERIOD,
@@ -329,10 +329,64 @@ def run_errors():
     sc.write_reg(COUNTERS["FCS_ERR_P0"] + 1, [0x55])
     sc.write_reg(COUNTERS["HIT_DROP"], [0x55])
     counters_check(sc)
+    sync_read_kinds(sc, region)
+    counters_check(sc)
     sc.finish()
     return sc
 
 
+# sync triggers by kind of hit, with SYNC_READ clear and set
+def sync_read_kinds(sc, region):
+    logical = 0x00061000
+    crowded = logical + 0x180
+    table = {
+        0: Window(logical, 0x200, region, 0, 7, True, False),
+        1: Window(logical + 0x80, 0x100, region + 0x400, 0, 7, True, True),
+    }
+    # window 0 and these four hit every word from crowded on, so window 5 is dropped
+    for n in range(2, NUM_WINDOWS):
+        table[n] = Window(crowded, 0x40, region + 0x600 + 0x40 * (n - 2), 0, 7, True, False)
+
+    # pulses of the overrun step
+    sc.check_sync()
+    set_table(sc, table)
+    sc.write_reg(REG_SYNC_LENGTH, [9, 0])
+
+    # read-back, every domain held in reset for a moment
+    sc.write_reg(REG_CONTROL, [0xFF])
+    sc.read_reg(REG_CONTROL, 2, sync=False, visible=False)
+    sc.write_reg(REG_CONTROL, [0xC0], sync=False, visible=False)
+    released = STATUS_FIXED | 1
+    sc.read_reg(REG_CONTROL, 2, status=(released, released, 0xFD), sync=False, visible=False)
+    sc.ctrl_dirty = [True, True]
+    sc.delay_segment()
+
+    for sync_read in (0, SYNC_READ):
+        sc.write_reg(REG_CONTROL, [0xC0 | sync_read])
+        sc.read_reg(REG_CONTROL, 2, sync=False, visible=False)
+        sc.frame(0, 64, [Datagram(LRD, logical, 32)], gap=60)
+        sc.frame(0, 64, [Datagram(LWR, logical + 0x80, 32)], gap=60)
+        sc.frame(0, 64, [Datagram(LRW, logical, 32)], gap=60)
+        sc.frame(0, 64, [Datagram(LRW, logical + 0x100, 32)], gap=60)
+        sc.frame(0, 64, [Datagram(LRD, logical + 0x10, 8), Datagram(LWR, logical + 0x90, 8)],
+                 gap=60)
+        sc.frame(0, 64, [Datagram(LRD, logical, 32)], gap=60, fcs_xor=0x00800000)
+        sc.frame(0, 64, [Datagram(LRD, crowded, 32)], gap=60)
+        sc.frame(0, 64, [Datagram(LRD, logical + 0x1000, 32)], gap=60)
+        sc.frame(0, 64, [Datagram(LRW, logical + 0x40, 32)], gap=60)
+        sc.frame(0, 300, [Datagram(LRD, logical, 268)], gap=60, stop_at=150, stop_ns=2000,
+                 cut=(16, 18))
+        sc.frame(0, 200, [Datagram(LRD, logical, 168)], gap=60, ethertype=(0x08, 0x00))
+        sc.check_sync()
+
+    # no pulse at SYNC_LENGTH = 0
+    sc.write_reg(REG_SYNC_LENGTH, [0, 0])
+    sc.frame(0, 64, [Datagram(LRD, logical, 32)], gap=60)
+    sc.frame(0, 64, [Datagram(LRW, logical + 0x100, 32)], gap=60)
+    sc.check_sync()
+    sc.write_reg(REG_CONTROL, [0])
+
+
 def run_gaps():
     sc = Scenario("gaps", 6, ppm=(100, 100), watchdog_us=3600)
     sc.start()
@@ -529,10 +583,75 @@ def run_resets_rx():
     traffic(4)
     sc.read_reg(REG_SYNC_LENGTH, 2)
     counters_check(sc)
+    sync_read_resets(sc, region, logical)
+    counters_check(sc)
     sc.finish()
     return sc
 
 
+# SYNC_READ and the sync pulse across resets, with pulses of 2,000 cycles
+def sync_read_resets(sc, region, logical):
+    table = {
+        0: Window(logical, 0x400, region, 0, 7, True, False),
+        1: Window(logical, 0x400, 0x3800, 0, 7, True, True),
+    }
+    set_table(sc, table)
+    sc.forget_sync()
+    sc.write_reg(REG_SYNC_LENGTH, [0xD0, 0x07])
+    sc.write_reg(REG_CONTROL, [SYNC_READ])
+
+    # PIPE and the port resets in mid-pulse
+    for bits in (PIPE, P0_RX | P1_RX | P0_TX | P1_TX):
+        sc.frame(0, 64, [Datagram(LRD, logical, 32)])
+        sc.wait_frames()
+        sc.write_reg(REG_CONTROL, [SYNC_READ | bits], sync=False)
+        sc.read_reg(REG_CONTROL, 2, sync=False, visible=False)
+        sc.write_reg(REG_CONTROL, [SYNC_READ], sync=False)
+        sc.delay_segment()
+        sc.check_sync()
+
+    # resets with a read frame in flight, then a frame without hits
+    for bits in (PIPE, P0_RX):
+        sc.wild = {0}
+        index = len(sc.starts[0])
+        sc.frame(0, 1518, [Datagram(LRD, logical, 1024)], pulse=False)
+        sc.wait_start(0, index, 3000)
+        sc.write_reg(REG_CONTROL, [SYNC_READ | bits], sync=False, visible=False)
+        sc.wait_frames(settle=200)
+        sc.write_reg(REG_CONTROL, [SYNC_READ], sync=False, visible=False)
+        sc.wait_ns(500)
+        sc.ctrl_dirty = [True, True]
+        sc.wild = set()
+        sc.wild_frames = []
+        sc.delay_segment()
+        sc.frame(0, 128, [Datagram(LRD, logical + 0x800, 96)])
+        sc.frame(0, 128, [Datagram(LRD, logical, 96)])
+        sc.check_sync()
+
+    # chip reset in mid-pulse
+    sc.frame(0, 64, [Datagram(LRD, logical, 32)])
+    sc.wait_frames(settle=5000)
+    reset_at = sc.t_ctrl
+    sc.rstn(0)
+    sc.wait_ns(400)
+    sc.rstn(1)
+    sc.model.reset()
+    sc.wait_ns(1000)
+    sc.ctrl_dirty = [True, True]
+    sc.delay_segment()
+    sc.check_sync(reset_at=reset_at)
+    ready = STATUS_FIXED | 1
+    sc.read_reg(REG_CONTROL, 2, status=(ready, ready, 0xFD), sync=False, visible=False)
+    set_table(sc, table)
+    sc.frame(0, 64, [Datagram(LRD, logical, 32)])
+    sc.frame(0, 64, [Datagram(LRW, logical + 0x10, 32)], gap=60)
+    sc.check_sync()
+    sc.write_reg(REG_CONTROL, [SYNC_READ])
+    sc.frame(0, 64, [Datagram(LRD, logical, 32)])
+    sc.check_sync()
+    sc.write_reg(REG_CONTROL, [0])
+
+
 def run_resets_tx():
     sc = Scenario("resets_tx", 11, ppm=(-40, 60), watchdog_us=1200)
     sc.start()
@@ -823,10 +942,40 @@ def run_commit():
         sc.frame(0, 64, [Datagram(LRD, logical + 0x10, 32)], gap=20)
     sc.check_sync()
     counters_check(sc)
+    sync_read_timing(sc, first, logical)
+    counters_check(sc)
     sc.finish()
     return sc
 
 
+# read triggers inside a running pulse, and SYNC_READ written inside a frame
+def sync_read_timing(sc, table, logical):
+    set_table(sc, table)
+    sc.write_reg(REG_SYNC_LENGTH, [100, 0])
+    sc.write_reg(REG_CONTROL, [SYNC_READ])
+    sc.frame(0, 64, [Datagram(LWR, logical + 0x40, 32)])
+    for _ in range(3):
+        sc.frame(0, 64, [Datagram(LRD, logical + 0x10, 32)], sync=False)
+    sc.check_sync()
+    sc.frame(0, 64, [Datagram(LRD, logical + 0x10, 32)])
+    for _ in range(2):
+        sc.frame(0, 64, [Datagram(LRW, logical + 0x10, 32)], sync=False)
+    sc.check_sync()
+
+    # the write loads about 3.7 us into a frame of 12.1 us, and the frame
+    # takes the new value
+    for value in (0, SYNC_READ):
+        index = len(sc.starts[0])
+        before = sc.model.control
+        sc.model.control = value
+        sc.frame(0, 1518, [Datagram(LRD, logical, 1486)])
+        sc.model.control = before
+        sc.wait_start(0, index, 2000)
+        sc.write_reg(REG_CONTROL, [value], sync=False, visible=False)
+        sc.check_sync()
+    sc.write_reg(REG_CONTROL, [0])
+
+
 RUNS = {
     "workload": run_workload,
     "throughput": run_throughput,
diff --git a/model/stimulus.py b/model/stimulus.py
index d87e876..ee6c385 100644
--- a/model/stimulus.py
+++ b/model/stimulus.py
@@ -307,9 +307,10 @@ class Scenario:
             segments = cut_segments(segments, stop_at, stop_ns)
         return fid, segments
 
-    # frame and its expected output
+    # frame and its expected output; pulse=False drops the sync trigger of a
+    # frame that a reset meets in flight
     def send(self, port, fid, segments, gap=6, sync=True, cut=None, alt_model=None,
-             extra_flags=0):
+             extra_flags=0, pulse=True):
         wire, stops = expand(segments)
         if sync and self.ctrl_dirty[port]:
             self.sync_port(port)
@@ -346,7 +347,7 @@ class Scenario:
         else:
             result = self.model.forward(rx, cut=cut is not None)
             alternatives = None
-        if result.sync:
+        if result.sync and pulse:
             self.triggers.append((self.finishes[port][-1], self.model.sync_length))
         flags = extra_flags
         if wild:
@@ -412,10 +413,10 @@ class Scenario:
         self.expect[tx] += words
 
     def frame(self, port, length, datagrams=(), gap=6, sync=True, cut=None,
-              alt_model=None, extra_flags=0, **kw):
+              alt_model=None, extra_flags=0, pulse=True, **kw):
         fid, segments = self.ethernet(length, datagrams, port=port, **kw)
         return self.send(port, fid, segments, gap=gap, sync=sync, cut=cut,
-                         alt_model=alt_model, extra_flags=extra_flags)
+                         alt_model=alt_model, extra_flags=extra_flags, pulse=pulse)
 
     def sync_port(self, port):
         self.mark += 1
@@ -602,8 +603,9 @@ class Scenario:
             expect += [(value & 0xFF, value & 0xFF, mask), (value >> 8, value >> 8, mask)]
         self.read_reg(0x0010, 20, read=expect, sync=False, visible=False)
 
-    # a trigger while high restarts the count
-    def check_sync(self):
+    # a trigger while high restarts the count. A chip reset at reset_at ends
+    # the pulse that runs then, which rose up to LATENCY_NS after its trigger.
+    def check_sync(self, reset_at=None):
         self.quiet()
         triggers = self.triggers[self.sync_seen:]
         self.sync_seen = len(self.triggers)
@@ -619,15 +621,30 @@ class Scenario:
                 pulses[-1][2] = True
             else:
                 pulses.append([time, time + span, False])
+        ranges = []
+        for begin, end, merged in pulses:
+            if reset_at is not None and begin < reset_at < end + LATENCY_NS:
+                if reset_at < begin + LATENCY_NS or reset_at > end:
+                    raise ModelError("chip reset too close to a pulse edge")
+                ranges.append(((reset_at - begin - LATENCY_NS) / self.core_ns,
+                               (reset_at - begin) / self.core_ns))
+            else:
+                n = round((end - begin) / self.core_ns)
+                ranges.append((n - (3 if merged else 0), n + (3 if merged else 0)))
         low = high = 0
-        if pulses:
-            lengths = [((end - begin) / self.core_ns, merged) for begin, end, merged in pulses]
-            low = min(round(n) - (3 if merged else 0) for n, merged in lengths)
-            high = max(round(n) + (3 if merged else 0) for n, merged in lengths)
+        if ranges:
+            low = int(min(r[0] for r in ranges))
+            high = int(max(r[1] for r in ranges) + 0.999)
         self.wait_ns(high * self.core_ns + 200)
         count = len(pulses)
         self.ctrl += [word(OP_SYNC_CHECK), count << 16 | count, high << 16 | low]
 
+    # pulses so far pass unjudged
+    def forget_sync(self):
+        self.quiet()
+        self.sync_seen = len(self.triggers)
+        self.ctrl += [word(OP_SYNC_CHECK), 0xFFFF << 16, 0xFFFF << 16]
+
     def delay_segment(self):
         self.ctrl.append(word(OP_DELAY_SEGMENT))
 
diff --git a/tb/esc_tb.sv b/tb/esc_tb.sv
index 02c5f13..75983c6 100644
--- a/tb/esc_tb.sv
+++ b/tb/esc_tb.sv
@@ -106,6 +106,7 @@ module esc_tb;
 
   string test_name = "";
   string case_dir = "";
+  string case_root = "tests/cases";
   int errors = 0;
   bit armed = 1'b0;
   bit finished = 1'b0;
@@ -1130,7 +1131,8 @@ module esc_tb;
     real period;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if ($value$plusargs("period_ns=%f", period)) core_half = period / 2.0;
-    case_dir = {"tests/cases/", test_name, "/"};
+    if ($value$plusargs("cases=%s", case_root)) $display("cases from %s", case_root);
+    case_dir = {case_root, "/", test_name, "/"};
     $readmemh({case_dir, "rx0.hex"}, rx0_mem);
     $readmemh({case_dir, "rx1.hex"}, rx1_mem);
     $readmemh({case_dir, "tx0.hex"}, tx0_mem);
diff --git a/tests/cases/commit/ctrl.hex b/tests/cases/commit/ctrl.hex
index e0b62f7..5c327bb 100644
--- a/tests/cases/commit/ctrl.hex
+++ b/tests/cases/commit/ctrl.hex
@@ -309,5 +309,163 @@ a7ffa783
 00ff0000
 00ff0000
 00ff0000
+1032000d
+a7ffa782
+00000001
+00000000
+00000000
+00000000
+0000000a
+00000000
+000000c0
+00000005
+00000000
+00000050
+00000000
+00000007
+1032000b
+a7ffa782
+00000001
+00000010
+00000040
+00000000
+0000000a
+00000000
+00000000
+00000001
+00000000
+00000058
+1032000d
+a7ffa782
+00000001
+00000021
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+1032000e
+a7ffa782
+00000001
+00000030
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+1032000d
+a7ffa782
+00000001
+00000051
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+10320004
+a7ffa782
+00000000
+00000006
+00000001
+01000190
+10320005
+a7ffa782
+00000000
+00000008
+00000064
+00000000
+01000190
+10320004
+a7ffa782
+00000000
+00000004
+00000020
+01000190
+02000008
+050007d0
+01000bea
+12000000
+00010001
+011d0117
+02000009
+050007d0
+01000992
+12000000
+00010001
+00e100db
+0200000a
+03000022
+010007d0
+10320004
+a7ffa782
+00000000
+00000004
+00000000
+050007d0
+010000c8
+12000000
+00000000
+00000000
+0200000b
+03000023
+010007d0
+10320004
+a7ffa782
+00000000
+00000004
+00000020
+050007d0
+010004b0
+12000000
+00010001
+00640064
+10320004
+a7ffa782
+00000000
+00000004
+00000000
+01000190
+050007d0
+10320018
+a7ffa783
+00000000
+00000010
+00000000
+23ff2300
+00ff0000
+06ff0600
+00ff0000
+00ff0000
+00ff0000
+00ff0000
+00ff0000
+00ff0000
+00ff0000
+00ff0000
+00ff0000
+00ff0000
+00ff0000
+00ff0000
+00ff0000
+00ff0000
+00ff0000
+00ff0000
+00ff0000
 050007d0
 00000000
diff --git a/tests/cases/commit/rx0.hex b/tests/cases/commit/rx0.hex
index 05b288b..197b054 100644
--- a/tests/cases/commit/rx0.hex
+++ b/tests/cases/commit/rx0.hex
@@ -369,4 +369,134 @@
 000000ff
 13000000
 1f000000
+02000008
+10060021
+1700000a
+1100000e
+102ca488
+0040020b
+0020000a
+0000d272
+12000020
+000a0027
+00000000
+11000002
+0000fffe
+13000000
+1f000000
+10060022
+1700000a
+1100000e
+102ca488
+0010990a
+0020000a
+00004826
+12000020
+000a0028
+00000000
+11000002
+000001ff
+13000000
+1f000000
+10060023
+1700000a
+1100000e
+102ca488
+0010bf0a
+0020000a
+00003ed9
+12000020
+000a0029
+00000000
+11000002
+000001ff
+13000000
+1f000000
+10060024
+1700000a
+1100000e
+102ca488
+0010500a
+0020000a
+0000321c
+12000020
+000a002a
+00000000
+11000002
+0000b0d9
+13000000
+1f000000
+02000009
+10060025
+1700000a
+1100000e
+102ca488
+0010f00a
+0020000a
+0000e1c2
+12000020
+000a002b
+00000000
+11000002
+0000adcd
+13000000
+1f000000
+10060026
+1700000a
+1100000e
+102ca488
+0010870c
+0020000a
+0000ae7b
+12000020
+000a002c
+00000000
+11000002
+0000fffd
+13000000
+1f000000
+10060027
+1700000a
+1100000e
+102ca488
+0010550c
+0020000a
+0000b361
+12000020
+000a002d
+00000000
+11000002
+000001ff
+13000000
+1f000000
+0200000a
+10060028
+1700000a
+1100000e
+15daa488
+0000600a
+05ce000a
+00004791
+120005ce
+000a002e
+00000000
+11000002
+000000fe
+13000000
+1f000000
+0200000b
+10060029
+1700000a
+1100000e
+15daa488
+0000d30a
+05ce000a
+00004b27
+120005ce
+000a002f
+00000000
+11000002
+00003ecc
+13000000
+1f000000
 00000000
diff --git a/tests/cases/commit/tx1.hex b/tests/cases/commit/tx1.hex
index 7e03064..84b2520 100644
--- a/tests/cases/commit/tx1.hex
+++ b/tests/cases/commit/tx1.hex
@@ -517,4 +517,146 @@
 00000100
 13000000
 1f000000
+20000021
+00000000
+1600003a
+11000002
+0000ffff
+13000000
+1f000000
+20000022
+00000000
+1600001a
+12000020
+000a0001
+00000010
+11000002
+00000200
+13000000
+1f000000
+20000023
+00000000
+1600001a
+12000020
+000a0001
+00000010
+11000002
+00000200
+13000000
+1f000000
+20000024
+00000000
+1600001a
+12000020
+000a0001
+00000010
+11000002
+0000b0da
+13000000
+1f000000
+20000025
+00000000
+1600001a
+12000020
+000a0001
+00000010
+11000002
+0000adce
+13000000
+1f000000
+20000026
+00000000
+1600001a
+12000020
+000a0001
+00000010
+11000002
+0000fffe
+13000000
+1f000000
+20000027
+00000000
+1600001a
+12000020
+000a0001
+00000010
+11000002
+00000200
+13000000
+1f000000
+20000028
+00000000
+1600001a
+11000007
+a307830c
+00b0d12a
+12000142
+000a0001
+00000007
+11000001
+00000004
+12000049
+000a0001
+0000014a
+11000001
+00000017
+12000021
+000a0001
+00000194
+11000001
+00000079
+120001d0
+000a0001
+000001b6
+11000001
+000000df
+1200000c
+000a0001
+00000387
+11000001
+000000cb
+120000b0
+000a0001
+00000394
+11000001
+0000009d
+12000037
+000a0001
+00000445
+11000001
+000000ab
+1200004e
+000a0001
+0000047d
+11000001
+0000008b
+120000f4
+000a0001
+000004cc
+1600000e
+11000002
+000000ff
+13000000
+1f000000
+20000029
+00000000
+1600001a
+12000170
+000a0001
+00000000
+11000001
+00000026
+12000169
+000a0001
+00000171
+11000001
+0000004b
+120002e5
+000a0001
+000002db
+1600000e
+11000002
+00003ecd
+13000000
+1f000000
 00000000
diff --git a/tests/cases/errors/ctrl.hex b/tests/cases/errors/ctrl.hex
index 3cf4c7e..22ea98f 100644
--- a/tests/cases/errors/ctrl.hex
+++ b/tests/cases/errors/ctrl.hex
@@ -390,4 +390,208 @@ a7ffa783
 00ff0000
 00ff0000
 050007d0
+010001ae
+12000000
+00020002
+00170017
+1032000d
+a7ffa782
+00000001
+00000001
+00000010
+00000006
+00000000
+00000000
+00000002
+00000000
+00000020
+00000000
+00000007
+00000001
+1032000e
+a7ffa782
+00000001
+00000010
+00000080
+00000010
+00000006
+00000000
+00000000
+00000001
+00000000
+00000024
+00000000
+00000007
+00000003
+1032000b
+a7ffa782
+00000001
+00000020
+00000080
+00000011
+00000006
+00000000
+00000040
+00000000
+00000000
+00000026
+1032000b
+a7ffa782
+00000001
+00000030
+00000080
+00000011
+00000006
+00000000
+00000040
+00000000
+00000040
+00000026
+1032000b
+a7ffa782
+00000001
+00000040
+00000080
+00000011
+00000006
+00000000
+00000040
+00000000
+00000080
+00000026
+1032000b
+a7ffa782
+00000001
+00000050
+00000080
+00000011
+00000006
+00000000
+00000040
+00000000
+000000c0
+00000026
+10320004
+a7ffa782
+00000000
+00000006
+00000001
+01000190
+10320005
+a7ffa782
+00000000
+00000008
+00000009
+00000000
+01000190
+10320004
+a7ffa782
+00000000
+00000004
+000000ff
+01000190
+10320006
+a5ffa583
+00000000
+00000004
+00000000
+3fff3f00
+3fff3f00
+10320004
+a5ffa582
+00000000
+00000004
+000000c0
+10320006
+a5fda583
+00000000
+00000004
+00000000
+00ff0000
+01ff0100
+0b000000
+10320004
+a7ffa782
+00000000
+00000004
+000000c0
+01000190
+10320006
+a7ffa783
+00000000
+00000004
+00000000
+00ff0000
+01ff0100
+02000007
+050007d0
+01000122
+12000000
+00030003
+00090009
+10320004
+a7ffa782
+00000000
+00000004
+000000e0
+01000190
+10320006
+a7ffa783
+00000000
+00000004
+00000000
+20ff2000
+00ff0000
+02000008
+050007d0
+01000122
+12000000
+00070007
+00090009
+10320005
+a7ffa782
+00000000
+00000008
+00000000
+00000000
+01000190
+02000009
+050007d0
+010000c8
+12000000
+00000000
+00000000
+10320004
+a7ffa782
+00000000
+00000004
+00000000
+01000190
+050007d0
+10320018
+a7ffa783
+00000000
+00000010
+00000000
+4fff4f00
+00ff0000
+1cff1c00
+00ff0000
+15ff1500
+00ff0000
+0eff0e00
+00ff0000
+02ff0200
+00ff0000
+00ff0000
+00ff0000
+06ff0600
+00ff0000
+0aff0a00
+00ff0000
+00ff0000
+00ff0000
+00ff0000
+00ff0000
+050007d0
 00000000
diff --git a/tests/cases/errors/rx0.hex b/tests/cases/errors/rx0.hex
index d955525..ecefcae 100644
--- a/tests/cases/errors/rx0.hex
+++ b/tests/cases/errors/rx0.hex
@@ -893,4 +893,361 @@ d90e00fe
 11000001
 00000041
 1f000000
+02000007
+103c0054
+17000005
+1100000e
+102ca488
+1000590a
+00200006
+0000b223
+12000020
+0005007d
+00000000
+11000002
+0000fffd
+13000000
+1f000000
+103c0055
+17000005
+1100000e
+102ca488
+1080c60b
+00200006
+0000e2fc
+12000020
+0005007e
+00000000
+11000002
+000000fe
+13000000
+1f000000
+103c0056
+17000005
+1100000e
+102ca488
+1000940c
+00200006
+00003e7a
+12000020
+0005007f
+00000000
+11000002
+0000fffd
+13000000
+1f000000
+103c0057
+17000005
+1100000e
+102ca488
+11006c0c
+00200006
+00008768
+12000020
+00050080
+00000000
+11000002
+0000fffe
+13000000
+1f000000
+103c0058
+17000005
+1100000e
+1028a488
+1010750a
+80080006
+00002825
+12000008
+00050081
+00000000
+1100000c
+ad0b00fe
+00061090
+027e0008
+12000008
+00050082
+00000000
+11000002
+000000ff
+12000004
+00050083
+00000000
+13000000
+1f000000
+103c0059
+17000005
+1100000e
+102ca488
+1000ba0a
+00200006
+0000fb3a
+12000020
+00050084
+00000000
+11000002
+0000fffe
+13000001
+00800000
+1f000000
+103c005a
+17000005
+1100000e
+102ca488
+1180f90a
+00200006
+00008313
+12000020
+00050085
+00000000
+11000002
+0000ffff
+13000000
+1f000000
+103c005b
+17000005
+1100000e
+102ca488
+2000930a
+00200006
+0000f1fb
+12000020
+00050086
+00000000
+11000002
+000000ff
+13000000
+1f000000
+103c005c
+17000005
+1100000e
+102ca488
+1040ae0c
+00200006
+0000b5e8
+12000020
+00050087
+00000000
+11000002
+0000ffff
+13000000
+1f000000
+103c005d
+17000005
+1100000e
+1118a488
+1000d30a
+010c0006
+00004798
+1200007c
+00050088
+00000000
+140007d0
+1f000000
+103c005e
+17000005
+1100000e
+10b40008
+10001c0a
+00a80006
+0000ec42
+120000a8
+00050089
+00000000
+11000002
+000001ff
+13000000
+1f000000
+02000008
+103c005f
+17000005
+1100000e
+102ca488
+1000da0a
+00200006
+00008a2e
+12000020
+0005008a
+00000000
+11000002
+0000ffff
+13000000
+1f000000
+103c0060
+17000005
+1100000e
+102ca488
+10807a0b
+00200006
+00002115
+12000020
+0005008b
+00000000
+11000002
+000000fe
+13000000
+1f000000
+103c0061
+17000005
+1100000e
+102ca488
+1000f30c
+00200006
+0000f64d
+12000020
+0005008c
+00000000
+11000002
+000000ff
+13000000
+1f000000
+103c0062
+17000005
+1100000e
+102ca488
+1100090c
+00200006
+00007e2d
+12000020
+0005008d
+00000000
+11000002
+0000ffff
+13000000
+1f000000
+103c0063
+17000005
+1100000e
+1028a488
+10100e0a
+80080006
+00004535
+12000008
+0005008e
+00000000
+1100000c
+c90bffff
+00061090
+a9fe0008
+12000008
+0005008f
+00000000
+11000002
+000001ff
+12000004
+00050090
+00000000
+13000000
+1f000000
+103c0064
+17000005
+1100000e
+102ca488
+10009b0a
+00200006
+0000e853
+12000020
+00050091
+00000000
+11000002
+000035d0
+13000001
+00800000
+1f000000
+103c0065
+17000005
+1100000e
+102ca488
+1180f00a
+00200006
+0000180c
+12000020
+00050092
+00000000
+11000002
+0000fffe
+13000000
+1f000000
+103c0066
+17000005
+1100000e
+102ca488
+20003f0a
+00200006
+0000a46f
+12000020
+00050093
+00000000
+11000002
+0000fffe
+13000000
+1f000000
+103c0067
+17000005
+1100000e
+102ca488
+1040800c
+00200006
+0000103f
+12000020
+00050094
+00000000
+11000002
+0000ffff
+13000000
+1f000000
+103c0068
+17000005
+1100000e
+1118a488
+1000da0a
+010c0006
+00002f32
+1200007c
+00050095
+00000000
+140007d0
+1f000000
+103c0069
+17000005
+1100000e
+10b40008
+1000060a
+00a80006
+00007880
+120000a8
+00050096
+00000000
+11000002
+0000fffd
+13000000
+1f000000
+02000009
+103c006a
+17000005
+1100000e
+102ca488
+1000d50a
+00200006
+0000d8fc
+12000020
+00050097
+00000000
+11000002
+0000552f
+13000000
+1f000000
+103c006b
+17000005
+1100000e
+102ca488
+1100e70c
+00200006
+0000882a
+12000020
+00050098
+00000000
+11000002
+0000aaba
+13000000
+1f000000
 00000000
diff --git a/tests/cases/errors/tx1.hex b/tests/cases/errors/tx1.hex
index 460ab78..a11fffd 100644
--- a/tests/cases/errors/tx1.hex
+++ b/tests/cases/errors/tx1.hex
@@ -690,4 +690,232 @@ ae3eb0a8
 11000001
 00000041
 1f000000
+20000054
+00000000
+1600001a
+1200001b
+00050001
+00000000
+11000007
+b4115175
+00fffe40
+13000000
+1f000000
+20000055
+00000000
+1600003a
+11000002
+000000ff
+13000000
+1f000000
+20000056
+00000000
+1600001a
+12000020
+00050001
+00000000
+11000002
+0000fffe
+13000000
+1f000000
+20000057
+00000000
+1600001a
+12000020
+00050001
+00000100
+11000002
+00000001
+13000000
+1f000000
+20000058
+00000000
+1600001a
+12000008
+00050001
+00000010
+11000001
+000000ff
+16000013
+11000002
+00000100
+16000004
+13000000
+1f000000
+20000059
+00000000
+1600001a
+12000020
+00050001
+00000000
+11000002
+0000ffff
+13000002
+1f000000
+2000005a
+00000000
+1600001a
+12000020
+00050002
+000000b2
+11000002
+00000000
+13000000
+1f000000
+2000005b
+00000000
+1600003c
+13000000
+1f000000
+2000005c
+00000000
+1600001a
+12000020
+00050001
+00000040
+11000002
+00000000
+13000000
+1f000000
+2004005d
+00100012
+1600001a
+12000076
+00050001
+00000000
+16000006
+13000002
+1f000000
+2000005e
+00000000
+160000c4
+13000000
+1f000000
+2000005f
+00000000
+1600001a
+12000020
+00050001
+00000000
+11000002
+00000000
+13000000
+1f000000
+20000060
+00000000
+1600003a
+11000002
+000000ff
+13000000
+1f000000
+20000061
+00000000
+1600001a
+12000018
+00050001
+00000000
+1100000a
+756c2719
+40b41151
+00000100
+13000000
+1f000000
+20000062
+00000000
+1600001a
+12000020
+00050001
+00000100
+11000002
+00000002
+13000000
+1f000000
+20000063
+00000000
+1600001a
+12000008
+00050001
+00000010
+11000002
+00000000
+16000012
+11000002
+00000200
+16000004
+13000000
+1f000000
+20000064
+00000000
+1600001a
+12000020
+00050001
+00000000
+11000002
+000035d1
+13000002
+1f000000
+20000065
+00000000
+1600001a
+12000020
+00050002
+000000b2
+11000002
+0000ffff
+13000000
+1f000000
+20000066
+00000000
+1600003c
+13000000
+1f000000
+20000067
+00000000
+1600001a
+12000020
+00050001
+00000040
+11000002
+00000000
+13000000
+1f000000
+20040068
+00100012
+1600001a
+12000062
+00050001
+00000000
+11000001
+000000aa
+12000013
+00050001
+00000063
+16000006
+13000002
+1f000000
+20000069
+00000000
+160000c4
+13000000
+1f000000
+2000006a
+00000000
+1600001a
+12000020
+00050001
+00000000
+11000002
+00005530
+13000000
+1f000000
+2000006b
+00000000
+1600001a
+12000020
+00050001
+00000100
+11000002
+0000aabd
+13000000
+1f000000
 00000000
diff --git a/tests/cases/resets_rx/ctrl.hex b/tests/cases/resets_rx/ctrl.hex
index a378961..847136f 100644
--- a/tests/cases/resets_rx/ctrl.hex
+++ b/tests/cases/resets_rx/ctrl.hex
@@ -784,5 +784,245 @@ a7ffa783
 00ff0000
 00ff0000
 00ff0000
+1032000c
+a7ffa782
+00000001
+00000012
+00000007
+00000000
+00000000
+00000004
+00000000
+00000038
+00000000
+00000007
+00000003
+10320004
+a7ffa782
+00000000
+00000006
+00000001
+01000190
+050007d0
+12000000
+ffff0000
+ffff0000
+10320005
+a7ffa782
+00000000
+00000008
+000000d0
+00000007
+01000190
+10320004
+a7ffa782
+00000000
+00000004
+00000020
+01000190
+02000028
+0400004e
+010005dc
+10320004
+a7ffa782
+00000000
+00000004
+00000021
+01000190
+10320006
+a5ffa583
+00000000
+00000004
+00000000
+21ff2100
+02ff0200
+10320004
+a5ffa582
+00000000
+00000004
+00000020
+01000190
+0b000000
+050007d0
+01004ee8
+12000000
+00010001
+07d007d0
+02000029
+0400004f
+010005dc
+10320004
+a7ffa782
+00000000
+00000004
+0000003e
+01000190
+10320006
+a7ffa783
+00000000
+00000004
+00000000
+3eff3e00
+3cff3c00
+10320004
+a7ffa782
+00000000
+00000004
+00000020
+01000190
+0b000000
+050007d0
+01004ee8
+12000000
+00010001
+07d007d0
+0200002a
+03000050
+01000bb8
+10320004
+a7ffa782
+00000000
+00000004
+00000021
+04000050
+010000c8
+10320004
+a5ffa582
+00000000
+00000004
+00000020
+010001f4
+0b000000
+0200002b
+050007d0
+01004ee8
+12000000
+00010001
+07d007d0
+0200002c
+03000053
+01000bb8
+10320004
+a7ffa782
+00000000
+00000004
+00000022
+04000053
+010000c8
+10320004
+a7ffa782
+00000000
+00000004
+00000020
+010001f4
+0b000000
+0200002d
+050007d0
+01004ee8
+12000000
+00010001
+07d007d0
+0200002e
+04000056
+01001388
+06000000
+01000190
+06000001
+010003e8
+0b000000
+050007d0
+01001450
+12000000
+00010001
+01f4015e
+10320006
+a5fda583
+00000000
+00000004
+00000000
+00ff0000
+00ff0000
+1032000c
+a7ffa782
+00000001
+00000002
+00000007
+00000000
+00000000
+00000004
+00000000
+00000030
+00000000
+00000007
+00000001
+1032000c
+a7ffa782
+00000001
+00000012
+00000007
+00000000
+00000000
+00000004
+00000000
+00000038
+00000000
+00000007
+00000003
+10320004
+a7ffa782
+00000000
+00000006
+00000001
+01000190
+0200002f
+050007d0
+010004b0
+12000000
+00010001
+00640064
+10320004
+a7ffa782
+00000000
+00000004
+00000020
+01000190
+02000030
+050007d0
+010004b0
+12000000
+00010001
+00640064
+10320004
+a7ffa782
+00000000
+00000004
+00000000
+01000190
+050007d0
+10320018
+a7ffa783
+00000000
+00000010
+00000000
+03ff0300
+00ff0000
+00ff0000
+00ff0000
+00ff0000
+00ff0000
+00ff0000
+00ff0000
+00ff0000
+00ff0000
+00ff0000
+00ff0000
+00ff0000
+00ff0000
+00ff0000
+00ff0000
+00ff0000
+00ff0000
+00ff0000
+00ff0000
 050007d0
 00000000
diff --git a/tests/cases/resets_rx/rx0.hex b/tests/cases/resets_rx/rx0.hex
index 15d126c..eadb5bd 100644
--- a/tests/cases/resets_rx/rx0.hex
+++ b/tests/cases/resets_rx/rx0.hex
@@ -1110,4 +1110,187 @@
 0000fffd
 13000000
 1f000000
+02000028
+1006009a
+17000007
+1100000e
+102ca488
+0000d50a
+00200007
+00006337
+12000020
+000700dd
+00000000
+11000002
+000000ff
+13000000
+1f000000
+02000029
+1006009b
+17000007
+1100000e
+102ca488
+0000800a
+00200007
+00009249
+12000020
+000700de
+00000000
+11000002
+000001ff
+13000000
+1f000000
+0200002a
+1006009c
+17000007
+1100000e
+140ca488
+0000440a
+04000007
+0000363d
+12000400
+000700df
+00000000
+11000002
+0000c0ca
+120001ce
+000700e0
+00000000
+13000000
+1f000000
+0200002b
+1006009d
+17000007
+1100000e
+106ca488
+0800030a
+00600007
+00004c9d
+12000060
+000700e1
+00000000
+11000002
+0000fffd
+13000000
+1f000000
+1006009e
+17000007
+1100000e
+106ca488
+0000cf0a
+00600007
+0000ec55
+12000060
+000700e2
+00000000
+11000002
+000001ff
+13000000
+1f000000
+0200002c
+1006009f
+17000007
+1100000e
+140ca488
+0000ec0a
+04000007
+0000e686
+12000400
+000700e3
+00000000
+11000002
+000001ff
+120001ce
+000700e4
+00000000
+13000000
+1f000000
+0200002d
+100600a0
+17000007
+1100000e
+106ca488
+0800840a
+00600007
+00007109
+12000060
+000700e5
+00000000
+11000002
+000000ff
+13000000
+1f000000
+100600a1
+17000007
+1100000e
+106ca488
+0000ab0a
+00600007
+0000f6bc
+12000060
+000700e6
+00000000
+11000002
+000095d8
+13000000
+1f000000
+0200002e
+100600a2
+17000007
+1100000e
+102ca488
+0000ed0a
+00200007
+0000d6ca
+12000020
+000700e7
+00000000
+11000002
+0000fffe
+13000000
+1f000000
+0200002f
+100600a3
+17000007
+1100000e
+102ca488
+0000ff0a
+00200007
+00003da1
+12000020
+000700e8
+00000000
+11000002
+000000fe
+13000000
+1f000000
+103c00a4
+17000007
+1100000e
+102ca488
+00105c0c
+00200007
+00008b96
+12000020
+000700e9
+00000000
+11000002
+000001ff
+13000000
+1f000000
+02000030
+100600a5
+17000007
+1100000e
+102ca488
+0000e70a
+00200007
+000075d3
+12000020
+000700ea
+00000000
+11000002
+0000d748
+13000000
+1f000000
 00000000
diff --git a/tests/cases/resets_rx/tx1.hex b/tests/cases/resets_rx/tx1.hex
index 3bc100f..c3a3ab0 100644
--- a/tests/cases/resets_rx/tx1.hex
+++ b/tests/cases/resets_rx/tx1.hex
@@ -972,4 +972,172 @@ da506964
 0000fffe
 13000000
 1f000000
+2000009a
+00000000
+1600001a
+12000020
+00070001
+00000000
+11000002
+00000100
+13000000
+1f000000
+2000009b
+00000000
+1600001a
+12000020
+00070001
+00000000
+11000002
+00000200
+13000000
+1f000000
+2003009c
+00000000
+1600001a
+1200015a
+00070001
+00000000
+11000001
+00000097
+12000063
+00070001
+0000015b
+11000001
+0000004f
+1200012e
+00070001
+000001bf
+11000001
+000000b5
+12000071
+00070001
+000002ee
+11000001
+000000d4
+1200003d
+00070001
+00000360
+11000001
+00000018
+1200005c
+00070001
+0000039e
+11000007
+d9860e3f
+00cb9994
+160001cf
+13000000
+1f000000
+2000009d
+00000000
+1600007c
+13000000
+1f000000
+2000009e
+00000000
+1600001a
+1200002b
+00070001
+00000000
+11000001
+000000dd
+12000034
+00070001
+0000002c
+11000002
+00000200
+13000000
+1f000000
+2003009f
+00000000
+1600001a
+12000040
+00070001
+00000000
+11000001
+00000065
+120000b1
+00070001
+00000041
+11000001
+0000004f
+120000df
+00070001
+000000f3
+11000001
+000000aa
+1200000a
+00070001
+000001d3
+11000001
+00000059
+1200018c
+00070001
+000001de
+11000001
+000000e7
+12000095
+00070001
+0000036b
+11000002
+00000200
+160001ce
+13000000
+1f000000
+200000a0
+00000000
+1600007c
+13000000
+1f000000
+200000a1
+00000000
+1600001a
+12000060
+00070001
+00000000
+11000002
+000095d9
+13000000
+1f000000
+200000a2
+00000000
+1600001a
+12000020
+00070001
+00000000
+11000002
+0000ffff
+13000000
+1f000000
+200000a3
+00000000
+1600001a
+12000020
+00070001
+00000000
+11000002
+000000ff
+13000000
+1f000000
+200000a4
+00000000
+1600001a
+12000020
+00070001
+00000010
+11000002
+00000202
+13000000
+1f000000
+200000a5
+00000000
+1600001a
+12000020
+00070001
+00000000
+11000002
+0000d749
+13000000
+1f000000
 00000000
