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
