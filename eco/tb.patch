diff --git a/tb/bench.mk b/tb/bench.mk
index a3a228c..b23cc75 100644
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -14,7 +14,7 @@ KIT_MODELS := $(KIT_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
 BENCH_RTL ?= -f rtl/files.f
 BENCH_RTL_DEPS ?= rtl/files.f $(wildcard rtl/*.sv)
 BENCH_TB := tb/nsb_tb_monitor.sv tb/nsb_tb.sv
-BENCH_RUNS := workload null solver core_reset link_reset init_random config reads errors overflow stall_limit look_window second_carrier
+BENCH_RUNS := workload null solver core_reset link_reset init_random config reads errors overflow stall_limit look_window second_carrier carrier_fault
 BENCH_PLUSARGS_init_random := +verilator+rand+reset+2
 # plusargs of every run, such as the folder of another set of cases
 BENCH_PLUSARGS ?=
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index c9763f1..3c8dbd1 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -34,6 +34,7 @@ REINIT = 2
 
 READ_DROPPED = 0x10
 OUTPUT_OVERFLOW = 0x20
+CARRIER_FAULT = 0x40
 
 # The core takes beats from TAKEN clocks after rst_core_n rises. At power-on it is released 14 clocks
 # after the bench's link reset starts, so that the HOLD read at its release is answered after the FIFO's
@@ -138,16 +139,16 @@ class Case:
                 raise ValueError(f"{self.name}: cycle {cycle} taken twice")
             self.beats[cycle] = (tuser, data)
 
-    def frame(self, start, scene, bins=BINS, pilots=None, spacing=2):
-        """One frame from cycle start. pilots maps a bin to a forced type."""
+    def frame(self, start, scene, bins=BINS, pilots=None, spacing=2, late=0):
+        """One frame from cycle start. pilots maps a bin to a forced type. Bins from 1 on come late clocks later."""
         self.frame_starts.append(start)
         for k in range(bins):
             pilot = 1 if k % 16 == 0 and k < BINS else 0
             if pilots and k in pilots:
                 pilot = pilots[k]
             data = scene.bin(k % BINS)
-            self.put(start + spacing * k, (pilot << 1) | (1 if k == 0 else 0), data)
-        return start + spacing * bins
+            self.put(start + spacing * k + (late if k else 0), (pilot << 1) | (1 if k == 0 else 0), data)
+        return start + spacing * bins + late
 
     def frames(self, start, count, scene):
         for _ in range(count):
@@ -169,6 +170,20 @@ class Case:
         self.put(cycle, 0b110, address)
         return cycle
 
+    def write_at(self, cycle, address, value):
+        """A write on this very cycle, which must be free."""
+        self.put(cycle, 0b100, ((value & 0xFFFFFFFF) << 16) | address)
+
+    def read_at(self, cycle, address):
+        self.put(cycle, 0b110, address)
+
+    def check_read_spacing(self):
+        """Each read more than 128 clocks after the one before, so that none can be dropped."""
+        reads = [c for c in range(self.cycles) if self.beats[c] is not None and self.beats[c][0] == 0b110]
+        for before, after in zip(reads, reads[1:]):
+            if after - before <= 128:
+                raise ValueError(f"{self.name}: read at cycle {after}, {after - before} clocks after the last")
+
     def reads(self, cycle, addresses, spacing=140):
         for address in addresses:
             self.read(cycle, address)
@@ -459,6 +474,10 @@ def config():
     cycle = case.writes(sofs[29] + 11, [(CARRIER_BIN, carrier)] + looks)
     case.write(cycle, CONTROL, COMMIT)
     case.reads(sofs[31] + 51, [CARRIER_BIN, CONTROL])
+
+    # that commit takes the hold at 0, so CARRIER_FAULT stays clear from its edge on
+    case.read_at(slot_clock(sofs[30], 0), STATUS)
+    case.reads(sofs[31] + 331, [STATUS])
     tail(case, end)
     return case
 
@@ -674,6 +693,92 @@ def second_carrier():
     return case
 
 
+def carrier_fault():
+    case = Case("carrier_fault", 23, 27 * FRAME + 200)
+    case.setting("tready", "random")
+    case.reset(0, POWER_ON)
+    first = 40
+    sc = scene(23)
+    case.frame(first - FRAME, sc)
+
+    # Bins 1 to 255 of frames 11, 12 and 14 come one clock late, which frees the cycle before the commit edge.
+    # Each such frame is 513 clocks long, and its beams and those of the next frames are unchecked anyway.
+    start = case.frames(first, 11, sc)
+    start = case.frame(start, sc, late=1)
+    start = case.frame(start, sc, late=1)
+    start = case.frame(start, sc)
+    start = case.frame(start, sc, late=1)
+    end = case.frames(start, 11, sc)
+    sofs = case.frame_starts[1:]
+    case.read_hold_after_resets()
+
+    # slot 2: REINIT with COMMIT, a new carrier and the hold
+    case.setting("nodata", 3, 4)
+    case.writes(first + 3, [(CARRIER_BIN, CARRIER + 100), (HOLD, 1), (CONTROL, COMMIT | REINIT)])
+    case.read_at(slot_clock(sofs[2], 0), STATUS)
+
+    # slot 4: the carrier written again unchanged, and a new one on the commit edge, which the slot does not take
+    case.writes(sofs[3] + 101, [(CARRIER_BIN, CARRIER + 100), (CONTROL, COMMIT)])
+    case.write_at(slot_clock(sofs[4], 0), CARRIER_BIN, CARRIER + 200)
+    case.read_at(slot_clock(sofs[4], 2), STATUS)
+    case.read(sofs[4] + 201, CARRIER_BIN)
+
+    # slot 6: no commit, since COMMIT written on the commit edge waits for slot 8
+    case.write_at(slot_clock(sofs[6], 0), CONTROL, COMMIT)
+    case.read_at(slot_clock(sofs[6], 2), STATUS)
+    case.read(sofs[6] + 201, CONTROL)
+
+    # slot 8: the new carrier with the hold cleared, and HOLD written on the commit edge for the next commit
+    case.setting("nodata", 9, 18)
+    case.write(sofs[7] + 101, HOLD, 0)
+    case.write_at(slot_clock(sofs[8], 0), HOLD, 1)
+    case.read_at(slot_clock(sofs[8], 2), STATUS)
+    case.read(sofs[8] + 201, HOLD)
+
+    # slot 10: set by a new carrier under the hold, read on the commit edge, kept by a clear of every other bit
+    case.writes(sofs[9] + 101, [(CARRIER_BIN, CARRIER + 300), (CONTROL, COMMIT)])
+    case.read_at(slot_clock(sofs[10], 0), STATUS)
+    case.write(sofs[10] + 101, STATUS, ~CARRIER_FAULT & 0xFFFFFFFF)
+    case.read(sofs[10] + 301, STATUS)
+
+    # frame 11: cleared by a write of one, read in the clock after its beat
+    case.write_at(sofs[11] + 1, STATUS, CARRIER_FAULT)
+    case.read_at(sofs[11] + 2, STATUS)
+    case.write(sofs[11] + 100, CONTROL, COMMIT)
+
+    # slot 12: a carrier written one clock after the start of frame is taken, read one clock before the edge
+    case.write_at(sofs[12] + 1, CARRIER_BIN, CARRIER + 400)
+    case.read_at(slot_clock(sofs[12], -1), STATUS)
+    case.read(sofs[12] + 200, STATUS)
+
+    # slot 14: cleared, then a clearing write that takes effect on the edge that sets the bit again
+    case.write(sofs[13] + 101, STATUS, CARRIER_FAULT)
+    case.read(sofs[13] + 201, STATUS)
+    case.writes(sofs[13] + 301, [(CARRIER_BIN, CARRIER + 500), (CONTROL, COMMIT)])
+    case.write_at(slot_clock(sofs[14], -1), STATUS, CARRIER_FAULT)
+    case.read_at(slot_clock(sofs[14], 1), STATUS)
+
+    # slot 16: REINIT with a new carrier under the hold leaves the bit set
+    case.writes(sofs[15] + 101, [(CARRIER_BIN, CARRIER + 600), (CONTROL, REINIT)])
+    case.read(sofs[15] + 301, STATUS)
+    case.read_at(slot_clock(sofs[16], 0), STATUS)
+    case.read(sofs[17] + 101, STATUS)
+    case.read(sofs[18] + 101, STATUS)
+
+    # core reset alone in frame 19, STATUS read in the first clock that the core takes
+    case.reset(sofs[19] + 300, 6)
+    case.read_at(case.releases[-1] + TAKEN, STATUS)
+
+    # slot 2 after it: REINIT with a new carrier and the hold, from a clear bit
+    sofs = sofs[20:]
+    case.writes(sofs[1] + 101, [(CARRIER_BIN, CARRIER + 700), (HOLD, 1), (CONTROL, REINIT)])
+    case.read_at(slot_clock(sofs[2], 0), STATUS)
+    case.read(sofs[3] + 101, STATUS)
+    case.check_read_spacing()
+    tail(case, end)
+    return case
+
+
 def null(root):
     sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
     from model import gen_null_case
@@ -692,7 +797,7 @@ def main():
 
 
 RUNS = [workload, solver, core_reset, link_reset, init_random, config, reads, errors, overflow, stall_limit,
-        look_window, second_carrier]
+        look_window, second_carrier, carrier_fault]
 
 if __name__ == "__main__":
     main()
