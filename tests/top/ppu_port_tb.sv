`timescale 1ns/1ps

module ppu_port_tb;

  localparam int SCAN_CHAINS = ppu_pkg::SCAN_CHAINS;

  // message opcodes
  localparam logic [2:0] SAMPLE = 3'd1;
  localparam logic [2:0] LOOKUP = 3'd2;
  localparam logic [2:0] FREEZE_ACK = 3'd3;
  localparam logic [2:0] HOME_ACK = 3'd4;
  localparam logic [2:0] RSP_HOME = 3'd1;
  localparam logic [2:0] RSP_PENDING = 3'd2;
  localparam logic [2:0] RSP_OUTSIDE = 3'd3;
  localparam logic [2:0] FREEZE = 3'd4;
  localparam logic [2:0] HOME = 3'd5;

  // registers
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h001;
  localparam logic [11:0] STATUS = 12'h002;
  localparam logic [11:0] WINDOW = 12'h004;
  localparam logic [11:0] FRAME_BASE = 12'h005;
  localparam logic [11:0] SAMPLES = 12'h010;
  localparam logic [11:0] LOOKUPS = 12'h011;
  localparam logic [11:0] INSTALLS = 12'h012;

  localparam logic [31:0] BLOCK_ID = 32'h5050_5501;
  localparam int SWEEP_EDGES = 260;

  // clocks
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  // reg_clk starts at an odd fraction of a core period, so the two clocks never share an edge
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #0.25;
    forever begin
      clk = 1'b1;
      #(period_ns * 0.5);
      clk = 1'b0;
      #(period_ns * 0.5);
    end
  end

  initial begin
    #1.4142;
    forever begin
      #2.0;
      reg_clk = ~reg_clk;
    end
  end

  // links
  logic        req_valid [4];
  logic        req_ready [4];
  logic [31:0] req_data [4];
  logic        rsp_valid [4];
  logic        rsp_ready [4];
  logic [31:0] rsp_data [4];

  // axi
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [255:0] axi_wdata;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;

  // register port
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = 12'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic [31:0] reg_rdata;

  logic [SCAN_CHAINS-1:0] scan_out;

  ppu dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .lnk_a_req_valid(req_valid[0]),
    .lnk_a_req_ready(req_ready[0]),
    .lnk_a_req_data(req_data[0]),
    .lnk_a_rsp_valid(rsp_valid[0]),
    .lnk_a_rsp_ready(rsp_ready[0]),
    .lnk_a_rsp_data(rsp_data[0]),
    .lnk_b_req_valid(req_valid[1]),
    .lnk_b_req_ready(req_ready[1]),
    .lnk_b_req_data(req_data[1]),
    .lnk_b_rsp_valid(rsp_valid[1]),
    .lnk_b_rsp_ready(rsp_ready[1]),
    .lnk_b_rsp_data(rsp_data[1]),
    .lnk_c_req_valid(req_valid[2]),
    .lnk_c_req_ready(req_ready[2]),
    .lnk_c_req_data(req_data[2]),
    .lnk_c_rsp_valid(rsp_valid[2]),
    .lnk_c_rsp_ready(rsp_ready[2]),
    .lnk_c_rsp_data(rsp_data[2]),
    .lnk_d_req_valid(req_valid[3]),
    .lnk_d_req_ready(req_ready[3]),
    .lnk_d_req_data(req_data[3]),
    .lnk_d_rsp_valid(rsp_valid[3]),
    .lnk_d_rsp_ready(rsp_ready[3]),
    .lnk_d_rsp_data(rsp_data[3]),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  ppu_axi_memory memory (
    .clk(clk), .rst_n(rst_n),
    .axi_araddr(axi_araddr), .axi_arlen(axi_arlen), .axi_arvalid(axi_arvalid), .axi_arready(axi_arready),
    .axi_rdata(axi_rdata), .axi_rresp(axi_rresp), .axi_rlast(axi_rlast), .axi_rvalid(axi_rvalid), .axi_rready(axi_rready),
    .axi_awaddr(axi_awaddr), .axi_awlen(axi_awlen), .axi_awvalid(axi_awvalid), .axi_awready(axi_awready),
    .axi_wdata(axi_wdata), .axi_wlast(axi_wlast), .axi_wvalid(axi_wvalid), .axi_wready(axi_wready),
    .axi_bresp(axi_bresp), .axi_bvalid(axi_bvalid), .axi_bready(axi_bready)
  );

  // verdict
  string test_name;
  int faults = 0;
  string first_fault = "";

  function automatic void fail(input string text);
    faults++;
    if (faults == 1)
      first_fault = text;
    if (faults <= 200)
      $display("BENCH FAIL: %s: %s", test_name, text);
  endfunction

  function automatic void note(input string text);
    $display("note: %s: %s", test_name, text);
  endfunction

  function automatic string link_name(input int l);
    return $sformatf("%c", 8'd65 + 8'(l));
  endfunction

  // traffic on each link
  localparam int QUIET = 0;
  localparam int MIXED = 1;
  localparam int SLICE_STREAM = 2;
  localparam int STREAM_SLICE = 1;

  logic [12:0] window = 13'h0;
  int          traffic [4] = '{QUIET, QUIET, QUIET, QUIET};
  logic [31:0] owed [4][$];
  logic [31:0] queued [4][$];
  int          serial [4] = '{0, 0, 0, 0};
  int unsigned cycle = 0;
  int unsigned sent_samples = 0;
  logic [31:0] answers [4][$];
  logic [31:0] answered [logic [13:0]];

  function automatic logic [31:0] message(input logic [2:0] opcode, input logic [1:0] field, input logic [13:0] index);
    return {opcode, field, window, index};
  endfunction

  // each link looks up and samples only pages that it installed itself, so no page gets a remote majority
  function automatic logic [13:0] own_page(input int l, input int k);
    return 14'(16'h0400 * (l + 1) + k);
  endfunction

  // pages of one slice whose counter rows are all in sub-bank 0 (bit 4 of the index low)
  function automatic logic [13:0] stream_page(input int n);
    logic [11:0] row_page;
    row_page = 12'((n / 4) * 8 + n % 4);
    return {row_page, 2'(STREAM_SLICE)};
  endfunction

  function automatic bit next_request(input int l, output logic [31:0] data);
    data = 32'd0;
    if (owed[l].size() != 0) begin
      data = owed[l].pop_front();
      return 1'b1;
    end
    if (queued[l].size() != 0) begin
      data = queued[l].pop_front();
      return 1'b1;
    end
    case (traffic[l])
      MIXED: begin
        logic [13:0] index;
        index = own_page(l, int'($urandom_range(31)));
        if ($urandom_range(3) == 0)
          data = message(SAMPLE, 2'(l), index);
        else
          data = message(LOOKUP, 2'd0, index);
        return 1'b1;
      end
      SLICE_STREAM: begin
        data = message(SAMPLE, 2'(l), stream_page(serial[l] * 4 + l));
        serial[l]++;
        return 1'b1;
      end
      default:
        return 1'b0;
    endcase
  endfunction

  // a chiplet that holds no translation of the frozen page and has no access in flight acknowledges at once
  function automatic void take_message(input int l, input logic [31:0] data);
    case (data[31:29])
      FREEZE:
        owed[l].push_back(message(FREEZE_ACK, 2'd0, data[13:0]));
      HOME:
        owed[l].push_back(message(HOME_ACK, 2'd0, data[13:0]));
      RSP_HOME, RSP_PENDING, RSP_OUTSIDE: begin
        answers[l].push_back(data);
        answered[data[13:0]] = data;
      end
      default:
        fail($sformatf("link %s sent unknown message %h", link_name(l), data));
    endcase
  endfunction

  initial begin
    for (int l = 0; l < 4; l++) begin
      req_valid[l] = 1'b0;
      req_data[l] = 32'd0;
      rsp_ready[l] = 1'b1;
    end
  end

  // the requests held by the drivers stay valid through a core reset, as a sender must hold them until taken
  always @(negedge rst_n) begin
    for (int l = 0; l < 4; l++) begin
      owed[l].delete();
      queued[l].delete();
      answers[l].delete();
    end
    answered.delete();
  end

  // register port, driven at the falling edge of reg_clk and sampled at the rising edge
  task automatic reg_hold(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] value);
    int waited;
    @(negedge reg_clk);
    while (reg_ack)
      @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!reg_ack && waited < 400);
    if (!reg_ack)
      fail($sformatf("register access to %h not acknowledged", address));
    value = reg_rdata;
  endtask

  task automatic reg_let_go();
    int waited;
    @(negedge reg_clk);
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack && waited < 400) begin
      @(posedge reg_clk);
      waited++;
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] value;
    reg_hold(1'b1, address, data, value);
    reg_let_go();
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    reg_hold(1'b0, address, 32'd0, value);
    reg_let_go();
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, value, expected, mask));
  endtask

  task automatic configure(input logic [12:0] window_value, input logic [7:0] frame_base);
    window = window_value;
    reg_write(WINDOW, {19'd0, window_value});
    reg_write(FRAME_BASE, {24'd0, frame_base});
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles)
      @(posedge clk);
  endtask

  // a response on link l, or none within the limit
  task automatic wait_answer(input int l, input int limit, output logic [31:0] data, output bit seen);
    int waited;
    waited = 0;
    while (answers[l].size() == 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    seen = answers[l].size() != 0;
    data = seen ? answers[l].pop_front() : 32'd0;
  endtask

  `include "ppu_port_reset_edge.svh"
  `include "ppu_port_lookup_latency.svh"
  `include "ppu_port_epoch_done.svh"

  // every check sees the ports as they were just before the edge, as a neighbour does
  always @(posedge clk) begin
    cycle++;
    watch_reset_edge();
    watch_lookup();
    watch_epoch_done();
    for (int l = 0; l < 4; l++) begin
      if (rsp_valid[l] && rsp_ready[l])
        take_message(l, rsp_data[l]);
      if (req_valid[l] && req_ready[l] && req_data[l][31:29] == SAMPLE && req_data[l][26:14] == window)
        sent_samples++;
      if (!req_valid[l] || req_ready[l]) begin
        logic [31:0] data;
        bit sending;
        sending = next_request(l, data);
        req_valid[l] <= sending;
        if (sending)
          req_data[l] <= data;
      end
    end
  end

  // watchdog
  initial begin
    #200000.0;
    fail("watchdog: the test did not finish within 200 us");
    $display("BENCH FAIL: %s: watchdog", test_name);
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "none";
    case (test_name)
      "reset_edge": test_reset_edge();
      "lookup_behind_samples": test_lookup_behind_samples();
      "epoch_done_unrequested": test_epoch_done_unrequested();
      default: fail("no such test");
    endcase
    note($sformatf("%0d clk cycles", cycle));
    if (faults == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s: %0d faults, first: %s", test_name, faults, first_fault);
    $finish;
  end

endmodule
