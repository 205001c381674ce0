`timescale 1ns/1ps

module ppu_slice_xcheck;

  import ppu_pkg::*;

  localparam real HALF_PERIOD = 0.5555;
  localparam int RESET_CYCLES = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic smp_valid = 1'b0;
  logic smp_ready;
  logic [11:0] smp_page = '0;
  logic [1:0] smp_requester = '0;
  logic [1:0] smp_home = '0;
  logic crd_valid = 1'b0;
  logic crd_ready;
  logic [11:0] crd_page = '0;
  logic crd_rvalid;
  logic [31:0] crd_rdata;
  logic epo_req = 1'b0;
  logic epo_discard = 1'b0;
  logic epo_done;
  logic cnd_valid;
  logic cnd_ready = 1'b1;
  logic [11:0] cnd_page;
  logic [1:0] cnd_home;
  logic [1:0] cnd_target;
  logic [7:0] cnd_key;
  logic cnd_last;
  logic [7:0] cfg_threshold = 8'd2;
  logic evt_update;
  logic evt_insert;
  logic evt_drop;
  logic scan_en = 1'b0;
  logic [SLICE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;

  ppu_slice dut (.*);

  always #(HALF_PERIOD) clk = ~clk;

  // control outputs, sampled between edges once the reset has taken hold
  bit checking = 1'b0;
  int checked_cycles = 0;
  int unknowns = 0;
  int updates = 0;
  int inserts = 0;
  int answers = 0;
  int streamed = 0;

  task automatic expect_known(input string name, input logic value);
    if ($isunknown(value)) begin
      unknowns++;
      $error("xcheck: ppu_slice %s is unknown at %0t", name, $realtime);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      expect_known("smp_ready", smp_ready);
      expect_known("crd_ready", crd_ready);
      expect_known("crd_rvalid", crd_rvalid);
      expect_known("epo_done", epo_done);
      expect_known("cnd_valid", cnd_valid);
      expect_known("evt_update", evt_update);
      expect_known("evt_insert", evt_insert);
      expect_known("evt_drop", evt_drop);
      // cnd_last qualifies an entry, so it only counts while cnd_valid is high
      if (cnd_valid === 1'b1) begin
        expect_known("cnd_last", cnd_last);
      end
      checked_cycles++;
    end
  end

  // activity, so that a quiet run cannot pass
  always @(posedge clk) begin
    updates += int'(evt_update === 1'b1);
    inserts += int'(evt_insert === 1'b1);
    answers += int'(crd_rvalid === 1'b1);
    streamed += int'(cnd_valid === 1'b1 && cnd_ready === 1'b1);
  end

`ifdef FORCE_X
  // a broken output, to see the check fail
  initial begin
    wait (checking);
    repeat (40) @(posedge clk);
    force `FORCE_X = 1'bx;
    @(posedge clk);
    release `FORCE_X;
  end
`endif

  task automatic sample(input logic [11:0] page, input logic [1:0] requester, input logic [1:0] home);
    @(negedge clk);
    smp_valid = 1'b1;
    smp_page = page;
    smp_requester = requester;
    smp_home = home;
    do @(posedge clk); while (smp_ready !== 1'b1);
    @(negedge clk);
    smp_valid = 1'b0;
  endtask

  task automatic counter_read(input logic [11:0] page);
    @(negedge clk);
    crd_valid = 1'b1;
    crd_page = page;
    do @(posedge clk); while (crd_ready !== 1'b1);
    @(negedge clk);
    crd_valid = 1'b0;
  endtask

  task automatic end_epoch(input logic discard);
    @(negedge clk);
    epo_req = 1'b1;
    epo_discard = discard;
    @(negedge clk);
    epo_req = 1'b0;
    epo_discard = 1'b0;
    for (int cycle = 0; cycle < 400 && epo_done !== 1'b1; cycle++) begin
      @(posedge clk);
    end
    if (epo_done !== 1'b1) begin
      $fatal(1, "xcheck: ppu_slice epoch end did not finish");
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // The reset has taken hold at the second edge, and the check starts there.
    repeat (2) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - 2) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // first counts on fresh rows, both sub-banks, a remote majority that lists the page
    sample(12'h000, 2'd1, 2'd0);
    sample(12'h004, 2'd2, 2'd2);
    for (int count = 0; count < 6; count++) begin
      sample(12'h010, 2'd3, 2'd0);
      sample(12'h024, 2'd1, 2'd1);
    end
    counter_read(12'h010);
    counter_read(12'h7ff);
    repeat (10) @(posedge clk);

    // an epoch that streams its list, then one that discards it
    end_epoch(1'b0);
    repeat (4) @(posedge clk);
    for (int count = 0; count < 4; count++) begin
      sample(12'h100, 2'd2, 2'd1);
    end
    end_epoch(1'b1);
    counter_read(12'h100);
    repeat (10) @(posedge clk);

    // a reset in mid-traffic
    fork
      for (int count = 0; count < 8; count++) begin
        sample(12'h200 + 12'(4 * count), 2'd3, 2'd0);
      end
      begin
        repeat (6) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join_any
    disable fork;
    @(negedge clk);
    smp_valid = 1'b0;
    wait (rst_n);
    sample(12'h300, 2'd1, 2'd0);
    repeat (20) @(posedge clk);

    $display("xcheck: ppu_slice %0d updates, %0d inserts, %0d candidates streamed, %0d counter reads",
      updates, inserts, streamed, answers);
    if (updates < 18 || inserts < 2 || streamed < 1 || answers < 3) begin
      $error("xcheck: ppu_slice saw too little traffic to judge");
    end else if (unknowns == 0) begin
      $display("xcheck: PASS ppu_slice, 9 control outputs known in %0d cycles from reset", checked_cycles);
    end
    $finish;
  end

endmodule
