  // the page looked up, in remap bank 2, which no other request uses meanwhile
  localparam logic [13:0] LOOKUP_PAGE = 14'h02A6;
  localparam int LOOKUP_BOUND = 4;
  localparam int MOST_AHEAD = 8;

  bit          lookup_watch = 1'b0;
  bit          lookup_taken = 1'b0;
  bit          lookup_answered = 1'b0;
  int unsigned lookup_accepted = 0;
  int          lookup_latency = 0;
  logic [31:0] lookup_response = 32'd0;
  bit          streams_held = 1'b0;

  function automatic void watch_lookup();
    if (!lookup_watch)
      return;
    for (int l = 1; l < 4; l++) begin
      if (req_valid[l] && !req_ready[l])
        streams_held = 1'b1;
      if (rsp_valid[l])
        fail($sformatf("link %s sent %h, and no request on it asks for an answer", link_name(l), rsp_data[l]));
    end

    // rsp_valid seen at this edge rose at the edge before
    if (rsp_valid[0]) begin
      if (!lookup_taken || lookup_answered) begin
        fail($sformatf("link A sent %h with no lookup waiting", rsp_data[0]));
      end else begin
        lookup_answered = 1'b1;
        lookup_latency = int'(cycle - 1 - lookup_accepted);
        lookup_response = rsp_data[0];
      end
    end

    if (req_valid[0] && req_ready[0] && req_data[0][31:29] == LOOKUP) begin
      lookup_taken = 1'b1;
      lookup_accepted = cycle;
    end
  endfunction

  // links B to D keep one slice busy, then link A sends samples of that slice and the lookup
  task automatic lookup_trial(input int trial, input int ahead, input int delay, output int latency);
    int waited;
    latency = -1;
    for (int l = 1; l < 4; l++)
      traffic[l] = SLICE_STREAM;
    wait_cycles(40 + delay);

    streams_held = 1'b0;
    lookup_taken = 1'b0;
    lookup_answered = 1'b0;
    lookup_watch = 1'b1;
    for (int k = 0; k < ahead; k++)
      queued[0].push_back(message(SAMPLE, 2'd0, stream_page(4 * (trial * MOST_AHEAD + k))));
    queued[0].push_back(message(LOOKUP, 2'd0, LOOKUP_PAGE));
    waited = 0;
    while (!lookup_answered && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    for (int l = 1; l < 4; l++)
      traffic[l] = QUIET;

    if (!lookup_taken) begin
      fail($sformatf("trial %0d: link A did not take the lookup within 400 cycles", trial));
    end else if (!lookup_answered) begin
      fail($sformatf("trial %0d: the lookup with %0d samples ahead was not answered within 400 cycles", trial, ahead));
    end else begin
      latency = lookup_latency;
      if (lookup_latency > LOOKUP_BOUND)
        fail($sformatf("trial %0d: lookup of page %h with %0d samples ahead on link A, rsp_valid rose %0d cycles after its acceptance, bound %0d",
                       trial, LOOKUP_PAGE, ahead, lookup_latency, LOOKUP_BOUND));
      if (lookup_response != message(RSP_HOME, 2'd0, LOOKUP_PAGE))
        fail($sformatf("trial %0d: lookup of page %h answered %h, expected %h", trial, LOOKUP_PAGE, lookup_response,
                       message(RSP_HOME, 2'd0, LOOKUP_PAGE)));
    end
    if (!streams_held)
      fail($sformatf("trial %0d: links B to D were never held back, so the slice was not busy", trial));

    // quiet again before the next trial
    waited = 0;
    while ((req_valid[0] || req_valid[1] || req_valid[2] || req_valid[3]) && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(40);
    lookup_watch = 1'b0;
  endtask

  task automatic test_lookup_behind_samples();
    logic [31:0] data;
    bit seen;
    int trials;
    int latency;
    int worst [MOST_AHEAD + 1];

    // power-up, configuration and the end of the sweep
    #0.1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #20.0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (3)
      @(posedge reg_clk);
    configure(13'h0A5A, 8'h12);
    reg_write(CTRL, 32'd1);
    wait_cycles(SWEEP_EDGES + 20);
    expect_register(STATUS, 32'h3, 32'h3F);

    // first touch of the page on link A
    queued[0].push_back(message(LOOKUP, 2'd0, LOOKUP_PAGE));
    wait_answer(0, 200, data, seen);
    if (!seen || data != message(RSP_HOME, 2'd0, LOOKUP_PAGE))
      fail($sformatf("first touch of page %h answered %h", LOOKUP_PAGE, data));
    wait_cycles(40);

    trials = 0;
    for (int ahead = 0; ahead <= MOST_AHEAD; ahead++)
      worst[ahead] = -1;
    for (int delay = 0; delay < 4; delay++) begin
      for (int ahead = 0; ahead <= MOST_AHEAD; ahead++) begin
        lookup_trial(trials, ahead, 2 * delay + ahead % 2, latency);
        if (latency > worst[ahead])
          worst[ahead] = latency;
        trials++;
      end
    end
    for (int ahead = 0; ahead <= MOST_AHEAD; ahead++)
      note($sformatf("longest latency with %0d samples ahead, %0d cycles in 4 trials", ahead, worst[ahead]));

    // every sample counted and nothing else installed
    expect_register(SAMPLES, sent_samples, 32'hFFFF_FFFF);
    expect_register(LOOKUPS, trials + 1, 32'hFFFF_FFFF);
    expect_register(INSTALLS, 32'd1, 32'hFFFF_FFFF);
    expect_register(STATUS, 32'h3, 32'h3F);
  endtask
