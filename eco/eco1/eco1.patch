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
diff --git a/tb/ppu_axi_memory.sv b/tb/ppu_axi_memory.sv
index 8575c2d..06a684a 100644
--- a/tb/ppu_axi_memory.sv
+++ b/tb/ppu_axi_memory.sv
@@ -30,6 +30,8 @@ module ppu_axi_memory (
     logic [39:0] address;
     int unsigned due;
     logic        error;
+    int          error_beat;
+    int          wrong_last;
   } burst_t;
 
   int unsigned now = 0;
@@ -41,6 +43,21 @@ module ppu_axi_memory (
   int reads_seen = 0;
   int writes_seen = 0;
 
+  // beats are numbered 1 to 16 here; a wrong last-beat flag is inverted on its beat
+  int read_error_beat = 6;
+  int wrong_last_burst = -1;
+  int wrong_last_beat = 16;
+  int wrong_lasts_sent = 0;
+
+  // axi_rvalid low for this many cycles after the last beat of a burst, and before it
+  int gap_after_last = 0;
+  int gap_before_last = 0;
+  int gap_left = 0;
+  int gaps_made = 0;
+
+  // level of axi_rlast while axi_rvalid is low
+  bit idle_last = 1'b0;
+
   // address and write data stalls, in percent of cycles
   int stall_percent = 0;
 
@@ -77,10 +94,29 @@ module ppu_axi_memory (
   function automatic void arm(input int read_burst, input int write_burst);
     read_error_burst = read_burst;
     write_error_burst = write_burst;
+    read_error_beat = 6;
+    wrong_last_burst = -1;
     reads_seen = 0;
     writes_seen = 0;
   endfunction
 
+  function automatic void arm_read(input int error_burst, input int error_beat, input int last_burst, input int last_beat);
+    read_error_burst = error_burst;
+    read_error_beat = error_beat;
+    wrong_last_burst = last_burst;
+    wrong_last_beat = last_beat;
+    write_error_burst = -1;
+    reads_seen = 0;
+    writes_seen = 0;
+  endfunction
+
+  function automatic void gaps(input int after_last, input int before_last, input bit idle_level);
+    gap_after_last = after_last;
+    gap_before_last = before_last;
+    idle_last = idle_level;
+    gap_left = 0;
+  endfunction
+
   function automatic logic stall();
     if (stall_percent == 0)
       return 1'b0;
@@ -115,6 +151,7 @@ module ppu_axi_memory (
       write_lasts.delete();
       read_beat = 0;
       write_beat = 0;
+      gap_left = 0;
       reads_open = 0;
       writes_open = 0;
       axi_arready <= 1'b0;
@@ -131,7 +168,8 @@ module ppu_axi_memory (
           complain($sformatf("arlen %0d", axi_arlen));
         if (axi_araddr[8:0] != 9'd0)
           complain($sformatf("read address %h not on a burst boundary", axi_araddr));
-        reads.push_back('{address: axi_araddr, due: now + READ_LATENCY, error: reads_seen == read_error_burst});
+        reads.push_back('{address: axi_araddr, due: now + READ_LATENCY, error: reads_seen == read_error_burst, error_beat: read_error_beat,
+                          wrong_last: reads_seen == wrong_last_burst ? wrong_last_beat : 0});
         reads_seen++;
         reads_open++;
         if (reads_open > reads_most)
@@ -140,25 +178,36 @@ module ppu_axi_memory (
           complain($sformatf("%0d read bursts outstanding", reads_open));
       end
 
-      // read data, one beat a cycle
+      // read data, one beat a cycle, framed by the count and not by the flag sent
       if (axi_rvalid && axi_rready) begin
-        if (axi_rlast) begin
+        if (read_beat == 15) begin
           reads_open--;
           void'(reads.pop_front());
           read_beat = 0;
+          gap_left = gap_after_last;
         end else begin
           read_beat++;
+          if (read_beat == 15)
+            gap_left = gap_before_last;
         end
       end
       if (!axi_rvalid || axi_rready) begin
-        if (reads.size() != 0 && reads[0].due <= now + 1) begin
+        if (gap_left != 0 && reads.size() != 0) begin
+          gap_left--;
+          gaps_made++;
+          axi_rvalid <= 1'b0;
+          axi_rlast <= idle_last;
+          axi_rresp <= 2'd0;
+        end else if (reads.size() != 0 && reads[0].due <= now + 1) begin
           axi_rvalid <= 1'b1;
           axi_rdata <= load(reads[0].address + 40'(32 * read_beat));
-          axi_rresp <= reads[0].error && read_beat == 5 ? 2'd2 : 2'd0;
-          axi_rlast <= read_beat == 15;
+          axi_rresp <= reads[0].error && read_beat + 1 == reads[0].error_beat ? 2'd2 : 2'd0;
+          axi_rlast <= (read_beat == 15) ^ (read_beat + 1 == reads[0].wrong_last);
+          if (read_beat + 1 == reads[0].wrong_last)
+            wrong_lasts_sent++;
         end else begin
           axi_rvalid <= 1'b0;
-          axi_rlast <= 1'b0;
+          axi_rlast <= idle_last;
           axi_rresp <= 2'd0;
         end
       end
@@ -169,7 +218,7 @@ module ppu_axi_memory (
           complain($sformatf("awlen %0d", axi_awlen));
         if (axi_awaddr[8:0] != 9'd0)
           complain($sformatf("write address %h not on a burst boundary", axi_awaddr));
-        writes.push_back('{address: axi_awaddr, due: 0, error: writes_seen == write_error_burst});
+        writes.push_back('{address: axi_awaddr, due: 0, error: writes_seen == write_error_burst, error_beat: 0, wrong_last: 0});
         writes_seen++;
         writes_open++;
         if (writes_open > writes_most)
@@ -188,7 +237,8 @@ module ppu_axi_memory (
         if (last != (write_beat == 15))
           complain($sformatf("wlast %0d on beat %0d", last, write_beat));
         if (write_beat == 15) begin
-          responses.push_back('{address: writes[0].address, due: now + WRITE_LATENCY, error: writes[0].error});
+          responses.push_back('{address: writes[0].address, due: now + WRITE_LATENCY, error: writes[0].error, error_beat: 0,
+                              wrong_last: 0});
           void'(writes.pop_front());
           write_beat = 0;
         end else begin
diff --git a/tb/ppu_tb_eco_tests.svh b/tb/ppu_tb_eco_tests.svh
new file mode 100644
index 0000000..88dac09
--- /dev/null
+++ b/tb/ppu_tb_eco_tests.svh
@@ -0,0 +1,246 @@
+  // read beats whose last-beat flag disagrees with the beat count
+  int late_addresses = 0;
+
+  always @(posedge clk)
+    if (rst_n && stage == 2 && axi_failed && cycle > axi_error_cycle + AXI_GRACE
+        && ((axi_arvalid && axi_arready) || (axi_awvalid && axi_awready)))
+      late_addresses++;
+
+  typedef struct {
+    string name;
+    int    error_burst;
+    int    error_beat;
+    int    last_burst;
+    int    last_beat;
+    int    flags;
+  } read_fault_t;
+
+  // the pair of the copy that was armed
+  int          fault_page [2];
+  logic [1:0]  fault_home [2];
+
+  function automatic void check_chiplet_homes(input string name, input int index, input logic [1:0] expected);
+    for (int c = 0; c < 4; c++) begin
+      logic [1:0] held;
+      if (!chiplet_translation(c, index, held))
+        fail($sformatf("%s: chiplet %0d holds no home for page %0d", name, c, index));
+      else if (held != expected)
+        fail($sformatf("%s: chiplet %0d holds home %0d for page %0d, expected %0d", name, c, held, index, expected));
+    end
+  endfunction
+
+  task automatic read_counter(input logic [11:0] address, output int value);
+    logic [31:0] word;
+    reg_read(address, word);
+    value = int'(word);
+  endtask
+
+  // two pairs in one batch: the first copy carries the fault and the second must copy cleanly
+  task automatic read_fault_case(input read_fault_t fault, input int x, input int y);
+    int failed_before;
+    int done_before;
+    int failed_after;
+    int done_after;
+    int sent;
+    logic [31:0] value;
+    hot.delete();
+    plan_group(x, y, 2, 2);
+    run_hot(60);
+    read_counter(REG_SWAPS_FAILED, failed_before);
+    read_counter(REG_SWAPS_DONE, done_before);
+    sent = memory.wrong_lasts_sent;
+    late_addresses = 0;
+    end_epoch();
+    wait_stage(1);
+    memory.arm_read(fault.error_burst, fault.error_beat, fault.last_burst, fault.last_beat);
+
+    // first copy
+    wait_stage(3);
+    memory.arm(-1, -1);
+    fault_page[0] = swap_page[0];
+    fault_page[1] = swap_page[1];
+    fault_home[0] = swap_old[0];
+    fault_home[1] = swap_old[1];
+    if (memory.wrong_lasts_sent - sent != fault.flags)
+      fail($sformatf("%s: %0d wrong flags sent, expected %0d", fault.name, memory.wrong_lasts_sent - sent, fault.flags));
+    if (!swap_failed)
+      fail($sformatf("%s: the monitor saw no error in the copy", fault.name));
+    if (r_beats != 16 * ar_count || w_count != 16 * aw_count || b_count != aw_count)
+      fail($sformatf("%s: HOME with bursts open (reads %0d beats %0d, writes %0d beats %0d responses %0d)", fault.name, ar_count,
+                     r_beats, aw_count, w_count, b_count));
+    if (late_addresses != 0)
+      fail($sformatf("%s: %0d addresses after the error", fault.name, late_addresses));
+    note($sformatf("%s: error after %0d reads, %0d writes", fault.name, ar_count, aw_count));
+
+    // second copy
+    wait_swaps();
+    quiesce();
+    if (swap_failed)
+      fail($sformatf("%s: the copy after the fault failed", fault.name));
+    read_counter(REG_SWAPS_FAILED, failed_after);
+    read_counter(REG_SWAPS_DONE, done_after);
+    if (failed_after - failed_before != 1)
+      fail($sformatf("%s: SWAPS_FAILED went from %0d to %0d, expected one more", fault.name, failed_before, failed_after));
+    if (done_after - done_before != 1)
+      fail($sformatf("%s: SWAPS_DONE went from %0d to %0d, expected one more", fault.name, done_before, done_after));
+    reg_read(REG_ERROR, value);
+    if (!value[1])
+      fail($sformatf("%s: ERROR.AXI clear after the fault", fault.name));
+    reg_check(REG_ERROR);
+    reg_write(REG_ERROR, 32'h2);
+    for (int k = 0; k < 2; k++) begin
+      check_chiplet_homes(fault.name, fault_page[k], fault_home[k]);
+      check_table(fault_page[k]);
+    end
+    check_counters();
+  endtask
+
+  // copies with right flags only
+  task automatic clean_copy(input string name, input int x, input int y);
+    int done_before;
+    int done_after;
+    logic [31:0] value;
+    read_counter(REG_SWAPS_DONE, done_before);
+    one_swap(x, y);
+    wait_swaps();
+    quiesce();
+    read_counter(REG_SWAPS_DONE, done_after);
+    if (done_after - done_before != 1)
+      fail($sformatf("%s: SWAPS_DONE went from %0d to %0d, expected one more", name, done_before, done_after));
+    reg_read(REG_ERROR, value);
+    if (value[1])
+      fail($sformatf("%s: ERROR.AXI set after a copy with right flags", name));
+    check_hot_tables();
+    check_chiplet_homes(name, hot[0].index, 2'(hot[0].y));
+    check_chiplet_homes(name, hot[1].index, 2'(hot[1].y));
+  endtask
+
+  task automatic test_rlast_position();
+    int bursts [3] = '{0, 127, 255};
+    int beats [3] = '{1, 15, 16};
+    bring_up(13'h0E11, 8'h5B);
+    behave(5, 5, 2, 10);
+    meet_defaults();
+    build_pools(8);
+    foreach (bursts[b]) begin
+      foreach (beats[k]) begin
+        read_fault_t fault;
+        fault.name = $sformatf("flag on burst %0d beat %0d", bursts[b], beats[k]);
+        fault.error_burst = -1;
+        fault.error_beat = 0;
+        fault.last_burst = bursts[b];
+        fault.last_beat = beats[k];
+        fault.flags = 1;
+        read_fault_case(fault, (b + k) % 4, (b + k + 1) % 4);
+      end
+    end
+    final_checks();
+  endtask
+
+  task automatic test_rlast_with_error();
+    read_fault_t faults [5] = '{
+      '{name: "flag and error response on beat 6", error_burst: 40, error_beat: 6, last_burst: 40, last_beat: 6, flags: 1},
+      '{name: "flag and error response on beat 16", error_burst: 41, error_beat: 16, last_burst: 41, last_beat: 16, flags: 1},
+      '{name: "flag on beat 11 after an error on beat 6", error_burst: 20, error_beat: 6, last_burst: 20, last_beat: 11, flags: 1},
+      '{name: "flag on the next burst after an error", error_burst: 20, error_beat: 16, last_burst: 21, last_beat: 16, flags: 1},
+      '{name: "error on the next burst after a flag", error_burst: 31, error_beat: 6, last_burst: 30, last_beat: 1, flags: 1}
+    };
+    bring_up(13'h0E22, 8'h6C);
+    behave(5, 5, 2, 10);
+    meet_defaults();
+    build_pools(8);
+    foreach (faults[k])
+      read_fault_case(faults[k], k % 4, (k + 2) % 4);
+    final_checks();
+  endtask
+
+  // gaps in axi_rvalid at burst boundaries, with axi_rlast high or low between beats
+  task automatic test_rlast_gaps();
+    read_fault_t faults [3] = '{
+      '{name: "flag low on beat 16 before a gap", error_burst: -1, error_beat: 0, last_burst: 64, last_beat: 16, flags: 1},
+      '{name: "flag high on beat 1 after a gap", error_burst: -1, error_beat: 0, last_burst: 65, last_beat: 1, flags: 1},
+      '{name: "flag high on beat 15 before a gap", error_burst: -1, error_beat: 0, last_burst: 66, last_beat: 15, flags: 1}
+    };
+    int made;
+    bring_up(13'h0E33, 8'h7D);
+    behave(5, 5, 2, 10);
+    meet_defaults();
+    build_pools(8);
+    made = memory.gaps_made;
+    memory.gaps(1, 0, 1'b1);
+    clean_copy("right flags, gap of one after beat 16", 0, 1);
+    memory.gaps(0, 2, 1'b1);
+    clean_copy("right flags, gap of two before beat 16", 2, 3);
+    memory.gaps(3, 1, 1'b0);
+    clean_copy("right flags, gaps on both sides of beat 16", 1, 3);
+    if (memory.gaps_made == made)
+      fail("no gap in axi_rvalid");
+    foreach (faults[k]) begin
+      memory.gaps(k + 1, k == 2 ? 2 : 0, k != 1);
+      read_fault_case(faults[k], k, (k + 1) % 4);
+    end
+    memory.gaps(0, 0, 1'b0);
+    final_checks();
+  endtask
+
+  // a core reset with a wrong flag in flight: before its beat is sent, with the beat on the bus, and with the next burst in flight
+  task automatic test_rlast_reset();
+    int after [3] = '{-1, 0, 20};
+    bring_up(13'h0E44, 8'h8E);
+    behave(5, 5, 2, 10);
+    meet_defaults();
+    build_pools(8);
+    foreach (after[k]) begin
+      int sent;
+      int waited;
+      logic [31:0] value;
+      hot.delete();
+      plan_group(k % 2 == 0 ? 0 : 2, k % 2 == 0 ? 1 : 3, 1, 1);
+      run_hot(60);
+      end_epoch();
+      wait_stage(1);
+      memory.arm_read(-1, 0, 30, 1);
+      sent = memory.wrong_lasts_sent;
+      if (after[k] < 0) begin
+        wait_copy(31);
+        if (memory.wrong_lasts_sent != sent)
+          fail("wrong flag sent before the reset");
+      end else begin
+        waited = 0;
+        while (memory.wrong_lasts_sent == sent && waited < 20000) begin
+          @(negedge clk);
+          waited++;
+        end
+        wait_cycles(after[k]);
+        if (memory.reads_open == 0)
+          fail("no read burst in flight at the reset");
+      end
+      #0.37;
+      core_reset(16.0);
+      memory.arm(-1, -1);
+      reg_read(REG_ID, value);
+      if (value != PPU_ID)
+        fail($sformatf("ID read in the first cycle after a core reset with a wrong flag %0d cycles before it", after[k]));
+      check_registers();
+      check_counters();
+      check_status(quiet_status());
+      if (after[k] < 0 && memory.wrong_lasts_sent != sent)
+        fail("wrong flag sent after the reset");
+      if (!memory_idle())
+        fail("read or write bursts open after the core reset");
+      restart(13'h0E44, 8'h8E);
+      quiesce();
+      check_status(quiet_status());
+      clean_copy($sformatf("swap after a core reset with a wrong flag at offset %0d", after[k]), k % 2 == 0 ? 1 : 3,
+                 k % 2 == 0 ? 2 : 0);
+      check_counters();
+    end
+    final_checks();
+  endtask
+
+  task automatic test_rlast();
+    test_rlast_position();
+    test_rlast_with_error();
+    test_rlast_gaps();
+    test_rlast_reset();
+  endtask
diff --git a/tb/ppu_tb_meet_tests.svh b/tb/ppu_tb_meet_tests.svh
index a2aa3e3..12c125e 100644
--- a/tb/ppu_tb_meet_tests.svh
+++ b/tb/ppu_tb_meet_tests.svh
@@ -1007,4 +1007,8 @@
     test_meet_error_write();
     test_meet_threshold();
     test_reset_at_swap_step();
+
+    // the read-burst tests add about 200 us to this run
+    limit_us += 250;
+    test_rlast();
   endtask
diff --git a/tb/ppu_tb_monitor.svh b/tb/ppu_tb_monitor.svh
index 92f378b..bd47cac 100644
--- a/tb/ppu_tb_monitor.svh
+++ b/tb/ppu_tb_monitor.svh
@@ -479,7 +479,7 @@
       if (!(stage == 2 && freeze_count == 8)) begin
         fail($sformatf("read burst %h outside a copy", axi_araddr));
       end else if (axi_failed && cycle > axi_error_cycle + AXI_GRACE) begin
-        fail($sformatf("read burst %h issued %0d cycles after an error response", axi_araddr, cycle - axi_error_cycle));
+        fail($sformatf("read burst %h issued %0d cycles after an AXI4 error", axi_araddr, cycle - axi_error_cycle));
       end else if (ar_count >= 256) begin
         fail("more than 256 read bursts in a copy");
       end else begin
@@ -493,9 +493,11 @@
       ar_count++;
     end
     if (axi_rvalid && axi_rready) begin
+      bit wrong_last;
+      wrong_last = axi_rlast != (r_beats % 16 == 15);
       read_beats[r_beats] = axi_rdata;
       r_beats++;
-      if (axi_rresp != 2'd0 && !axi_failed) begin
+      if ((axi_rresp != 2'd0 || wrong_last) && !axi_failed) begin
         axi_failed = 1'b1;
         axi_error_cycle = cycle;
       end
@@ -506,7 +508,7 @@
       if (!(stage == 2 && freeze_count == 8)) begin
         fail($sformatf("write burst %h outside a copy", axi_awaddr));
       end else if (axi_failed && cycle > axi_error_cycle + AXI_GRACE) begin
-        fail($sformatf("write burst %h issued %0d cycles after an error response", axi_awaddr, cycle - axi_error_cycle));
+        fail($sformatf("write burst %h issued %0d cycles after an AXI4 error", axi_awaddr, cycle - axi_error_cycle));
       end else if (aw_count >= 256) begin
         fail("more than 256 write bursts in a copy");
       end else begin
diff --git a/tb/ppu_tb_tests.svh b/tb/ppu_tb_tests.svh
index 4d8b457..68a5605 100644
--- a/tb/ppu_tb_tests.svh
+++ b/tb/ppu_tb_tests.svh
@@ -1319,12 +1319,14 @@
     final_checks();
   endtask
 
+  // watchdog, which a run of chained tests may extend
+  int limit_us = 400;
+
   `include "ppu_tb_meet_tests.svh"
   `include "ppu_tb_reset_tests.svh"
+  `include "ppu_tb_eco_tests.svh"
 
   // run selection and end of run
-  int limit_us = 400;
-
   function automatic void finish_run();
     errors += chiplet_a.errors + chiplet_b.errors + chiplet_c.errors + chiplet_d.errors + memory.errors;
     report_meetings();
@@ -1339,7 +1341,8 @@
 
   initial begin
     void'($value$plusargs("limit_us=%d", limit_us));
-    #(limit_us * 1000.0);
+    while ($realtime < limit_us * 1000.0)
+      #(limit_us * 1000.0 - $realtime);
     fail($sformatf("watchdog: %s still running after %0d us", test, limit_us));
     finish_run();
   end
@@ -1403,6 +1406,11 @@
       "meet_threshold": test_meet_threshold();
       "reset_release": test_reset_release();
       "abandoned_read": test_abandoned_read();
+      "rlast_position": test_rlast_position();
+      "rlast_with_error": test_rlast_with_error();
+      "rlast_gaps": test_rlast_gaps();
+      "rlast_reset": test_rlast_reset();
+      "rlast": test_rlast();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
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
