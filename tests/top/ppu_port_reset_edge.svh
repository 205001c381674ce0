  // swap pages, P from chiplet 0 to 1 and Q back
  localparam logic [13:0] SWAP_P = 14'h0031;
  localparam logic [13:0] SWAP_Q = 14'h0052;
  localparam int OVER_THRESHOLD = 17;

  // what a reset should meet at its fall
  localparam int AIM_READ = 0;
  localparam int AIM_WRITE_ADDRESS = 1;
  localparam int AIM_WRITE_DATA = 2;
  localparam int AIM_RESPONSE = 3;

  bit          links_closed = 1'b0;
  bit          enable_requested = 1'b0;
  bit          core_watch = 1'b0;
  bit          register_watch = 1'b0;
  int          fall_edges = 0;
  int          release_edges = 0;
  int          register_edges = 0;
  string       reset_label = "";
  bit          reported [string];

  // what was high as each core reset fell
  int          core_resets = 0;
  int          register_resets = 0;
  int          fell_with_ready [4] = '{0, 0, 0, 0};
  int          fell_with_response = 0;
  int          fell_with_read = 0;
  int          fell_with_write_address = 0;
  int          fell_with_write_data = 0;
  int          fell_with_ack = 0;
  int          register_fell_with_ack = 0;

  // one line for each signal and reset, at the first edge that shows it
  function automatic void flag(input string key, input string text);
    if (reported.exists(key))
      return;
    reported[key] = 1'b1;
    fail($sformatf("%s: %s", reset_label, text));
  endfunction

  function automatic string edge_name();
    if (!rst_n || release_edges == 0)
      return $sformatf("clk edge %0d after rst_n fell", fall_edges);
    return $sformatf("clk edge %0d after rst_n rose", release_edges);
  endfunction

  function automatic void watch_reset_edge();
    if (!links_closed)
      return;
    fall_edges++;
    if (rst_n)
      release_edges++;

    // links stay closed through the sweep, and until ENABLE is written
    for (int l = 0; l < 4; l++) begin
      if (req_valid[l] && req_ready[l])
        flag($sformatf("request %0d", l), $sformatf("link %s took request %h at %s", link_name(l), req_data[l], edge_name()));
      if (rsp_valid[l] && rsp_ready[l])
        flag($sformatf("response %0d", l), $sformatf("link %s passed message %h on its response channel at %s", link_name(l),
                                                      rsp_data[l], edge_name()));
    end

    // axi outputs while the core domain is in reset
    if (!rst_n) begin
      if (axi_arvalid)
        flag("arvalid", $sformatf("axi_arvalid high at %s", edge_name()));
      if (axi_awvalid)
        flag("awvalid", $sformatf("axi_awvalid high at %s", edge_name()));
      if (axi_wvalid)
        flag("wvalid", $sformatf("axi_wvalid high at %s", edge_name()));
      if (axi_rready)
        flag("rready", $sformatf("axi_rready high at %s", edge_name()));
      if (axi_bready)
        flag("bready", $sformatf("axi_bready high at %s", edge_name()));
    end

    if (rst_n && release_edges >= SWEEP_EDGES && enable_requested)
      links_closed = 1'b0;
  endfunction

  // reg_ack while either reset is low
  always @(posedge reg_clk) begin
    if (core_watch && !rst_n) begin
      register_edges++;
      if (reg_ack)
        flag("core reg_ack", $sformatf("reg_ack high at reg_clk edge %0d after rst_n fell, with reg_req %b", register_edges, reg_req));
    end
    if (register_watch && !reg_rst_n) begin
      register_edges++;
      if (reg_ack)
        flag("register reg_ack", $sformatf("reg_ack high at reg_clk edge %0d after reg_rst_n fell, with reg_req %b", register_edges,
                                            reg_req));
    end
  end

  // configure, enable, install both pages, push them over the threshold and end the epoch
  task automatic start_swap(input int round);
    bit waiting;
    int waited;
    repeat (3)
      @(posedge reg_clk);
    configure(13'h0123 + 13'(round), 8'h40 + 8'(round));
    enable_requested = 1'b1;
    reg_write(CTRL, 32'd1);
    for (int l = 0; l < 4; l++)
      traffic[l] = MIXED;

    queued[0].push_back(message(LOOKUP, 2'd0, SWAP_P));
    queued[1].push_back(message(LOOKUP, 2'd0, SWAP_Q));
    waited = 0;
    while (!(answered.exists(SWAP_P) && answered.exists(SWAP_Q)) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (!answered.exists(SWAP_P) || !answered.exists(SWAP_Q)) begin
      fail($sformatf("round %0d: the lookups of the swap's pages were not answered", round));
      return;
    end
    if (answered[SWAP_P] != message(RSP_HOME, 2'd0, SWAP_P) || answered[SWAP_Q] != message(RSP_HOME, 2'd1, SWAP_Q))
      fail($sformatf("round %0d: first touches answered %h and %h", round, answered[SWAP_P], answered[SWAP_Q]));

    repeat (OVER_THRESHOLD) begin
      queued[0].push_back(message(SAMPLE, 2'd1, SWAP_P));
      queued[1].push_back(message(SAMPLE, 2'd0, SWAP_Q));
    end
    waited = 0;
    while ((queued[0].size() != 0 || queued[1].size() != 0) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(40);
    reg_write(CTRL, 32'd2);

    waited = 0;
    while (!axi_arvalid && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (!axi_arvalid)
      fail($sformatf("round %0d: no copy started within 20000 cycles of the epoch end", round));
  endtask

  // the outputs aimed at are high just after edge n, so that edge n+1 would see them
  function automatic bit aimed(input int aim, input int link);
    bit hit;
    hit = 1'b0;
    case (aim)
      AIM_READ: hit = axi_arvalid;
      AIM_WRITE_ADDRESS: hit = axi_awvalid;
      AIM_WRITE_DATA: hit = axi_wvalid;
      AIM_RESPONSE: hit = (rsp_valid[0] || rsp_valid[1] || rsp_valid[2] || rsp_valid[3]) && (axi_arvalid || axi_awvalid || axi_wvalid);
    endcase
    if (link >= 0)
      hit = hit && req_valid[link] && req_ready[link];
    return hit;
  endfunction

  function automatic void record_fall();
    for (int l = 0; l < 4; l++)
      if (req_valid[l] && req_ready[l])
        fell_with_ready[l]++;
    if (rsp_valid[0] || rsp_valid[1] || rsp_valid[2] || rsp_valid[3])
      fell_with_response++;
    if (axi_arvalid)
      fell_with_read++;
    if (axi_awvalid)
      fell_with_write_address++;
    if (axi_wvalid)
      fell_with_write_data++;
    if (reg_ack && reg_req)
      fell_with_ack++;
    note($sformatf("%s: req_ready %b%b%b%b, rsp_valid %b%b%b%b, arvalid %b, awvalid %b, wvalid %b, reg_ack %b", reset_label,
                   req_ready[0], req_ready[1], req_ready[2], req_ready[3], rsp_valid[0], rsp_valid[1], rsp_valid[2], rsp_valid[3],
                   axi_arvalid, axi_awvalid, axi_wvalid, reg_ack));
  endfunction

  // core reset offset ns after a clk edge, with a register read in its acknowledge phase
  task automatic core_reset(input int round, input real offset, input real length, input int aim);
    logic [31:0] value;
    int waited;
    reg_hold(1'b0, STATUS, 32'd0, value);
    if (value[4] != 1'b1)
      fail($sformatf("round %0d: STATUS reads %h during the copy, swap running bit low", round, value));

    waited = 0;
    forever begin
      @(posedge clk);
      #(offset * period_ns);
      if (aimed(aim, round % 4) || (waited > 400 && aimed(aim, -1)))
        break;
      waited++;
      if (waited == 3000) begin
        fail($sformatf("round %0d: the outputs aimed at were not high within 3000 cycles", round));
        break;
      end
    end

    core_resets++;
    reset_label = $sformatf("core reset %0d, %.2f ns after a clk edge", core_resets, offset * period_ns);
    reported.delete();
    record_fall();
    links_closed = 1'b1;
    enable_requested = 1'b0;
    fall_edges = 0;
    release_edges = 0;
    register_edges = 0;
    core_watch = 1'b1;
    rst_n = 1'b0;
    for (int l = 0; l < 4; l++)
      traffic[l] = QUIET;

    // the requester lets go during the reset, so that no request is left for its release
    fork
      begin
        #(length);
        rst_n = 1'b1;
      end
      begin
        @(posedge reg_clk);
        @(posedge reg_clk);
        reg_let_go();
      end
    join
    core_watch = 1'b0;
  endtask

  // register port reset offset ns after a reg_clk edge, with a read of ID in its acknowledge phase
  task automatic register_port_reset(input int round, input real offset, input real length);
    logic [31:0] value;
    reg_hold(1'b0, ID, 32'd0, value);
    if (value != BLOCK_ID)
      fail($sformatf("round %0d: ID reads %h", round, value));
    @(posedge reg_clk);
    #(offset);

    register_resets++;
    reset_label = $sformatf("register port reset %0d, %.2f ns after a reg_clk edge", register_resets, offset);
    reported.delete();
    if (reg_ack && reg_req)
      register_fell_with_ack++;
    register_edges = 0;
    register_watch = 1'b1;
    reg_rst_n = 1'b0;
    fork
      begin
        #(length);
        reg_rst_n = 1'b1;
      end
      begin
        @(posedge reg_clk);
        @(negedge reg_clk);
        reg_req = 1'b0;
      end
    join
    register_watch = 1'b0;

    // the port works again from its second edge
    repeat (2)
      @(posedge reg_clk);
    expect_register(ID, BLOCK_ID, 32'hFFFF_FFFF);
  endtask

  task automatic test_reset_edge();
    real offsets [10] = '{0.3, 0.1, 0.7, 0.5, 0.9, 0.2, 0.6, 0.4, 0.8, 0.55};
    real lengths [10] = '{16.0, 17.0, 18.5, 16.0, 20.0, 16.3, 19.0, 16.0, 17.7, 21.0};

    // power-up
    #0.1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #20.0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    for (int round = 0; round < 10; round++) begin
      start_swap(round);
      wait_cycles(40 + 97 * round);
      register_port_reset(round, 0.35 + 0.36 * round, 16.0 + 0.9 * (round % 3));
      core_reset(round, offsets[round], lengths[round], round % 4);
    end

    // traffic once more after the last reset
    start_swap(10);
    wait_cycles(100);

    // every reset must have met what it aimed at
    if (core_resets < 8)
      fail($sformatf("%0d core resets, expected at least 8", core_resets));
    for (int l = 0; l < 4; l++)
      if (fell_with_ready[l] == 0)
        fail($sformatf("no core reset fell while link %s offered a request and its req_ready was high", link_name(l)));
    if (fell_with_response == 0)
      fail("no core reset fell while a response was valid");
    if (fell_with_read == 0 || fell_with_write_address == 0 || fell_with_write_data == 0)
      fail($sformatf("core resets fell with axi_arvalid %0d, axi_awvalid %0d and axi_wvalid %0d times, each must be high at one",
                     fell_with_read, fell_with_write_address, fell_with_write_data));
    if (fell_with_ack != core_resets)
      fail($sformatf("%0d of %0d core resets fell with a register access in its acknowledge phase", fell_with_ack, core_resets));
    if (register_fell_with_ack != register_resets)
      fail($sformatf("%0d of %0d register port resets fell with a register access in its acknowledge phase", register_fell_with_ack,
                     register_resets));
    note($sformatf("%0d core resets and %0d register port resets; falls with req_ready %0d %0d %0d %0d, rsp_valid %0d, arvalid %0d, awvalid %0d, wvalid %0d",
                   core_resets, register_resets, fell_with_ready[0], fell_with_ready[1], fell_with_ready[2], fell_with_ready[3],
                   fell_with_response, fell_with_read, fell_with_write_address, fell_with_write_data));
  endtask
