`timescale 1ns/1ps

module ppu_xcheck;

  import ppu_pkg::*;

  localparam real CORE_HALF_PERIOD = 0.5555;
  localparam real REG_HALF_PERIOD = 2.0;
  localparam real RESET_NS = 16.0;
  localparam int LINKS_USED = 4;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // links, index 0 to 3 for A to D
  logic [3:0] req_valid = '0;
  logic [3:0] req_ready;
  logic [31:0] req_data [4] = '{default: '0};
  logic [3:0] rsp_valid;
  logic [3:0] rsp_ready = '1;
  logic [31:0] rsp_data [4];

  logic [39:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic axi_arvalid;
  logic axi_arready = 1'b1;
  logic [255:0] axi_rdata = '0;
  logic [1:0] axi_rresp = '0;
  logic axi_rlast = 1'b0;
  logic axi_rvalid = 1'b0;
  logic axi_rready;
  logic [39:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic axi_awvalid;
  logic axi_awready = 1'b1;
  logic [255:0] axi_wdata;
  logic axi_wlast;
  logic axi_wvalid;
  logic axi_wready = 1'b1;
  logic [1:0] axi_bresp = '0;
  logic axi_bvalid = 1'b0;
  logic axi_bready;

  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;

  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  ppu dut (
    .clk, .rst_n, .reg_clk, .reg_rst_n,
    .lnk_a_req_valid(req_valid[0]), .lnk_a_req_ready(req_ready[0]), .lnk_a_req_data(req_data[0]),
    .lnk_a_rsp_valid(rsp_valid[0]), .lnk_a_rsp_ready(rsp_ready[0]), .lnk_a_rsp_data(rsp_data[0]),
    .lnk_b_req_valid(req_valid[1]), .lnk_b_req_ready(req_ready[1]), .lnk_b_req_data(req_data[1]),
    .lnk_b_rsp_valid(rsp_valid[1]), .lnk_b_rsp_ready(rsp_ready[1]), .lnk_b_rsp_data(rsp_data[1]),
    .lnk_c_req_valid(req_valid[2]), .lnk_c_req_ready(req_ready[2]), .lnk_c_req_data(req_data[2]),
    .lnk_c_rsp_valid(rsp_valid[2]), .lnk_c_rsp_ready(rsp_ready[2]), .lnk_c_rsp_data(rsp_data[2]),
    .lnk_d_req_valid(req_valid[3]), .lnk_d_req_ready(req_ready[3]), .lnk_d_req_data(req_data[3]),
    .lnk_d_rsp_valid(rsp_valid[3]), .lnk_d_rsp_ready(rsp_ready[3]), .lnk_d_rsp_data(rsp_data[3]),
    .axi_araddr, .axi_arlen, .axi_arvalid, .axi_arready, .axi_rdata, .axi_rresp, .axi_rlast, .axi_rvalid,
    .axi_rready, .axi_awaddr, .axi_awlen, .axi_awvalid, .axi_awready, .axi_wdata, .axi_wlast, .axi_wvalid,
    .axi_wready, .axi_bresp, .axi_bvalid, .axi_bready,
    .reg_req, .reg_ack, .reg_we, .reg_addr, .reg_wdata, .reg_rdata,
    .scan_en, .scan_in, .scan_out
  );

  always #(CORE_HALF_PERIOD) clk = ~clk;
  always #(REG_HALF_PERIOD) reg_clk = ~reg_clk;

  // control outputs, sampled between core edges once both resets have been held for their minimum length
  bit checking = 1'b0;
  int checked_cycles = 0;
  int unknowns = 0;

  task automatic expect_known(input string name, input logic value);
    if ($isunknown(value)) begin
      unknowns++;
      $error("xcheck: ppu %s is unknown at %0t", name, $realtime);
    end
  endtask

  string links = "abcd";

  always @(negedge clk) begin
    if (checking) begin
      for (int link = 0; link < 4; link++) begin
        expect_known($sformatf("lnk_%c_req_ready", links[link]), req_ready[link]);
        expect_known($sformatf("lnk_%c_rsp_valid", links[link]), rsp_valid[link]);
      end
      expect_known("axi_arvalid", axi_arvalid);
      expect_known("axi_rready", axi_rready);
      expect_known("axi_awvalid", axi_awvalid);
      expect_known("axi_wvalid", axi_wvalid);
      expect_known("axi_bready", axi_bready);
      expect_known("reg_ack", reg_ack);
      // wlast qualifies a beat, so it only counts while wvalid is high
      if (axi_wvalid === 1'b1) begin
        expect_known("axi_wlast", axi_wlast);
      end
      checked_cycles++;
    end
  end

`ifdef FORCE_X
  // a broken output, to see the check fail
  initial begin
    wait (checking);
    repeat (400) @(posedge clk);
    force `FORCE_X = 1'bx;
    @(posedge clk);
    release `FORCE_X;
  end
`endif

  // chiplets: a queue of requests for each link, and acknowledgements for every notice
  logic [31:0] outgoing [4][$];
  int responses = 0;

  function automatic logic [31:0] message(input logic [2:0] opcode, input logic [1:0] field, input logic [26:0] page);
    return {opcode, field, page};
  endfunction

  for (genvar link = 0; link < 4; link++) begin : g_chiplet
    always @(posedge clk) begin
      if (!rst_n) begin
        outgoing[link].delete();
        req_valid[link] <= 1'b0;
      end else begin
        if (rsp_valid[link] === 1'b1 && rsp_ready[link]) begin
          responses++;
          case (rsp_data[link][31:29])
            OP_FREEZE: outgoing[link].push_back(message(OP_FREEZE_ACK, 2'd0, rsp_data[link][26:0]));
            OP_HOME: outgoing[link].push_back(message(OP_HOME_ACK, 2'd0, rsp_data[link][26:0]));
            default: ;
          endcase
        end
        if (req_valid[link] && req_ready[link] === 1'b1) begin
          void'(outgoing[link].pop_front());
        end
        req_valid[link] <= outgoing[link].size() > 0;
        if (outgoing[link].size() > 0) begin
          req_data[link] <= outgoing[link][0];
        end
      end
    end
  end

  // AXI4 memory: every read burst gets 16 beats of a fixed pattern, every write burst a response
  int read_bursts = 0;
  int read_beats = 0;
  int write_addresses = 0;
  int write_lasts = 0;
  int write_responses = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_bursts = 0;
      read_beats = 0;
      write_addresses = 0;
      write_lasts = 0;
      write_responses = 0;
      axi_rvalid <= 1'b0;
      axi_rlast <= 1'b0;
      axi_bvalid <= 1'b0;
    end else begin
      if (axi_arvalid === 1'b1) begin
        read_bursts++;
      end
      if (axi_rvalid && axi_rready === 1'b1) begin
        read_beats++;
      end
      if (axi_awvalid === 1'b1) begin
        write_addresses++;
      end
      if (axi_wvalid === 1'b1 && axi_wlast === 1'b1) begin
        write_lasts++;
      end
      if (axi_bvalid && axi_bready === 1'b1) begin
        write_responses++;
      end
      axi_rvalid <= read_beats < 16 * read_bursts;
      axi_rlast <= read_beats % 16 == 15;
      axi_rdata <= {8{32'(read_beats)}};
      axi_bvalid <= write_responses < write_addresses && write_responses < write_lasts;
    end
  end

  // register port, four-phase
  task automatic register_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] value);
    @(posedge reg_clk);
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    do @(posedge reg_clk); while (reg_ack !== 1'b1);
    value = reg_rdata;
    reg_req <= 1'b0;
    do @(posedge reg_clk); while (reg_ack !== 1'b0);
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] value);
    register_access(1'b0, address, '0, value);
  endtask

  task automatic resets_low(input bit core, input bit register);
    if (core) rst_n = 1'b0;
    if (register) reg_rst_n = 1'b0;
    #(RESET_NS + 8.0);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
  endtask

  localparam logic [26:0] PAGE_P = 27'h0010;
  localparam logic [26:0] PAGE_Q = 27'h0020;

  logic [31:0] value;
  int swap_read_bursts;
  int swap_write_responses;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    fork
      resets_low(1'b1, 1'b1);
      begin
        #(RESET_NS);
        checking = 1'b1;
      end
    join
    repeat (300) @(posedge clk);

    register_read(REG_ID, value);
    if (value !== PPU_ID) begin
      $error("xcheck: ppu ID reads %h", value);
    end
    register_write(REG_THRESHOLD, 32'd2);
    register_write(REG_CTRL, 32'd1);
    repeat (10) @(posedge clk);

    // first touch of P from link A and of Q from link B, then remote majorities on both
    outgoing[0].push_back(message(OP_LOOKUP, 2'd0, PAGE_P));
    outgoing[1].push_back(message(OP_LOOKUP, 2'd0, PAGE_Q));
    outgoing[2].push_back(message(OP_LOOKUP, 2'd0, 27'h7ff_0000));
    outgoing[3].push_back(message(3'd7, 2'd0, PAGE_P));
    repeat (40) @(posedge clk);
    for (int count = 0; count < 6; count++) begin
      outgoing[0].push_back(message(OP_SAMPLE, 2'd1, PAGE_P));
      outgoing[1].push_back(message(OP_SAMPLE, 2'd0, PAGE_Q));
    end
    outgoing[2].push_back(message(OP_LOOKUP, 2'd0, PAGE_P));
    repeat (60) @(posedge clk);

    // an epoch end pairs P and Q, and the swap copies both frames
    register_write(REG_CTRL, 32'd2);
    for (int cycle = 0; cycle < 20000; cycle += 100) begin
      repeat (100) @(posedge clk);
      register_read(REG_SWAPS_DONE, value);
      if (value !== 32'd0) break;
    end
    if (value !== 32'd1) begin
      $error("xcheck: ppu SWAPS_DONE reads %h after the swap", value);
    end
    swap_read_bursts = read_bursts;
    swap_write_responses = write_responses;

    // the register port reset alone, then the core reset in mid-traffic
    resets_low(1'b0, 1'b1);
    register_read(REG_SWAPS_DONE, value);
    for (int count = 0; count < 8; count++) begin
      outgoing[count % 4].push_back(message(OP_LOOKUP, 2'd0, 27'(count)));
    end
    repeat (3) @(posedge clk);
    resets_low(1'b1, 1'b0);
    repeat (300) @(posedge clk);
    register_write(REG_CTRL, 32'd1);
    outgoing[3].push_back(message(OP_LOOKUP, 2'd0, PAGE_Q));
    repeat (40) @(posedge clk);

    $display("xcheck: ppu %0d responses and notices, %0d read bursts and %0d write responses in the swap",
      responses, swap_read_bursts, swap_write_responses);
    if (swap_read_bursts < 256 || swap_write_responses < 256) begin
      $error("xcheck: ppu saw too little traffic to judge");
    end else if (unknowns == 0) begin
      $display("xcheck: PASS ppu, 15 control outputs known in %0d cycles from reset", checked_cycles);
    end
    $finish;
  end

endmodule
