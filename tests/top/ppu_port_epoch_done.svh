  // the epoch handshake at the four slice boundaries
  logic [3:0] slice_epoch_req;
  logic [3:0] slice_epoch_done;
  logic [3:0] slice_reset_n;

  assign slice_epoch_req = {dut.u_slice3.epo_req, dut.u_slice2.epo_req, dut.u_slice1.epo_req, dut.u_slice0.epo_req};
  assign slice_epoch_done = {dut.u_slice3.epo_done, dut.u_slice2.epo_done, dut.u_slice1.epo_done, dut.u_slice0.epo_done};
  assign slice_reset_n = {dut.u_slice3.rst_n, dut.u_slice2.rst_n, dut.u_slice1.rst_n, dut.u_slice0.rst_n};

  bit          epoch_watch = 1'b0;
  bit          epoch_outstanding [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int          epoch_requests [4] = '{0, 0, 0, 0};
  int          epoch_accepted [4] = '{0, 0, 0, 0};
  int          epoch_abandoned [4] = '{0, 0, 0, 0};
  bit          epoch_repeat_seen [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int          epoch_resets = 0;
  int          epoch_fall_edges = 0;
  int          epoch_release_edges = 0;
  string       epoch_label = "power-up reset";

  function automatic string epoch_edge_name();
    if (!rst_n || epoch_release_edges == 0)
      return $sformatf("clk edge %0d after rst_n fell", epoch_fall_edges);
    return $sformatf("clk edge %0d after rst_n rose", epoch_release_edges);
  endfunction

  // a request is outstanding from the edge that sees epo_req until the edge that sees epo_done, or until the slice's reset.
  // a repeated epo_req is reported once for each slice and reset
  function automatic void watch_epoch_done();
    if (!epoch_watch)
      return;
    if (!rst_n) begin
      epoch_fall_edges++;
      epoch_release_edges = 0;
    end else begin
      epoch_release_edges++;
    end

    for (int s = 0; s < 4; s++) begin
      if (slice_epoch_done[s] === 1'b1) begin
        if (epoch_outstanding[s]) begin
          epoch_outstanding[s] = 1'b0;
          epoch_accepted[s]++;
        end else begin
          fail($sformatf("%s: u_slice%0d raised epo_done at %s, with no epo_req outstanding", epoch_label, s, epoch_edge_name()));
        end
      end

      if (slice_reset_n[s] !== 1'b1) begin
        if (epoch_outstanding[s])
          epoch_abandoned[s]++;
        epoch_outstanding[s] = 1'b0;
      end else if (slice_epoch_req[s] === 1'b1) begin
        if (epoch_outstanding[s] && !epoch_repeat_seen[s]) begin
          epoch_repeat_seen[s] = 1'b1;
          fail($sformatf("%s: u_slice%0d saw epo_req again at %s, before its epo_done", epoch_label, s, epoch_edge_name()));
        end
        epoch_outstanding[s] = 1'b1;
        epoch_requests[s]++;
      end
    end
  endfunction

  // core reset offset periods after a clk edge, links quiet from its fall
  task automatic epoch_reset(input string kind, input real offset, input real length);
    @(posedge clk);
    #(offset * period_ns);
    epoch_resets++;
    epoch_label = $sformatf("core reset %0d, %s", epoch_resets, kind);
    epoch_repeat_seen = '{1'b0, 1'b0, 1'b0, 1'b0};
    rst_n = 1'b0;
    for (int l = 0; l < 4; l++)
      traffic[l] = QUIET;
    #(length);
    rst_n = 1'b1;
  endtask

  // an epoch end into samples on four links, with the core reset at the edge after the slices see epo_req
  task automatic reset_in_readout(input int round);
    repeat (3)
      @(posedge reg_clk);
    configure(13'h0200 + 13'(round), 8'h60 + 8'(round));
    reg_write(CTRL, 32'd1);
    wait_cycles(SWEEP_EDGES + 20);
    for (int l = 0; l < 4; l++)
      traffic[l] = MIXED;
    wait_cycles(200);

    // the write of EPOCH_NOW is let go during the reset, since a request still high at the release is performed again
    @(negedge reg_clk);
    reg_we = 1'b1;
    reg_addr = CTRL;
    reg_wdata = 32'd2;
    reg_req = 1'b1;
    @(posedge slice_epoch_req[0]);
    fork
      epoch_reset("in a readout", 0.3, 16.0);
      begin
        @(negedge rst_n);
        @(posedge reg_clk);
        reg_let_go();
      end
    join
  endtask

  task automatic test_epoch_done_unrequested();
    int requested;

    // power-up
    epoch_watch = 1'b1;
    #0.1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #20.0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // idle resets, before any configuration
    wait_cycles(30);
    epoch_reset("idle", 0.3, 16.0);
    wait_cycles(37);
    epoch_reset("idle", 0.7, 18.5);
    wait_cycles(300);
    epoch_reset("idle after the sweep", 0.5, 16.0);

    // resets in a copy with the links busy, each after a full epoch end
    for (int round = 0; round < 3; round++) begin
      start_swap(round);
      wait_cycles(40 + 53 * round);
      epoch_reset("in a copy with traffic on four links", 0.1 + 0.4 * round, 16.0 + 1.5 * round);
    end

    reset_in_readout(3);

    // a full epoch end, then one discarded during the copy
    start_swap(4);
    requested = epoch_accepted[0];
    reg_write(CTRL, 32'd2);
    wait_cycles(200);
    if (epoch_accepted[0] == requested)
      fail("the epoch end during the copy was not completed within 200 cycles");
    for (int l = 0; l < 4; l++)
      traffic[l] = QUIET;
    wait_cycles(100);
    epoch_reset("idle after a discarded epoch", 0.9, 17.0);
    wait_cycles(100);

    // the check must have accepted requested pulses and seen requests abandoned
    if (epoch_resets < 7)
      fail($sformatf("%0d core resets, expected at least 7", epoch_resets));
    for (int s = 0; s < 4; s++) begin
      if (epoch_accepted[s] < 5)
        fail($sformatf("u_slice%0d: %0d epo_done pulses accepted, expected at least 5", s, epoch_accepted[s]));
      if (epoch_abandoned[s] == 0)
        fail($sformatf("u_slice%0d: no epo_req was abandoned by a core reset", s));
      if (epoch_outstanding[s] || epoch_accepted[s] + epoch_abandoned[s] != epoch_requests[s])
        fail($sformatf("u_slice%0d: %0d epo_req, %0d epo_done accepted and %0d abandoned by a reset", s, epoch_requests[s],
                       epoch_accepted[s], epoch_abandoned[s]));
    end
    for (int s = 0; s < 4; s++)
      note($sformatf("u_slice%0d: %0d epo_req, %0d epo_done accepted, %0d abandoned by a reset", s, epoch_requests[s],
                     epoch_accepted[s], epoch_abandoned[s]));
    note($sformatf("%0d core resets after the power-up reset", epoch_resets));
  endtask
