diff --git a/model/ppu_model.py b/model/ppu_model.py
index f2a5b7d..2f6228c 100644
--- a/model/ppu_model.py
+++ b/model/ppu_model.py
@@ -61,6 +61,9 @@ ERROR_HOME_TIMEOUT = 1 << 3
 
 BURSTS_PER_PAGE = 128
 BURST_BYTES = 512
+BEATS_PER_BURST = 16
+READ_BEATS = 2 * BURSTS_PER_PAGE * BEATS_PER_BURST
+OKAY = 0
 
 
 def encode(opcode, field, page):
@@ -87,6 +90,16 @@ def copy_bursts(frame_base, p_index, q_index, x, y):
     return reads, writes
 
 
+def read_beat_errors(beats):
+    # beats are framed by count, so a wrong flag never moves the bursts behind it
+    errors = []
+    for number, (response, last) in enumerate(beats):
+        counted_last = number % BEATS_PER_BURST == BEATS_PER_BURST - 1
+        if response != OKAY or last != counted_last:
+            errors.append(number)
+    return errors
+
+
 @dataclass
 class Candidate:
     page: int
@@ -245,6 +258,7 @@ class Ppu:
         self.swap = None
         self.owed = set()
         self.axi_fault = False
+        self.read_beats = None
 
     def _count(self, name):
         self.counters[name] = (self.counters[name] + 1) & WORD_MASK
@@ -417,8 +431,7 @@ class Ppu:
     def _copy(self, swap):
         p, q = swap.p, swap.q
         x, y = p.home, q.home
-        if self.axi_fault:
-            self.axi_fault = False
+        if self._copy_failed():
             self.error |= ERROR_AXI
             swap.failed = True
             self.memory[(y, p.index)] = None
@@ -427,6 +440,18 @@ class Ppu:
         self.memory[(y, p.index)] = self.memory.get((x, p.index))
         self.memory[(x, q.index)] = self.memory.get((y, q.index))
 
+    def _copy_failed(self):
+        failed = self.axi_fault
+        self.axi_fault = False
+        beats = self.read_beats
+        self.read_beats = None
+        if beats is None:
+            return failed
+        # a burst of another length hangs the copy, which the model leaves out
+        if len(beats) != READ_BEATS:
+            raise ValueError(f"a copy reads {READ_BEATS} beats, not {len(beats)}")
+        return failed or bool(read_beat_errors(beats))
+
     def _set_homes(self, swap):
         p, q = swap.p, swap.q
         homes = ((p, p.home), (q, q.home)) if swap.failed else ((p, q.home), (q, p.home))
diff --git a/rtl/ppu.sv b/rtl/ppu.sv
index 30c6b1e..351fbfb 100644
--- a/rtl/ppu.sv
+++ b/rtl/ppu.sv
@@ -181,6 +181,7 @@ module ppu
   logic                          r_valid;
   logic [255:0]                  r_data;
   logic                          r_error;
+  logic                          r_last;
   logic                          aw_valid;
   logic                          aw_ready;
   logic [39:9]                   aw_address;
@@ -591,6 +592,7 @@ module ppu
     .r_valid              (r_valid),
     .r_data               (r_data),
     .r_error              (r_error),
+    .r_last               (r_last),
     .aw_valid             (aw_valid),
     .aw_ready             (aw_ready),
     .aw_address           (aw_address),
@@ -634,6 +636,7 @@ module ppu
     .r_valid      (r_valid),
     .r_data       (r_data),
     .r_error      (r_error),
+    .r_last       (r_last),
     .aw_valid     (aw_valid),
     .aw_ready     (aw_ready),
     .aw_address   (aw_address),
diff --git a/rtl/ppu_axi.sv b/rtl/ppu_axi.sv
index 47ba447..7563d00 100644
--- a/rtl/ppu_axi.sv
+++ b/rtl/ppu_axi.sv
@@ -8,9 +8,7 @@ module ppu_axi (
   input  logic         axi_arready,
   input  logic [255:0] axi_rdata,
   input  logic [1:0]   axi_rresp,
-  // verilator lint_off UNUSEDSIGNAL
   input  logic         axi_rlast,
-  // verilator lint_on UNUSEDSIGNAL
   input  logic         axi_rvalid,
   output logic         axi_rready,
   output logic [39:0]  axi_awaddr,
@@ -31,6 +29,7 @@ module ppu_axi (
   output logic         r_valid,
   output logic [255:0] r_data,
   output logic         r_error,
+  output logic         r_last,
   input  logic         aw_valid,
   output logic         aw_ready,
   input  logic [39:9]  aw_address,
@@ -105,9 +104,12 @@ module ppu_axi (
     end
   end
 
+  // the last-beat flag is registered beside its beat's data and response, the only stage that holds
+  // a beat, so it always reaches the copy engine with its own beat
   always_ff @(posedge clk) begin
     r_data <= axi_rdata;
     r_response <= axi_rresp;
+    r_last <= axi_rlast;
     b_response <= axi_bresp;
   end
 
diff --git a/rtl/ppu_copy.sv b/rtl/ppu_copy.sv
index 185a7fa..2c47b0e 100644
--- a/rtl/ppu_copy.sv
+++ b/rtl/ppu_copy.sv
@@ -24,6 +24,7 @@ module ppu_copy (
   input  logic              r_valid,
   input  logic [255:0]      r_data,
   input  logic              r_error,
+  input  logic              r_last,
   output logic              aw_valid,
   input  logic              aw_ready,
   output logic [39:9]       aw_address,
@@ -48,6 +49,7 @@ module ppu_copy (
   logic [8:0]  r_burst;
   logic [3:0]  r_beat;
   logic        r_complete;
+  logic        r_beat_error;
   logic [8:0]  aw_count;
   logic [8:0]  b_count;
   logic [12:0] w_next;
@@ -71,6 +73,10 @@ module ppu_copy (
 
   // a burst may be written once its last beat has landed, a cycle before r_burst counts it
   assign r_complete = r_valid & (r_beat == 4'd15);
+
+  // a beat is in error when its response is not OKAY or its last-beat flag disagrees with the count:
+  // low on the 16th beat of a burst or high on any of the first 15. Beats stay framed by the count.
+  assign r_beat_error = r_error | (r_last != (r_beat == 4'd15));
   assign aw_valid = active & ~error & ((aw_count != r_burst) | r_complete) & (writes_outstanding < OUTSTANDING);
 
   always_comb begin
@@ -107,7 +113,7 @@ module ppu_copy (
   assign buffer_write_data = ~r_data;
   assign w_read_data = read_select ? buffer_read_data[1] : buffer_read_data[0];
   assign w_clear = start;
-  assign error_response = active & ((r_valid & r_error) | (b_valid & b_error));
+  assign error_response = active & ((r_valid & r_beat_error) | (b_valid & b_error));
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -143,7 +149,7 @@ module ppu_copy (
           if (r_complete) begin
             r_burst <= r_burst + 9'd1;
           end
-          if (r_error) begin
+          if (r_beat_error) begin
             error <= 1'b1;
           end
         end
diff --git a/rtl/ppu_swap.sv b/rtl/ppu_swap.sv
index 38df207..3932dc6 100644
--- a/rtl/ppu_swap.sv
+++ b/rtl/ppu_swap.sv
@@ -40,6 +40,7 @@ module ppu_swap
   input  logic                         r_valid,
   input  logic [255:0]                 r_data,
   input  logic                         r_error,
+  input  logic                         r_last,
   output logic                         aw_valid,
   input  logic                         aw_ready,
   output logic [39:9]                  aw_address,
@@ -325,6 +326,7 @@ module ppu_swap
     .r_valid           (r_valid),
     .r_data            (r_data),
     .r_error           (r_error),
+    .r_last            (r_last),
     .aw_valid          (aw_valid),
     .aw_ready          (aw_ready),
     .aw_address        (aw_address),
diff --git a/tests/model/test_ppu_model.py b/tests/model/test_ppu_model.py
index 3123aaa..c456687 100644
--- a/tests/model/test_ppu_model.py
+++ b/tests/model/test_ppu_model.py
@@ -4,6 +4,7 @@ from pathlib import Path
 
 sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
 
+import ppu_model  # noqa: E402
 from ppu_model import (  # noqa: E402
     CHIPLETS, ERROR_AXI, ERROR_CONFIG, ERROR_FREEZE_TIMEOUT, ERROR_HOME_TIMEOUT,
     OP_FREEZE, OP_FREEZE_ACK, OP_HOME, OP_HOME_ACK, OP_LOOKUP, OP_RSP_HOME,
@@ -354,3 +355,117 @@ class EpochTimer(unittest.TestCase):
         self.assertEqual(self.epochs_after(ppu, 1), 1)
         self.assertEqual(self.epochs_after(ppu, 6), 1)
         self.assertEqual(self.epochs_after(ppu, 1), 2)
+
+
+def clean_beats():
+    return [(0, beat == 15) for _ in range(256) for beat in range(16)]
+
+
+def set_beat(beats, burst, beat, response=None, last=None):
+    number = 16 * burst + beat
+    old_response, old_last = beats[number]
+    beats[number] = (old_response if response is None else response,
+                     old_last if last is None else last)
+    return beats
+
+
+def flip_last(beats, burst, beat):
+    return set_beat(beats, burst, beat, last=not beats[16 * burst + beat][1])
+
+
+class ReadLastFlag(unittest.TestCase):
+    """Bursts and beats count from 0 here: beat 15 is the 16th of its burst and burst 255 is Q127."""
+
+    def setUp(self):
+        self.ppu = enabled_ppu()
+        make_hot(self.ppu, 8, 0, 1)
+        make_hot(self.ppu, 13, 1, 0)
+        make_hot(self.ppu, 24, 2, 3)
+        make_hot(self.ppu, 29, 3, 2)
+        self.ppu.memory[(0, 8)] = "p"
+        self.ppu.memory[(1, 13)] = "q"
+        self.ppu.epoch_end()
+
+    def assert_first_swap_failed(self):
+        ppu = self.ppu
+        self.assertEqual(ppu.read(REG_ERROR), ERROR_AXI)
+        self.assertEqual(ppu.table.home[8], 0)
+        self.assertEqual(ppu.table.home[13], 1)
+        self.assertFalse(ppu.table.pending[8] or ppu.table.pending[13])
+        self.assertIsNone(ppu.memory[(1, 8)])
+        self.assertEqual(ppu.counters["SWAPS_FAILED"], 1)
+        self.assertEqual(ppu.counters["SWAPS_DONE"], 1)
+        self.assertEqual(ppu.table.home[24], 3)
+
+    def run_with(self, beats):
+        self.ppu.read_beats = beats
+        self.ppu.run_batch()
+
+    def test_right_flags_give_no_error(self):
+        self.run_with(clean_beats())
+        ppu = self.ppu
+        self.assertEqual(ppu.read(REG_ERROR), 0)
+        self.assertEqual(ppu.table.home[8], 1)
+        self.assertEqual(ppu.memory[(1, 8)], "p")
+        self.assertEqual(ppu.counters["SWAPS_DONE"], 2)
+        self.assertEqual(ppu.counters["SWAPS_FAILED"], 0)
+
+    def test_flag_high_on_first_beat(self):
+        self.run_with(flip_last(clean_beats(), 0, 0))
+        self.assert_first_swap_failed()
+
+    def test_flag_high_on_fifteenth_beat(self):
+        self.run_with(flip_last(clean_beats(), 0, 14))
+        self.assert_first_swap_failed()
+
+    def test_flag_low_on_sixteenth_beat(self):
+        self.run_with(flip_last(clean_beats(), 0, 15))
+        self.assert_first_swap_failed()
+
+    def test_wrong_flag_in_middle_burst(self):
+        self.run_with(flip_last(clean_beats(), 127, 15))
+        self.assert_first_swap_failed()
+
+    def test_wrong_flag_in_last_burst(self):
+        self.run_with(flip_last(clean_beats(), 255, 15))
+        self.assert_first_swap_failed()
+
+    def test_wrong_flag_with_error_response_is_one_error(self):
+        self.run_with(set_beat(clean_beats(), 64, 15, response=2, last=False))
+        self.assert_first_swap_failed()
+
+    def test_wrong_flag_after_earlier_error(self):
+        beats = set_beat(clean_beats(), 3, 7, response=2)
+        self.run_with(flip_last(beats, 5, 0))
+        self.assert_first_swap_failed()
+
+    def test_wrong_flag_after_write_error(self):
+        self.ppu.axi_fault = True
+        self.run_with(flip_last(clean_beats(), 200, 15))
+        self.assert_first_swap_failed()
+
+    def test_beats_stay_framed_by_count(self):
+        beats = flip_last(clean_beats(), 10, 15)
+        beats = flip_last(beats, 10, 14)
+        self.assertEqual(ppu_model.read_beat_errors(beats), [10 * 16 + 14, 10 * 16 + 15])
+        both = set_beat(clean_beats(), 64, 15, response=2, last=False)
+        self.assertEqual(ppu_model.read_beat_errors(both), [64 * 16 + 15])
+
+    def test_core_reset_drops_the_beats_in_flight(self):
+        ppu = self.ppu
+        ppu.read_beats = flip_last(clean_beats(), 0, 3)
+        ppu.core_reset()
+        self.assertEqual(ppu.read(REG_ERROR), 0)
+        ppu.write(REG_WINDOW, 3)
+        ppu.write(REG_CTRL, 1)
+        make_hot(ppu, 8, 0, 1)
+        make_hot(ppu, 13, 1, 0)
+        ppu.epoch_end()
+        ppu.run_batch()
+        self.assertEqual(ppu.read(REG_ERROR), 0)
+        self.assertEqual(ppu.counters["SWAPS_DONE"], 1)
+
+    def test_short_stream_is_refused(self):
+        self.ppu.read_beats = clean_beats()[:-1]
+        with self.assertRaises(ValueError):
+            self.ppu.run_batch()
