--- a/model/ppu_model.py
+++ b/model/ppu_model.py
@@ -65,6 +65,9 @@
 READ_BEATS = 2 * BURSTS_PER_PAGE * BEATS_PER_BURST
 OKAY = 0
 
+# a failed copy waits at least this long for its read beats
+READ_WAIT_FLOOR = 1 << 16
+
 
 def encode(opcode, field, page):
     return (opcode << 29) | (field << 27) | (page & 0x7FF_FFFF)
@@ -216,6 +219,10 @@
         self.waiting = set()
         self.started = 0
         self.failed = False
+        # wait of a failed copy for its missing read beats, None without limit
+        self.error_at = None
+        self.limit = None
+        self.complete = True
 
     @property
     def pages(self):
@@ -259,6 +266,7 @@
         self.owed = set()
         self.axi_fault = False
         self.read_beats = None
+        self.responses_held = False
 
     def _count(self, name):
         self.counters[name] = (self.counters[name] + 1) & WORD_MASK
@@ -395,6 +403,12 @@
                     self.ack(link, answer, page)
                     delivered = True
             if not delivered and self.swap is not None:
+                swap = self.swap
+                if swap.step == 3:
+                    if swap.limit is None or self.responses_held:
+                        break
+                    self.tick(max(1, swap.error_at + swap.limit - self.now))
+                    continue
                 if self.ack_timeout == 0:
                     break
                 self.tick(self.ack_timeout)
@@ -423,34 +437,68 @@
     def _advance(self):
         swap = self.swap
         if swap.step == 1:
-            self._copy(swap)
-            self._set_homes(swap)
+            if self._copy(swap):
+                self._set_homes(swap)
         else:
             self._finish(swap)
 
     def _copy(self, swap):
+        # returns False while the copy waits in step 3
         p, q = swap.p, swap.q
         x, y = p.home, q.home
-        if self._copy_failed():
-            self.error |= ERROR_AXI
-            swap.failed = True
-            self.memory[(y, p.index)] = None
-            self.memory[(x, q.index)] = None
-            return
-        self.memory[(y, p.index)] = self.memory.get((x, p.index))
-        self.memory[(x, q.index)] = self.memory.get((y, q.index))
+        failed, complete = self._copy_outcome()
+        if not failed:
+            self.memory[(y, p.index)] = self.memory.get((x, p.index))
+            self.memory[(x, q.index)] = self.memory.get((y, q.index))
+            return True
+        self.error |= ERROR_AXI
+        swap.failed = True
+        self.memory[(y, p.index)] = None
+        self.memory[(x, q.index)] = None
+        if complete and not self.responses_held:
+            return True
+        swap.step = 3
+        swap.complete = complete
+        self.copy_error()
+        return False
 
-    def _copy_failed(self):
+    def _copy_outcome(self):
         failed = self.axi_fault
         self.axi_fault = False
         beats = self.read_beats
         self.read_beats = None
         if beats is None:
-            return failed
-        # a burst of another length hangs the copy, which the model leaves out
-        if len(beats) != READ_BEATS:
-            raise ValueError(f"a copy reads {READ_BEATS} beats, not {len(beats)}")
-        return failed or bool(read_beat_errors(beats))
+            return failed, True
+        # beats past the count come while no copy runs; missing ones are waited for only by a failed copy
+        errors = read_beat_errors(beats[:READ_BEATS])
+        if len(beats) < READ_BEATS and not (failed or errors):
+            raise ValueError(f"a copy without error reads {READ_BEATS} beats, not {len(beats)}")
+        return failed or bool(errors), len(beats) >= READ_BEATS
+
+    def copy_error(self):
+        """An error of the copy that waits in step 3, at the present cycle."""
+        swap = self.swap
+        if swap is None or swap.step != 3 or swap.limit is not None:
+            return
+        swap.error_at = self.now
+        # 0 waits without limit, and each later error starts the wait with the value then in force
+        if self.ack_timeout:
+            swap.limit = self.ack_timeout | READ_WAIT_FLOOR
+
+    def release_responses(self, error=False):
+        """The write responses held back arrive, one of them in error if asked."""
+        self.responses_held = False
+        if error:
+            self.copy_error()
+        self._end_copy()
+
+    def _end_copy(self):
+        swap = self.swap
+        if swap is None or swap.step != 3 or self.responses_held:
+            return
+        expired = swap.limit is not None and self.now - swap.error_at >= swap.limit
+        if swap.complete or expired:
+            self._set_homes(swap)
 
     def _set_homes(self, swap):
         p, q = swap.p, swap.q
@@ -472,7 +520,9 @@
         for _ in range(cycles):
             self.now += 1
             swap = self.swap
-            if swap is not None and self.ack_timeout and self.now - swap.started >= self.ack_timeout:
+            if swap is not None and swap.step == 3:
+                self._end_copy()
+            elif swap is not None and self.ack_timeout and self.now - swap.started >= self.ack_timeout:
                 self.owed |= swap.waiting
                 swap.waiting = set()
                 if swap.step == 1:
--- a/rtl/ppu_copy.sv
+++ b/rtl/ppu_copy.sv
@@ -4,6 +4,7 @@
   input  logic              scan_en,
 
   input  logic              start,
+  input  logic              read_expired,
   input  logic [13:0]       page_p,
   input  logic [13:0]       page_q,
   input  logic [1:0]        home_p,
@@ -118,7 +119,8 @@
   assign w_clear = start;
   assign error_response = active & ((r_valid & r_beat_error) | (b_valid & b_error));
 
-  assign finish = active & (r_burst == ar_count) & (b_count == aw_count) & (error | (b_count == BURSTS));
+  // a failed copy stops waiting for its read beats once the swap's timer has expired
+  assign finish = active & ((r_burst == ar_count) | read_expired) & (b_count == aw_count) & (error | (b_count == BURSTS));
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
--- a/rtl/ppu_swap.sv
+++ b/rtl/ppu_swap.sv
@@ -85,6 +85,8 @@
   logic              timer_limited;
   logic              timeout;
   logic              timer_start;
+  logic              copy_wait_start;
+  logic              timer_load;
   logic              timer_clock;
   logic              start_take;
   logic              page_clock;
@@ -160,11 +162,15 @@
   // wait timer, 0 waits without limit
   assign timeout = timer_limited & (timer == 32'd1);
   assign timer_start = issued & table_rvalid & ((state == MARK_Q) | (state == HOME_Q));
+
+  // a failed copy waits for its read beats at least 65,536 cycles, so bit 16 of its load is set
+  assign copy_wait_start = (state == COPY) & error_axi & ~timer_limited;
+  assign timer_load = timer_start | copy_wait_start;
   assign start_take = (state == IDLE) & start_valid & start_ready;
 
   ppu_clock_gate u_timer_gate (
     .clk         (clk),
-    .enable      (!rst_n || timer_start || (timer_limited && timer != 32'd1)),
+    .enable      (!rst_n || timer_load || (timer_limited && timer != 32'd1)),
     .test_enable (scan_en),
     .gated_clk   (timer_clock)
   );
@@ -172,8 +178,8 @@
   always_ff @(posedge timer_clock) begin
     if (!rst_n) begin
       timer <= '0;
-    end else if (timer_start) begin
-      timer <= cfg_ack_timeout;
+    end else if (timer_load) begin
+      timer <= {cfg_ack_timeout[31:17], cfg_ack_timeout[16] | copy_wait_start, cfg_ack_timeout[15:0]};
     end else begin
       timer <= timer - 32'd1;
     end
@@ -251,6 +257,9 @@
           if (copy_done) begin
             state <= HOME_P;
             failed <= copy_failed;
+            timer_limited <= 1'b0;
+          end else if (copy_wait_start) begin
+            timer_limited <= (cfg_ack_timeout != 32'd0);
           end
         end
         WAIT_HOME: begin
@@ -334,6 +343,7 @@
     .rst_n             (rst_n),
     .scan_en           (scan_en),
     .start             (copy_start),
+    .read_expired      (timeout),
     .page_p            (page_p),
     .page_q            (page_q),
     .home_p            (home_p),
--- a/tb/ppu_axi_memory.sv
+++ b/tb/ppu_axi_memory.sv
@@ -23,7 +23,6 @@
   input  logic         axi_bready
 );
 
-  localparam int READ_LATENCY = 32;
   localparam int WRITE_LATENCY = 8;
 
   typedef struct packed {
@@ -32,6 +31,7 @@
     logic        error;
     int          error_beat;
     int          wrong_last;
+    int          length;
   } burst_t;
 
   int unsigned now = 0;
@@ -61,6 +61,17 @@
   // address and write data stalls, in percent of cycles
   int stall_percent = 0;
 
+  // cycles from a read address to its first beat
+  int read_latency = 32;
+
+  // one read burst of another length than 16 beats, with axi_rlast on its own last beat
+  int length_burst = -1;
+  int length_beats = 16;
+  int long_beats = 0;
+
+  // write responses wait while this is set
+  bit hold_responses = 1'b0;
+
   logic [255:0] contents [logic [34:0]];
   burst_t reads [$];
   burst_t writes [$];
@@ -96,6 +107,7 @@
     write_error_burst = write_burst;
     read_error_beat = 6;
     wrong_last_burst = -1;
+    length_burst = -1;
     reads_seen = 0;
     writes_seen = 0;
   endfunction
@@ -106,10 +118,17 @@
     wrong_last_burst = last_burst;
     wrong_last_beat = last_beat;
     write_error_burst = -1;
+    length_burst = -1;
     reads_seen = 0;
     writes_seen = 0;
   endfunction
 
+  function automatic void arm_length(input int burst, input int beats, input int write_burst);
+    arm(-1, write_burst);
+    length_burst = burst;
+    length_beats = beats;
+  endfunction
+
   function automatic void gaps(input int after_last, input int before_last, input bit idle_level);
     gap_after_last = after_last;
     gap_before_last = before_last;
@@ -168,8 +187,11 @@
           complain($sformatf("arlen %0d", axi_arlen));
         if (axi_araddr[8:0] != 9'd0)
           complain($sformatf("read address %h not on a burst boundary", axi_araddr));
-        reads.push_back('{address: axi_araddr, due: now + READ_LATENCY, error: reads_seen == read_error_burst, error_beat: read_error_beat,
-                          wrong_last: reads_seen == wrong_last_burst ? wrong_last_beat : 0});
+        reads.push_back('{address: axi_araddr, due: now + read_latency, error: reads_seen == read_error_burst, error_beat: read_error_beat,
+                          wrong_last: reads_seen == wrong_last_burst ? wrong_last_beat : 0,
+                          length: reads_seen == length_burst ? length_beats : 16});
+        if (reads_seen == length_burst && length_beats > 16)
+          long_beats += length_beats - 16;
         reads_seen++;
         reads_open++;
         if (reads_open > reads_most)
@@ -178,9 +200,9 @@
           complain($sformatf("%0d read bursts outstanding", reads_open));
       end
 
-      // read data, one beat a cycle, framed by the count and not by the flag sent
+      // read data, one beat a cycle, framed by the length sent and not by the flag
       if (axi_rvalid && axi_rready) begin
-        if (read_beat == 15) begin
+        if (read_beat == reads[0].length - 1) begin
           reads_open--;
           void'(reads.pop_front());
           read_beat = 0;
@@ -202,7 +224,7 @@
           axi_rvalid <= 1'b1;
           axi_rdata <= load(reads[0].address + 40'(32 * read_beat));
           axi_rresp <= reads[0].error && read_beat + 1 == reads[0].error_beat ? 2'd2 : 2'd0;
-          axi_rlast <= (read_beat == 15) ^ (read_beat + 1 == reads[0].wrong_last);
+          axi_rlast <= (read_beat == reads[0].length - 1) ^ (read_beat + 1 == reads[0].wrong_last);
           if (read_beat + 1 == reads[0].wrong_last)
             wrong_lasts_sent++;
         end else begin
@@ -218,7 +240,8 @@
           complain($sformatf("awlen %0d", axi_awlen));
         if (axi_awaddr[8:0] != 9'd0)
           complain($sformatf("write address %h not on a burst boundary", axi_awaddr));
-        writes.push_back('{address: axi_awaddr, due: 0, error: writes_seen == write_error_burst, error_beat: 0, wrong_last: 0});
+        writes.push_back('{address: axi_awaddr, due: 0, error: writes_seen == write_error_burst, error_beat: 0, wrong_last: 0,
+                           length: 16});
         writes_seen++;
         writes_open++;
         if (writes_open > writes_most)
@@ -238,7 +261,7 @@
           complain($sformatf("wlast %0d on beat %0d", last, write_beat));
         if (write_beat == 15) begin
           responses.push_back('{address: writes[0].address, due: now + WRITE_LATENCY, error: writes[0].error, error_beat: 0,
-                              wrong_last: 0});
+                              wrong_last: 0, length: 16});
           void'(writes.pop_front());
           write_beat = 0;
         end else begin
@@ -252,7 +275,7 @@
         void'(responses.pop_front());
       end
       if (!axi_bvalid || axi_bready) begin
-        if (responses.size() > (axi_bvalid && axi_bready ? 0 : 0) && responses[0].due <= now + 1) begin
+        if (!hold_responses && responses.size() > (axi_bvalid && axi_bready ? 0 : 0) && responses[0].due <= now + 1) begin
           axi_bvalid <= 1'b1;
           axi_bresp <= responses[0].error ? 2'd2 : 2'd0;
         end else begin
--- a/tb/ppu_tb_eco_tests.svh
+++ b/tb/ppu_tb_eco_tests.svh
@@ -244,3 +244,326 @@
     test_rlast_gaps();
     test_rlast_reset();
   endtask
+
+  // read bursts of another length than 16 beats, and the bounded wait of a copy in error
+  typedef struct {
+    string name;
+    int    burst;
+    int    beats;
+    int    timeout;
+  } length_fault_t;
+
+  int fault_failed_before;
+  int fault_done_before;
+
+  function automatic int unsigned read_limit(input logic [31:0] timeout);
+    return timeout | 32'h0001_0000;
+  endfunction
+
+  task automatic wait_error();
+    int waited;
+    waited = 0;
+    while (!axi_failed && waited < 100000) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (!axi_failed)
+      fail("no AXI4 error in the copy");
+  endtask
+
+  // two pairs in one batch, the first copy to carry the fault
+  task automatic fault_start(input int x, input int y);
+    hot.delete();
+    plan_group(x, y, 2, 2);
+    run_hot(60);
+    read_counter(REG_SWAPS_FAILED, fault_failed_before);
+    read_counter(REG_SWAPS_DONE, fault_done_before);
+    late_addresses = 0;
+    end_epoch();
+    wait_stage(1);
+  endtask
+
+  // from HOME of the failed copy: its transfers, then the clean copy behind it and both outcomes
+  task automatic fault_finish(input string name);
+    int failed_after;
+    int done_after;
+    logic [31:0] value;
+    fault_page[0] = swap_page[0];
+    fault_page[1] = swap_page[1];
+    fault_home[0] = swap_old[0];
+    fault_home[1] = swap_old[1];
+    if (!swap_failed)
+      fail($sformatf("%s: the copy did not fail", name));
+    if (w_count != 16 * aw_count || b_count != aw_count)
+      fail($sformatf("%s: HOME with writes open (writes %0d beats %0d responses %0d)", name, aw_count, w_count, b_count));
+    if (late_addresses != 0)
+      fail($sformatf("%s: %0d addresses after the error", name, late_addresses));
+    wait_swaps();
+    quiesce();
+    if (swap_failed)
+      fail($sformatf("%s: the copy after the fault failed", name));
+    read_counter(REG_SWAPS_FAILED, failed_after);
+    read_counter(REG_SWAPS_DONE, done_after);
+    if (failed_after - fault_failed_before != 1)
+      fail($sformatf("%s: SWAPS_FAILED went from %0d to %0d, expected one more", name, fault_failed_before, failed_after));
+    if (done_after - fault_done_before != 1)
+      fail($sformatf("%s: SWAPS_DONE went from %0d to %0d, expected one more", name, fault_done_before, done_after));
+    reg_read(REG_ERROR, value);
+    if (!value[1])
+      fail($sformatf("%s: ERROR.AXI clear after the fault", name));
+    reg_check(REG_ERROR);
+    reg_write(REG_ERROR, 32'h2);
+    for (int k = 0; k < 2; k++) begin
+      check_chiplet_homes(name, fault_page[k], fault_home[k]);
+      check_table(fault_page[k]);
+    end
+    check_counters();
+  endtask
+
+  // a short burst waits out the limit from the error, and a long one ends the copy when the count is complete
+  task automatic length_fault_case(input length_fault_t fault, input int x, input int y);
+    int unsigned waited;
+    reg_write(REG_ACK_TIMEOUT, 32'(fault.timeout));
+    fault_start(x, y);
+    memory.arm_length(fault.burst, fault.beats, -1);
+    wait_stage(3);
+    memory.arm(-1, -1);
+    waited = home_start - axi_error_cycle;
+    if (fault.beats < 16) begin
+      if (r_beats >= 16 * ar_count)
+        fail($sformatf("%s: no read beat missing at HOME", fault.name));
+      else if (waited < read_limit(fault.timeout))
+        fail($sformatf("%s: HOME %0d cycles after the error, limit %0d", fault.name, waited, read_limit(fault.timeout)));
+    end else begin
+      if (r_beats < 16 * ar_count)
+        fail($sformatf("%s: HOME with %0d read beats missing", fault.name, 16 * ar_count - r_beats));
+      else if (waited >= read_limit(fault.timeout))
+        fail($sformatf("%s: the copy waited %0d cycles with every burst counted", fault.name, waited));
+    end
+    note($sformatf("%s: error after %0d reads, HOME %0d cycles later", fault.name, ar_count, waited));
+    fault_finish(fault.name);
+  endtask
+
+  task automatic test_burst_short();
+    length_fault_t faults [3] = '{
+      '{name: "15 beats in the first burst", burst: 0, beats: 15, timeout: 300},
+      '{name: "15 beats in a middle burst", burst: 127, beats: 15, timeout: 32'h0001_0000},
+      '{name: "15 beats in the last burst", burst: 255, beats: 15, timeout: 5000}
+    };
+    limit_us += 300;
+    bring_up(13'h0F11, 8'h5C);
+    behave(5, 5, 2, 10);
+    meet_defaults();
+    build_pools(8);
+    foreach (faults[k])
+      length_fault_case(faults[k], k, (k + 1) % 4);
+    final_checks();
+  endtask
+
+  task automatic test_burst_one();
+    length_fault_t fault = '{name: "one beat", burst: 40, beats: 1, timeout: 300};
+    limit_us += 100;
+    bring_up(13'h0F22, 8'h6D);
+    behave(5, 5, 2, 10);
+    meet_defaults();
+    build_pools(8);
+    length_fault_case(fault, 3, 1);
+    final_checks();
+  endtask
+
+  task automatic test_burst_long();
+    length_fault_t faults [2] = '{
+      '{name: "17 beats", burst: 60, beats: 17, timeout: 300},
+      '{name: "32 beats", burst: 100, beats: 32, timeout: 300}
+    };
+    int waited;
+    limit_us += 150;
+    bring_up(13'h0F33, 8'h7E);
+    behave(5, 5, 2, 10);
+    meet_defaults();
+    build_pools(8);
+    foreach (faults[k])
+      length_fault_case(faults[k], k, (k + 2) % 4);
+
+    // the 16 extra beats arrive while write responses are held, so the count passes the bursts issued
+    reg_write(REG_ACK_TIMEOUT, 32'd300);
+    fault_start(2, 1);
+    memory.arm_length(20, 32, -1);
+    memory.hold_responses = 1'b1;
+    wait_error();
+    waited = 0;
+    while (memory.reads_open != 0 && waited < 5000) begin
+      @(negedge clk);
+      waited++;
+    end
+    wait_cycles(20);
+    if (r_beats != 16 * ar_count + 16)
+      fail($sformatf("32 beats, responses held: %0d read beats for %0d bursts", r_beats, ar_count));
+    if (b_count == aw_count)
+      fail("32 beats, responses held: no write response held");
+    memory.hold_responses = 1'b0;
+    wait_stage(3);
+    memory.arm(-1, -1);
+    note($sformatf("32 beats, responses held: HOME %0d cycles after the error", home_start - axi_error_cycle));
+    fault_finish("32 beats, responses held");
+    final_checks();
+  endtask
+
+  // a short burst among the last four reads, with write responses held past the limit
+  task automatic test_burst_held_responses();
+    int unsigned released;
+    limit_us += 150;
+    bring_up(13'h0F44, 8'h8F);
+    behave(5, 5, 2, 10);
+    meet_defaults();
+    build_pools(8);
+    reg_write(REG_ACK_TIMEOUT, 32'd300);
+    fault_start(0, 2);
+    memory.arm_length(254, 15, -1);
+    wait_copy(250);
+    memory.hold_responses = 1'b1;
+    wait_error();
+    while (stage == 2 && cycle < axi_error_cycle + read_limit(300) + 2000)
+      @(negedge clk);
+    if (stage != 2)
+      fail("responses held: the copy ended with write responses held");
+    if (b_count == aw_count)
+      fail("responses held: no write response held at the limit");
+    if (r_beats >= 16 * ar_count)
+      fail("responses held: no read beat missing");
+    released = cycle;
+    memory.hold_responses = 1'b0;
+    wait_stage(3);
+    memory.arm(-1, -1);
+    if (home_start < last_response)
+      fail("responses held: HOME before the last write response");
+    note($sformatf("responses held: error after %0d reads, HOME %0d cycles after the release", ar_count, home_start - released));
+    fault_finish("short burst in the last window, responses held");
+    final_checks();
+  endtask
+
+  // ACK_TIMEOUT of 0: the wait has no limit, and only a core reset ends it
+  task automatic test_burst_no_limit();
+    logic [31:0] value;
+    int answered;
+    limit_us += 120;
+    bring_up(13'h0F55, 8'h90);
+    behave(5, 5, 2, 10);
+    meet_defaults();
+    build_pools(8);
+    reg_write(REG_ACK_TIMEOUT, 32'd0);
+    hot.delete();
+    plan_group(0, 1, 1, 1);
+    run_hot(60);
+    end_epoch();
+    wait_stage(1);
+    memory.arm_length(127, 15, -1);
+    wait_error();
+    wait_cycles(read_limit(0) + 4000);
+    if (stage != 2 || b_count != aw_count || r_beats >= 16 * ar_count)
+      fail($sformatf("no limit: stage %0d, reads %0d beats %0d, writes %0d responses %0d", stage, ar_count, r_beats, aw_count,
+                     b_count));
+    check_status(32'h1B);
+    answered = lookups_answered;
+    for (int c = 0; c < 4; c++) begin
+      chiplet_send(c, lookup_message(swap_page[0]));
+      chiplet_send(c, lookup_message(swap_page[1]));
+    end
+    wait_cycles(200);
+    if (lookups_answered - answered < 8)
+      fail($sformatf("no limit: %0d lookups answered, 8 sent", lookups_answered - answered));
+    for (int l = 0; l < 4; l++)
+      foreach (outstanding[l][k])
+        if (cycle - outstanding[l][k].accepted > 100)
+          fail($sformatf("no limit: link %0d lookup of page %h unanswered", l, outstanding[l][k].page));
+    #0.37;
+    core_reset(16.0);
+    memory.arm(-1, -1);
+    reg_read(REG_ID, value);
+    if (value != PPU_ID)
+      fail("no limit: ID read in the first cycle after the core reset");
+    check_registers();
+    check_counters();
+    check_status(quiet_status());
+    if (!memory_idle())
+      fail("no limit: read or write bursts open after the core reset");
+    restart(13'h0F55, 8'h90);
+    quiesce();
+    check_status(quiet_status());
+    clean_copy("swap after a core reset that ended a wait without limit", 2, 3);
+    check_counters();
+    final_checks();
+  endtask
+
+  // a write of ACK_TIMEOUT during a wait without limit applies from the next error of the copy
+  task automatic test_burst_limit_write();
+    int unsigned first_error;
+    limit_us += 120;
+    bring_up(13'h0F66, 8'hA2);
+    behave(5, 5, 2, 10);
+    meet_defaults();
+    build_pools(8);
+    reg_write(REG_ACK_TIMEOUT, 32'd0);
+    fault_start(2, 3);
+    memory.arm_length(20, 15, 0);
+    memory.hold_responses = 1'b1;
+    wait_error();
+    first_error = axi_error_cycle;
+    if (b_count != 0)
+      fail("limit write: a write response came before the first error");
+    wait_cycles(2000);
+    reg_write(REG_ACK_TIMEOUT, 32'd2000);
+    reg_check(REG_ACK_TIMEOUT);
+    wait_cycles(1000);
+    if (stage != 2)
+      fail("limit write: the copy ended before its second error");
+    memory.hold_responses = 1'b0;
+    wait_stage(3);
+    memory.arm(-1, -1);
+    if (read_wait_start <= first_error + 3000)
+      fail($sformatf("limit write: the wait started %0d cycles after the first error", read_wait_start - first_error));
+    if (home_start - read_wait_start < read_limit(2000))
+      fail($sformatf("limit write: HOME %0d cycles after the second error, limit %0d", home_start - read_wait_start,
+                     read_limit(2000)));
+    note($sformatf("limit write: second error %0d cycles after the first, HOME %0d cycles after it", read_wait_start - first_error,
+                   home_start - read_wait_start));
+    fault_finish("ACK_TIMEOUT written during a wait without limit");
+    final_checks();
+  endtask
+
+  // a write error with reads outstanding at a latency above ACK_TIMEOUT, so the floor of the limit keeps them in this copy
+  task automatic test_slow_reads();
+    int outstanding;
+    limit_us += 60;
+    bring_up(13'h0F77, 8'hB3);
+    behave(5, 5, 2, 10);
+    meet_defaults();
+    build_pools(8);
+    reg_write(REG_ACK_TIMEOUT, 32'd300);
+    memory.read_latency = 600;
+    fault_start(1, 3);
+    memory.arm(-1, 39);
+    wait_error();
+    outstanding = 16 * ar_count - r_beats;
+    wait_stage(3);
+    memory.read_latency = 32;
+    memory.arm(-1, -1);
+    if (outstanding < 16)
+      fail($sformatf("slow reads: %0d read beats outstanding at the write error", outstanding));
+    if (last_read < axi_error_cycle + 400)
+      fail($sformatf("slow reads: the last read beat came %0d cycles after the error", last_read - axi_error_cycle));
+    note($sformatf("slow reads: %0d beats outstanding at the error, the last %0d cycles after it, HOME %0d cycles after it",
+                   outstanding, last_read - axi_error_cycle, home_start - axi_error_cycle));
+    fault_finish("write error with reads 600 cycles late");
+    final_checks();
+  endtask
+
+  task automatic test_burst_length();
+    test_burst_short();
+    test_burst_one();
+    test_burst_long();
+    test_burst_held_responses();
+    test_burst_no_limit();
+    test_burst_limit_write();
+    test_slow_reads();
+  endtask
--- a/tb/ppu_tb_model.svh
+++ b/tb/ppu_tb_model.svh
@@ -210,6 +210,14 @@
   int unsigned axi_error_cycle = 0;
   int unsigned first_ar = 0;
   logic [255:0] read_beats [int];
+
+  // wait of a copy in error for its read beats, 0 without limit
+  bit          read_wait_limited = 1'b0;
+  int unsigned read_wait_start = 0;
+  int unsigned read_wait_limit = 0;
+  int unsigned last_response = 0;
+  int unsigned last_read = 0;
+  int          long_beats_base = 0;
   longint      swap_cycles_total = 0;
   int          swap_cycles_samples = 0;
   int          swap_cycles_most = 0;
@@ -285,6 +293,7 @@
     b_count = 0;
     r_beats = 0;
     axi_failed = 1'b0;
+    read_wait_limited = 1'b0;
     read_beats.delete();
     written.delete();
     written_beats.delete();
--- a/tb/ppu_tb_monitor.svh
+++ b/tb/ppu_tb_monitor.svh
@@ -143,6 +143,8 @@
       r_beats = 0;
       read_beats.delete();
       axi_failed = 1'b0;
+      read_wait_limited = 1'b0;
+      long_beats_base = memory.long_beats;
       swap_failed = 1'b0;
       recheck_busy = 1'b0;
       swaps_seen++;
@@ -190,9 +192,16 @@
           fail("copy started without every FREEZE_ACK");
         swap_failed = 1'b1;
       end else if (axi_failed) begin
-        if (r_beats != 16 * ar_count || b_count != aw_count || w_count != 16 * aw_count)
+        if (b_count != aw_count || w_count != 16 * aw_count)
           fail($sformatf("HOME before the issued transfers completed (reads %0d beats %0d, writes %0d responses %0d)", ar_count,
                          r_beats, aw_count, b_count));
+        if (r_beats < 16 * ar_count) begin
+          if (!read_wait_limited)
+            fail($sformatf("HOME with %0d read beats missing and no limit on the wait", 16 * ar_count - r_beats));
+          else if (cycle < read_wait_start + read_wait_limit)
+            fail($sformatf("HOME with %0d read beats missing %0d cycles after the error, before the limit of %0d",
+                           16 * ar_count - r_beats, cycle - read_wait_start, read_wait_limit));
+        end
         model_error[1] = 1'b1;
         swap_failed = 1'b1;
       end else begin
@@ -471,6 +480,15 @@
     end
   endfunction
 
+  // an error of the running copy starts its wait for the read beats, unless a limited wait already runs
+  function automatic void copy_error();
+    if (!(stage == 2 && freeze_count == 8) || read_wait_limited)
+      return;
+    read_wait_start = cycle;
+    read_wait_limit = model_ack_timeout | 32'h0001_0000;
+    read_wait_limited = model_ack_timeout != 32'd0;
+  endfunction
+
   // copy traffic at this edge
   function automatic void monitor_axi();
     if (axi_arvalid && axi_arready) begin
@@ -497,11 +515,15 @@
       wrong_last = axi_rlast != (r_beats % 16 == 15);
       read_beats[r_beats] = axi_rdata;
       r_beats++;
-      if ((axi_rresp != 2'd0 || wrong_last) && !axi_failed) begin
-        axi_failed = 1'b1;
-        axi_error_cycle = cycle;
+      last_read = cycle;
+      if (axi_rresp != 2'd0 || wrong_last) begin
+        if (!axi_failed) begin
+          axi_failed = 1'b1;
+          axi_error_cycle = cycle;
+        end
+        copy_error();
       end
-      if (r_beats > 16 * ar_count)
+      if (r_beats > 16 * ar_count + memory.long_beats - long_beats_base)
         fail("read data without a read burst");
     end
     if (axi_awvalid && axi_awready) begin
@@ -535,9 +557,13 @@
       b_count++;
       if (b_count > aw_count)
         fail("write response without a write burst");
-      if (axi_bresp != 2'd0 && !axi_failed) begin
-        axi_failed = 1'b1;
-        axi_error_cycle = cycle;
+      last_response = cycle;
+      if (axi_bresp != 2'd0) begin
+        if (!axi_failed) begin
+          axi_failed = 1'b1;
+          axi_error_cycle = cycle;
+        end
+        copy_error();
       end
       if (b_count == 256 && !axi_failed) begin
         int cycles;
@@ -569,6 +595,10 @@
       fail("freeze wait did not end at its timeout");
     if (stage == 2 && freeze_count == 8 && ar_count == 0 && cycle == last_freeze_ack + 400)
       fail("copy did not start after every FREEZE_ACK");
+    if (stage == 2 && freeze_count == 8 && read_wait_limited && b_count == aw_count && !notices_held
+        && cycle == 64 + (last_response > read_wait_start + read_wait_limit ? last_response : read_wait_start + read_wait_limit))
+      fail($sformatf("copy in error did not end at the limit of %0d cycles after its error at cycle %0d", read_wait_limit,
+                     read_wait_start));
     if (stage == 1 && cycle == freeze_start + 400)
       fail("second FREEZE of the swap did not arrive");
     if (recheck_busy && cycle > recheck_start + 3000)
--- a/tb/ppu_tb_tests.svh
+++ b/tb/ppu_tb_tests.svh
@@ -1411,6 +1411,14 @@
       "rlast_gaps": test_rlast_gaps();
       "rlast_reset": test_rlast_reset();
       "rlast": test_rlast();
+      "burst_short": test_burst_short();
+      "burst_one": test_burst_one();
+      "burst_long": test_burst_long();
+      "burst_held_responses": test_burst_held_responses();
+      "burst_no_limit": test_burst_no_limit();
+      "burst_limit_write": test_burst_limit_write();
+      "slow_reads": test_slow_reads();
+      "burst_length": test_burst_length();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
--- a/tests/model/test_ppu_model.py
+++ b/tests/model/test_ppu_model.py
@@ -9,7 +9,7 @@
     CHIPLETS, ERROR_AXI, ERROR_CONFIG, ERROR_FREEZE_TIMEOUT, ERROR_HOME_TIMEOUT,
     OP_FREEZE, OP_FREEZE_ACK, OP_HOME, OP_HOME_ACK, OP_LOOKUP, OP_RSP_HOME,
     OP_RSP_OUTSIDE, OP_RSP_PENDING, OP_SAMPLE, PPU_ID, REG_COUNT_DATA,
-    REG_COUNT_INDEX, REG_CTRL, REG_EPOCH_CYCLES, REG_ERROR, REG_ID, REG_STATUS, REG_TABLE_DATA,
+    REG_ACK_TIMEOUT, REG_COUNT_INDEX, REG_CTRL, REG_EPOCH_CYCLES, REG_ERROR, REG_ID, REG_STATUS, REG_TABLE_DATA,
     REG_TABLE_INDEX, REG_WINDOW, BatchEntry, Ppu, Slice, copy_bursts, encode,
 )
 
@@ -469,3 +469,158 @@
         self.ppu.read_beats = clean_beats()[:-1]
         with self.assertRaises(ValueError):
             self.ppu.run_batch()
+
+
+def beats_with_length(burst, length):
+    """Beats as the subordinate sends them, burst number `burst` with `length` beats and its flag on the last."""
+    beats = []
+    for number in range(256):
+        count = length if number == burst else 16
+        beats.extend((0, beat == count - 1) for beat in range(count))
+    return beats
+
+
+class ReadWaitLimit(unittest.TestCase):
+    """A failed copy waits for missing read beats up to ACK_TIMEOUT with bit 16 set, from its first error."""
+
+    def setUp(self):
+        self.ppu = enabled_ppu()
+        self.ppu.write(REG_ACK_TIMEOUT, 300)
+        make_hot(self.ppu, 8, 0, 1)
+        make_hot(self.ppu, 13, 1, 0)
+        make_hot(self.ppu, 24, 2, 3)
+        make_hot(self.ppu, 29, 3, 2)
+        self.ppu.memory[(0, 8)] = "p"
+        self.ppu.memory[(1, 13)] = "q"
+        self.ppu.memory[(2, 24)] = "r"
+        self.ppu.epoch_end()
+
+    def freeze_acks(self):
+        ppu = self.ppu
+        for link in range(CHIPLETS):
+            for opcode, _, page in ppu.take(link):
+                if opcode == OP_FREEZE:
+                    ppu.ack(link, OP_FREEZE_ACK, page)
+
+    def assert_waiting(self):
+        ppu = self.ppu
+        self.assertEqual(ppu.swap.step, 3)
+        self.assertTrue(ppu.read(REG_STATUS) & 1 << 4)
+        self.assertTrue(ppu.table.pending[8] and ppu.table.pending[13])
+        self.assertEqual(ppu.lookup(0, window_page(ppu, 8))[0], OP_RSP_PENDING)
+
+    def assert_outcome(self):
+        ppu = self.ppu
+        ppu.run_batch()
+        self.assertEqual(ppu.read(REG_ERROR), ERROR_AXI)
+        self.assertEqual(ppu.table.home[8], 0)
+        self.assertEqual(ppu.table.home[13], 1)
+        self.assertFalse(ppu.table.pending[8] or ppu.table.pending[13])
+        self.assertEqual(ppu.counters["SWAPS_FAILED"], 1)
+        self.assertEqual(ppu.counters["SWAPS_DONE"], 1)
+        self.assertEqual(ppu.table.home[24], 3)
+        self.assertEqual(ppu.memory[(3, 24)], "r")
+
+    def wait_out(self, limit):
+        ppu = self.ppu
+        ppu.tick(limit - 1)
+        self.assert_waiting()
+        ppu.tick(1)
+        self.assertEqual(ppu.swap.step, 4)
+        notices = [message for message in ppu.outbound[0] if message[0] == OP_HOME]
+        self.assertEqual(notices, [(OP_HOME, 0, window_page(ppu, 8)), (OP_HOME, 1, window_page(ppu, 13))])
+        self.assert_outcome()
+
+    def test_short_burst_waits_out_the_limit(self):
+        for burst in (0, 127, 255):
+            with self.subTest(burst=burst):
+                self.setUp()
+                self.ppu.read_beats = beats_with_length(burst, 15)
+                self.freeze_acks()
+                self.wait_out(300 | 1 << 16)
+
+    def test_one_beat_burst(self):
+        self.ppu.read_beats = beats_with_length(40, 1)
+        self.freeze_acks()
+        self.wait_out(300 | 1 << 16)
+
+    def test_limit_is_at_least_ack_timeout(self):
+        self.ppu.write(REG_ACK_TIMEOUT, 0x0003_0000)
+        self.ppu.read_beats = beats_with_length(9, 15)
+        self.freeze_acks()
+        self.wait_out(0x0003_0000)
+
+    def test_long_burst_ends_when_the_count_is_complete(self):
+        for length in (17, 31, 32):
+            with self.subTest(length=length):
+                self.setUp()
+                self.ppu.read_beats = beats_with_length(60, length)
+                self.freeze_acks()
+                self.assertEqual(self.ppu.swap.step, 4)
+                self.assert_outcome()
+
+    def test_held_responses_keep_the_copy_past_the_limit(self):
+        ppu = self.ppu
+        ppu.responses_held = True
+        ppu.read_beats = beats_with_length(254, 15)
+        self.freeze_acks()
+        ppu.tick(3 * (1 << 16))
+        self.assert_waiting()
+        ppu.release_responses()
+        self.assertEqual(ppu.swap.step, 4)
+        self.assert_outcome()
+
+    def test_copy_without_error_is_unchanged(self):
+        ppu = self.ppu
+        ppu.read_beats = beats_with_length(0, 16)
+        self.freeze_acks()
+        self.assertEqual(ppu.swap.step, 4)
+        ppu.run_batch()
+        self.assertEqual(ppu.read(REG_ERROR), 0)
+        self.assertEqual(ppu.memory[(1, 8)], "p")
+        self.assertEqual(ppu.counters["SWAPS_DONE"], 2)
+
+    def test_zero_waits_until_a_core_reset(self):
+        ppu = self.ppu
+        ppu.write(REG_ACK_TIMEOUT, 0)
+        ppu.read_beats = beats_with_length(127, 15)
+        self.freeze_acks()
+        ppu.tick(1 << 20)
+        ppu.run_batch()
+        self.assert_waiting()
+        self.assertEqual(ppu.read(REG_ERROR), ERROR_AXI)
+        ppu.core_reset()
+        self.assertEqual(ppu.read(REG_STATUS) & 1 << 4, 0)
+        self.assertEqual(ppu.read(REG_ERROR), 0)
+        ppu.write(REG_WINDOW, 3)
+        ppu.write(REG_CTRL, 1)
+        make_hot(ppu, 8, 0, 1)
+        make_hot(ppu, 13, 1, 0)
+        ppu.epoch_end()
+        ppu.run_batch()
+        self.assertEqual(ppu.counters["SWAPS_DONE"], 1)
+        self.assertEqual(ppu.table.home[8], 1)
+
+    def test_write_during_unlimited_wait_applies_from_the_next_error(self):
+        ppu = self.ppu
+        ppu.write(REG_ACK_TIMEOUT, 0)
+        ppu.responses_held = True
+        ppu.read_beats = beats_with_length(20, 15)
+        self.freeze_acks()
+        ppu.tick(2000)
+        ppu.write(REG_ACK_TIMEOUT, 2000)
+        ppu.tick(1 << 17)
+        self.assert_waiting()
+        ppu.release_responses(error=True)
+        self.wait_out(2000 | 1 << 16)
+
+    def test_limited_wait_keeps_its_limit(self):
+        ppu = self.ppu
+        ppu.responses_held = True
+        ppu.read_beats = beats_with_length(20, 15)
+        self.freeze_acks()
+        ppu.tick(1000)
+        ppu.write(REG_ACK_TIMEOUT, 0x0004_0000)
+        ppu.copy_error()
+        ppu.release_responses(error=True)
+        self.wait_out((300 | 1 << 16) - 1000)
