  function automatic void bench_init();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    hdr_valid = '0;
    plc_ready = '1;
    post_valid = 1'b0;
    post_data = '0;
    cpl_ready = 1'b1;
    spray_req_valid = 1'b0;
    spray_req_data = '0;
    spray_gnt_ready = 1'b1;
    spray_weight = {8{8'hff}};
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int p = 0; p < port_count; p++) begin
      hdr_data[p] = '0;
      plc_ready_pct[p] = 100;
      hdr_gap[p] = 0;
      outstanding[p] = 0;
      idle_age[p] = 0;
      hdr_accepted[p] = 0;
      grants[p] = 0;
      spray_credit[p] = '0;
    end
    cpl_ready_pct = 100;
    gnt_ready_pct = 100;
    post_gap = 0;
    spray_gap = 0;
    spray_hold = 1'b0;
    spray_background = 1'b0;
    spray_rate = 50;
    post_seq = 0;
    last_post_at = -1000;
    cpl_open = 0;
    spray_prev = 7;
    ring_ctrl = 4'hf;
    ctrl_force(4'hf);
    /*verilator unroll_disable*/
    for (int c = 0; c < 5; c++) counts[c] = '0;
    counts_clear(0.0);
    cycle = 0;
    ring_cycle = 0;
    core_fell_at = 0.0;
    core_rose_at = 0.0;
    ring_fell_at = 0.0;
    ring_rose_at = 0.0;
    core_reset_first_seen = FOREVER_NS;
    frozen_set = '0;
    rate_lane = -1;
    ring_idle_pct = 20;
    handle_counter = '0;
    tag_counter = 28'(rand64());
    key_counter = 24'(rand64());
    for (int l = 0; l < lane_count; l++)
      for (int i = 0; i < 64; i++) begin
        set_count[l][i] = 0;
        set_completing[l][i] = 0;
        set_unresolved[l][i] = 0;
      end
    watchdog_ns = 0.0;
  endfunction

  // a time half way between core clock edges, which the ring clock never hits at 0.64 ns
  task automatic at_safe_time();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic power_up();
    ring_clocks(6);
    at_safe_time();
    ring_rst_n = 1'b1;
    clocks(4);
    at_safe_time();
    rst_n = 1'b1;
    while (ring_high_age < 10 || core_high_age < 12) @(posedge clk);
  endtask

  task automatic core_reset(int n);
    at_safe_time();
    rst_n = 1'b0;
    #(n * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(int n);
    at_safe_time();
    ring_rst_n = 1'b0;
    #(n * 4.0);
    ring_rst_n = 1'b1;
  endtask

  function automatic bit core_quiet();
    for (int p = 0; p < port_count; p++)
      if (hdr_q[p].size() != 0 || outstanding[p] != 0 || hdr_valid[p]) return 1'b0;
    if (post_q.size() != 0 || post_valid) return 1'b0;
    if (spray_q.size() != 0 || spray_req_valid || gnt_exp.size() != 0) return 1'b0;
    return cpl_open == 0;
  endfunction

  task automatic wait_quiet(int limit, string what);
    int n;
    n = 0;
    while (!core_quiet()) begin
      n++;
      if (n > limit) begin
        fail($sformatf("%s: traffic still in the block after %0d cycles (outstanding %0d %0d %0d %0d %0d %0d %0d %0d, completions %0d, postings %0d)",
                       what, limit, outstanding[0], outstanding[1], outstanding[2], outstanding[3], outstanding[4],
                       outstanding[5], outstanding[6], outstanding[7], cpl_open, post_q.size()));
        return;
      end
      @(posedge clk);
    end
    clocks(4);
  endtask

  task automatic gen_drain(int limit, string what);
    int n;
    bit busy;
    gen_new = 1'b0;
    n = 0;
    busy = 1'b1;
    while (busy) begin
      busy = !core_quiet();
      for (int p = 0; p < port_count; p++) if (gen_active[p].size() != 0) busy = 1'b1;
      n++;
      if (n > limit) begin
        fail($sformatf("%s: generated messages did not complete in %0d cycles", what, limit));
        return;
      end
      if (busy) @(posedge clk);
    end
    gen_on = 1'b0;
    clocks(4);
  endtask

  task automatic ring_drain();
    int n;
    n = 0;
    while (ring_q.size() != 0 || ring_in_valid) begin
      n++;
      if (n > 1000) begin
        fail("ring frames not taken");
        return;
      end
      @(posedge ring_clk);
    end
    ring_clocks(3);
  endtask

  task automatic ring_write_ctrl(logic [3:0] value);
    ring_send(ring_frame(1, 0, below(256), 1, {28'(rand64()), value}));
    ring_drain();
  endtask

  task automatic wait_ctrl_settled();
    real latest;
    latest = 0.0;
    /*verilator unroll_disable*/
    for (int b = 0; b < 4; b++) if (ctrl_t[b] > latest) latest = ctrl_t[b];
    if (latest >= FOREVER_NS) begin
      fail("CTRL write never answered");
      return;
    end
    while ($realtime < latest) @(posedge clk);
    clocks(2);
  endtask

  task automatic ring_read_all();
    ring_send(ring_frame(0, 0, below(256), 0, '0));
    ring_send(ring_frame(0, 0, below(256), 1, '0));
    /*verilator unroll_disable*/
    for (int c = 0; c < 5; c++) ring_send(ring_frame(0, 0, below(256), 'h10 + c, 32'(rand64())));
    ring_drain();
  endtask

  function automatic logic [63:0] random_weights(int zero_pct);
    logic [63:0] w;
    for (int i = 0; i < port_count; i++) w[8*i +: 8] = chance(zero_pct) ? 8'd0 : 8'(1 + below(255));
    if (w == 0) w[8*below(8) +: 8] = 8'(1 + below(255));
    return w;
  endfunction

  function automatic void final_checks();
    for (int p = 0; p < port_count; p++)
      for (int l = 0; l < lane_count; l++)
        if (pending_hdr[p][l].size() != 0)
          fail($sformatf("port %0d lane %0d: %0d headers got no record", p, l, pending_hdr[p][l].size()));
    for (int l = 0; l < lane_count; l++)
      for (int i = 0; i < cpl_items[l].size(); i++) begin
        if (cpl_items[l][i].expected && !cpl_items[l][i].arrived)
          fail($sformatf("lane %0d: %s never left cpl", l, cpl_text(cpl_items[l][i].data)));
        if (!cpl_items[l][i].expected)
          fail($sformatf("lane %0d: completion that no header caused: %s", l, cpl_text(cpl_items[l][i].data)));
      end
    if (gnt_exp.size() != 0) fail($sformatf("%0d spray grants never given", gnt_exp.size()));
  endfunction

  // runs

  task automatic test_workload();
    int ids [9];
    int lane;
    int permille;
    longint span;
    inst_t x;
    watchdog_ns = 12000.0;
    power_up();

    // header to placement latency on the idle block, every port and slice
    for (int s = 0; s < port_count; s++) begin
      lane = 2 * s + (s % 2);
      ids[s] = post_message(lane, 5, s, 8'd31, 1'b0, 1'b0, fresh_name(lane, 5));
    end
    wait_quiet(2000, "latency postings");
    latency_max = 0;
    latency_min = 1000;
    measure_latency = 1'b1;
    for (int p = 0; p < port_count; p++)
      for (int k = 0; k < 2; k++) begin
        x = msgs[ids[(p + k) % 8]];
        push_header(p, make_hdr(x.conn, x.msg, 8'(4 * p + k), x.key, fresh_handle()), -1);
        wait_quiet(200, "latency header");
      end
    measure_latency = 1'b0;
    $display("FIGURE placement_latency_cycles %0d", latency_max);
    if (latency_max > PLC_LATENCY_LIMIT)
      fail($sformatf("placement latency %0d cycles, the limit is %0d", latency_max, PLC_LATENCY_LIMIT));
    if (latency_min != PLC_LATENCY || latency_max != PLC_LATENCY)
      fail($sformatf("placement latency %0d to %0d cycles on the idle block, expected %0d", latency_min, latency_max,
                     PLC_LATENCY));

    // lane rate: every header input offers headers of one lane, runs of 256 of one message
    lane = 11;
    /*verilator unroll_disable*/
    for (int j = 0; j < 9; j++) begin
      ids[j] = post_message(lane, 40 + j, 0, 8'd255, 1'b1, 1'b0, fresh_name(lane, 40 + j));
      x = msgs[ids[j]];
      x.expected_records = 16'd256;
      msgs[ids[j]] = x;
    end
    wait_quiet(3000, "rate postings");
    rate_lane = lane;
    rate_times = {};
    for (int p = 0; p < port_count; p++)
      for (int j = 0; j < 9; j++) begin
        x = msgs[ids[j]];
        /*verilator unroll_disable*/
        for (int i = 0; i < 32; i++) push_header(p, make_hdr(x.conn, x.msg, 8'(32 * p + i), x.key, fresh_handle()), -1);
      end
    wait_quiet(8000, "rate window");
    span = rate_times[rate_times.size() - 1] - rate_times[0] + 1;
    permille = int'((1000 * longint'(rate_times.size())) / span);
    $display("FIGURE lane_rate_permille %0d", permille);
    $display("rate window: %0d placed records in %0d cycles", rate_times.size(), span);
    if (permille < 1000) fail($sformatf("lane rate %0d permille, required 1000", permille));
    rate_lane = -1;

    // a shorter burst through each of the other slices, which also tests their placement credits
    for (int s = 0; s < port_count; s++) if (2 * s + (s % 2) != 11) burst_rate(2 * s + (s % 2), 24);
  endtask

  // every port sends its share of one message's headers back to back; the lane places one per cycle
  task automatic burst_rate(int lane, int per_port);
    int id;
    longint span;
    inst_t x;
    id = post_message(lane, 50, 0, 8'(8 * per_port - 1), 1'b1, 1'b0, fresh_name(lane, 50));
    x = msgs[id];
    x.expected_records = 16'(8 * per_port);
    msgs[id] = x;
    wait_quiet(2000, "burst posting");
    rate_lane = lane;
    rate_times = {};
    for (int p = 0; p < port_count; p++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < per_port; i++)
        push_header(p, make_hdr(x.conn, x.msg, 8'(per_port * p + i), x.key, fresh_handle()), -1);
    end
    wait_quiet(4000, "burst");
    rate_lane = -1;
    if (rate_times.size() != 8 * per_port) begin
      fail($sformatf("lane %0d: %0d of %0d burst headers placed", lane, rate_times.size(), 8 * per_port));
      return;
    end
    span = rate_times[rate_times.size() - 1] - rate_times[0] + 1;
    if (span != longint'(rate_times.size()))
      fail($sformatf("lane %0d: %0d placed records of a burst took %0d cycles", lane, rate_times.size(), span));
  endtask

  task automatic test_plc_hold();
    int ids [8][5];
    int lane;
    longint start;
    inst_t x;
    watchdog_ns = 12000.0;
    power_up();
    for (int p = 0; p < port_count; p++)
      for (int m = 0; m < 5; m++) begin
        lane = (p == 3) ? 0 : 2 * p;
        ids[p][m] = post_message(lane, (p == 3 ? 30 : 20) + m, p, 8'd255, 1'b0, 1'b0,
                                 fresh_name(lane, (p == 3 ? 30 : 20) + m));
      end
    wait_quiet(3000, "postings");
    for (int p = 0; p < port_count; p++)
      for (int m = 0; m < 5; m++) begin
        x = msgs[ids[p][m]];
        for (int i = 0; i < 256; i++) push_header(p, make_hdr(x.conn, x.msg, 8'(i), x.key, fresh_handle()), -1);
      end
    plc_ready_pct[3] = 0;
    start = cycle;
    while (outstanding[3] < PLC_QUEUE_ENTRIES && cycle - start <= 200) @(posedge clk);
    if (outstanding[3] != PLC_QUEUE_ENTRIES)
      fail($sformatf("port 3 took %0d headers with plc3_ready low, expected %0d", outstanding[3], PLC_QUEUE_ENTRIES));
    clocks(20);
    hold_port = 3;
    hold_check = 1'b1;
    while (cycle - start < 1000) @(posedge clk);
    hold_check = 1'b0;
    plc_ready_pct[3] = 100;
    wait_quiet(6000, "after the hold");

    // every placement queue full, then one record leaves at a time
    for (int p = 0; p < port_count; p++) begin
      plc_ready_pct[p] = 0;
      /*verilator unroll_disable*/
      for (int k = 0; k < PLC_QUEUE_ENTRIES + 2; k++) begin
        logic [37:0] name;
        name = fresh_name(below(16), below(64));
        push_header(p, make_hdr(name[37:14], name[13:0], 8'(k), fresh_key(), fresh_handle()), -1);
      end
    end
    start = cycle;
    while (cycle - start <= 300) begin
      bit all_full;
      all_full = 1'b1;
      for (int p = 0; p < port_count; p++) if (outstanding[p] != PLC_QUEUE_ENTRIES) all_full = 1'b0;
      if (all_full) break;
      @(posedge clk);
    end
    clocks(40);
    for (int p = 0; p < port_count; p++) begin
      if (outstanding[p] != PLC_QUEUE_ENTRIES || hdr_q[p].size() != 2)
        fail($sformatf("port %0d took %0d headers with plc%0d_ready low, expected %0d", p, outstanding[p], p,
                       PLC_QUEUE_ENTRIES));
      plc_pulse[p] = 1'b1;
      clocks(4);
    end
    for (int p = 0; p < port_count; p++) plc_ready_pct[p] = 100;
    wait_quiet(2000, "after the full queues");

    // A record of slice 7 meets a stream of slice 0 at each port in turn. Postings ahead of it in its lane
    // make it reach the port's round robin late, while the stream flows. With one other slice asking,
    // the round robin passes it after at most one grant, one cycle later than with no stream behind it.
    for (int p = 0; p < port_count; p++) begin
      int alone;
      int met;
      meet_stream(p, 1'b0, alone);
      meet_stream(p, 1'b1, met);
      if (alone < 0 || met < 0) fail($sformatf("bench: plc%0d gave no record of the watched header", p));
      if (met > alone + 1)
        fail($sformatf("plc%0d: a record took %0d cycles behind another slice's stream and %0d without it", p,
                       met, alone));
    end
  endtask

  task automatic meet_stream(int port, bit stream_after, output int latency);
    int stream;
    int single;
    logic [57:0] handle;
    inst_t s0;
    inst_t s7;
    stream = post_message(0, 40, port, stream_after ? 8'd63 : 8'd15, 1'b0, 1'b0, fresh_name(0, 40));
    single = post_message(14, 40, port, 8'd0, 1'b0, 1'b0, fresh_name(14, 40));
    wait_quiet(1000, "stream postings");
    s0 = msgs[stream];
    s7 = msgs[single];

    // repeated postings keep the watched header's lane busy while the stream starts
    /*verilator unroll_disable*/
    for (int k = 0; k < 12; k++) post_duplicate(single);
    handle = fresh_handle();
    /*verilator unroll_disable*/
    for (int i = 0; i < (stream_after ? 64 : 16); i++) begin
      if (i == 16) push_header(port, make_hdr(s7.conn, s7.msg, 8'd0, s7.key, handle), -1);
      push_header(port, make_hdr(s0.conn, s0.msg, 8'(i), s0.key, fresh_handle()), -1);
    end
    if (!stream_after) push_header(port, make_hdr(s7.conn, s7.msg, 8'd0, s7.key, handle), -1);
    watch_handle = handle;
    watch_latency = -1;
    wait_quiet(1000, "stream");
    latency = watch_latency;
    watch_handle = '1;
  endtask

  task automatic test_cpl_hold();
    int set_full [2][2];
    int lanes [2];
    longint start;
    watchdog_ns = 20000.0;
    power_up();
    lanes[0] = 4;
    lanes[1] = 13;
    gen_setup(0, 15);
    gen_lanes = {4, 13};
    gen_small_set_pct = 50;
    gen_post_pct = 30;
    /*verilator unroll_disable*/
    for (int i = 0; i < 2; i++) begin
      set_full[i][0] = post_message(lanes[i], 7, 1, 8'd255, 1'b0, 1'b1, fresh_name(lanes[i], 7));
      set_full[i][1] = post_message(lanes[i], 7, 2, 8'd255, 1'b0, 1'b1, fresh_name(lanes[i], 7));
    end
    clocks(300);
    cpl_ready_pct = 0;
    start = cycle;
    while (cycle - start < 300) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < 2; i++) begin
        if (cycle % 12 == 0 && set_open(lanes[i], 7) && set_count[lanes[i]][7] == 2) post_reject_full(lanes[i], 7);
        if (cycle % 29 == 0 && set_open(lanes[i], 7) && msgs[set_full[i][int'(cycle % 2)]].state != FREED)
          post_duplicate(set_full[i][int'(cycle % 2)]);
      end
      @(posedge clk);
    end
    cpl_ready_pct = 100;
    clocks(500);
    gen_drain(30000, "cpl_hold");
    if (gen_full_rejects < 20) fail($sformatf("bench: only %0d postings to full sets", gen_full_rejects));

    for (int s = 0; s < port_count; s++) begin
      posting_order(2 * s + 1, 2 * s);
      posting_order(2 * s, 2 * s + 1);
    end
  endtask

  // With cpl_ready low, rejects fill the blocked lane's completion queue and the completion path behind
  // it, so the next posting to that lane waits at the head of the slice's posting queue. A posting to the
  // other lane waits behind it, and a header of that posting's message must wait for it in turn.
  task automatic posting_order(int blocked, int lane);
    int column;
    int path;
    int id;
    int port;
    inst_t x;
    for (int k = 0; k < 2; k++) void'(post_message(blocked, 60, 0, 8'd255, 1'b0, 1'b0, fresh_name(blocked, 60)));
    wait_quiet(1000, "set filled");

    // The lane queue, the slice's completion credits and two entries in each merge stage down the chain
    // hold the first rejects. Three more wait in the slice's posting queue, leaving room for the two
    // postings of the other lane behind them.
    column = (blocked / 2) % 4;
    path = LANE_QUEUE_DEPTH + SLICE_QUEUE_DEPTH + (column < 2 ? 8 : column == 2 ? 6 : 4);
    cpl_ready_pct = 0;
    /*verilator unroll_disable*/
    for (int k = 0; k < path + 3; k++) post_reject_full(blocked, 60);
    id = post_message(lane, 61, 0, 8'd3, 1'b0, 1'b0, fresh_name(lane, 61));
    while (post_q.size() != 0) @(posedge clk);
    clocks(60);
    x = msgs[id];
    port = below(8);
    push_header(port, make_hdr(x.conn, x.msg, 8'd0, x.key, fresh_handle()), -1);
    clocks(100);
    if (pending_hdr[port][lane].size() != 1)
      fail($sformatf("lane %0d: a header was answered before an older posting of its lane, held behind lane %0d",
                     lane, blocked));
    cpl_ready_pct = 100;
    wait_quiet(1000, "posting order");
    x = msgs[id];
    if (x.state != LIVE || x.premiss != 0)
      fail($sformatf("lane %0d: a header sent after its posting did not find it", lane));
    for (int i = 1; i < 4; i++) push_header(port, make_hdr(x.conn, x.msg, 8'(i), x.key, fresh_handle()), -1);
    wait_quiet(1000, "posting order completion");
  endtask

  task automatic test_spray();
    longint start;
    logic [63:0] w;
    watchdog_ns = 12000.0;
    power_up();

    // port 5 loses its weight at cycle 100
    start = cycle;
    for (int i = 0; i < 400; i++) spray_q.push_back(32'(rand64()));
    while (cycle - start < 100) @(posedge clk);
    w = {8{8'hff}};
    w[47:40] = 8'd0;
    set_weights(w);
    @(posedge clk);
    for (int p = 0; p < port_count; p++) grants[p] = 0;
    wait_quiet(2000, "spray weights 255");

    // unequal weights under back-pressure
    set_weights({8'd40, 8'd0, 8'd13, 8'd8, 8'd5, 8'd3, 8'd2, 8'd1});
    clocks(2);
    for (int p = 0; p < port_count; p++) grants[p] = 0;
    gnt_ready_pct = 70;
    for (int i = 0; i < 1500; i++) spray_q.push_back(32'(rand64()));
    wait_quiet(6000, "unequal weights");
    $display("spray grants %0d %0d %0d %0d %0d %0d %0d %0d", grants[0], grants[1], grants[2], grants[3], grants[4],
             grants[5], grants[6], grants[7]);

    // weights that change while requests flow
    spray_gap = 20;
    for (int i = 0; i < 800; i++) spray_q.push_back(32'(rand64()));
    /*verilator unroll_disable*/
    for (int r = 0; r < 12; r++) begin
      set_weights(random_weights(30));
      clocks(30 + below(40));
    end
    wait_quiet(4000, "changing weights");
    spray_gap = 0;

    // every weight zero: ready falls, an offered request waits
    spray_hold = 1'b1;
    clocks(2);
    wait_quiet(200, "before zero weights");
    set_weights('0);
    clocks(4);
    spray_q.push_back(32'h5a5a_0001);
    spray_hold = 1'b0;
    clocks(60);
    set_weights(64'h0000_0700_0000_0000);
    wait_quiet(100, "weights back");

    // every weight falls to zero while requests flow
    gnt_ready_pct = 100;
    /*verilator unroll_disable*/
    for (int r = 0; r < 4; r++) begin
      set_weights(random_weights(0));
      for (int i = 0; i < 30; i++) spray_q.push_back(32'(rand64()));
      clocks(8 + r);
      set_weights('0);
      clocks(20);
    end
    set_weights(random_weights(0));
    wait_quiet(500, "weights fallen to zero");
    if (zero_weight_accepts == 0) fail("bench: no request taken while every weight was zero");

    // CTRL bit 2 clear stops the requests
    gnt_ready_pct = 100;
    set_weights(random_weights(20));
    for (int i = 0; i < 200; i++) spray_q.push_back(32'(rand64()));
    clocks(20);
    ring_write_ctrl(4'hb);
    wait_ctrl_settled();
    clocks(150);
    if (spray_q.size() == 0) fail("bench: no spray request left to offer with CTRL bit 2 clear");
    ring_write_ctrl(4'hf);
    wait_quiet(2000, "spray enabled again");
  endtask

  task automatic test_ring();
    int answers;
    int forwards;
    logic [63:0] f;
    watchdog_ns = 30000.0;
    power_up();

    // back to back requests to the node, frames for other nodes, responses
    answers = ring_answers;
    forwards = ring_forwards;
    ring_send(ring_frame(0, 0, 'h11, 'h0000, 32'h0));
    ring_send(ring_frame(1, 0, 'h12, 'h0001, 32'hffff_fff7));
    ring_send(ring_frame(0, 0, 'h13, 'h0001, 32'h0));
    ring_send(ring_frame(0, 0, 'h14, 'h0002, 32'h0));
    ring_send(ring_frame(1, 0, 'h15, 'h0000, 32'h1234_5678));
    ring_send(ring_frame(0, 0, 'h16, 'h0000, 32'h0));
    ring_send(ring_frame(1, 0, 'h17, 'h0011, 32'h0000_0055));
    ring_send(ring_frame(0, 0, 'h18, 'h0015, 32'h0));
    ring_send(ring_frame(0, 0, 'h19, 'h8001, 32'h0));
    ring_send(ring_frame(1, 0, 'h1a, 'h0001, 32'h0000_000f));
    ring_send(ring_frame(0, 0, 'h1b, 'h0001, 32'h0));
    /*verilator unroll_disable*/
    for (int c = 0; c < 5; c++) ring_send(ring_frame(0, 0, 'h20 + c, 'h0010 + c, 32'h0));
    /*verilator unroll_disable*/
    for (int hop = 1; hop < 16; hop++) ring_send(ring_frame(hop % 2, hop, 'h30 + hop, below(65536), 32'(rand64())));
    for (int i = 0; i < port_count; i++) begin
      f = rand64();
      f[1] = 1'b1;
      ring_send(f);
    end
    ring_drain();
    if (ring_answers - answers != 16 || ring_forwards - forwards != 23)
      fail($sformatf("bench: %0d answers and %0d frames sent on, expected 16 and 23", ring_answers - answers,
                     ring_forwards - forwards));

    // counter reads under traffic
    gen_setup(0, 15);
    for (int p = 0; p < port_count; p++) begin
      plc_ready_pct[p] = 70 + below(31);
      hdr_gap[p] = below(30);
    end
    cpl_ready_pct = 80;
    spray_background = 1'b1;
    ring_background = 1'b1;
    ring_idle_pct = 10;
    clocks(3000);

    // CTRL enables, one at a time, under traffic
    ring_background = 1'b0;
    ring_drain();
    ring_write_ctrl(4'he);
    wait_ctrl_settled();
    clocks(300);
    ring_write_ctrl(4'hf);
    wait_ctrl_settled();
    ring_write_ctrl(4'hd);
    wait_ctrl_settled();
    clocks(300);
    ring_write_ctrl(4'hf);
    wait_ctrl_settled();

    // counters stopped: counted outputs must not move the snapshots
    gen_on = 1'b0;
    spray_background = 1'b0;
    wait_quiet(4000, "before counters off");
    ring_write_ctrl(4'h7);
    wait_ctrl_settled();
    gen_on = 1'b1;
    spray_background = 1'b1;
    ring_background = 1'b1;
    clocks(1200);
    gen_on = 1'b0;
    spray_background = 1'b0;
    wait_quiet(4000, "before counters on");
    ring_background = 1'b0;
    ring_drain();
    ring_write_ctrl(4'hf);
    wait_ctrl_settled();
    gen_on = 1'b1;
    spray_background = 1'b1;
    ring_background = 1'b1;
    clocks(1000);
    spray_background = 1'b0;
    gen_drain(30000, "ring");
    ring_background = 1'b0;
    ring_drain();
    ring_read_all();
    if (counter_reads_checked < 200) fail($sformatf("bench: only %0d counter reads checked", counter_reads_checked));
    $display("ring: %0d answers, %0d frames sent on, %0d counter reads checked, %0d not judged", ring_answers,
             ring_forwards, counter_reads_checked, counter_reads_skipped);
  endtask

  task automatic test_ring_core_reset();
    int in_reset;
    int checked;
    watchdog_ns = 20000.0;
    power_up();
    gen_setup(0, 15);
    spray_background = 1'b1;
    ring_background = 1'b1;
    clocks(1500);

    // a long core reset with the ring busy
    in_reset = ring_core_reset_answers;
    checked = counter_reads_checked;
    at_safe_time();
    rst_n = 1'b0;
    clocks(600);
    ring_background = 1'b0;
    ring_drain();
    ring_write_ctrl(4'hb);
    ring_send(ring_frame(0, 0, 'h40, 'h0001, 32'h0));
    ring_read_all();
    ring_background = 1'b1;
    clocks(800);
    at_safe_time();
    rst_n = 1'b1;
    if (ring_core_reset_answers - in_reset < 100)
      fail($sformatf("bench: only %0d answers carried core_reset", ring_core_reset_answers - in_reset));
    if (counter_reads_checked - checked < 40)
      fail($sformatf("bench: only %0d counter reads checked in the core reset", counter_reads_checked - checked));
    if (frozen_set != 5'h1f) fail("bench: no steady counter read in the core reset");

    // CTRL written during the reset reaches the core after it
    clocks(400);
    ring_background = 1'b0;
    ring_drain();
    ring_write_ctrl(4'hf);
    wait_ctrl_settled();
    ring_background = 1'b1;
    clocks(600);
    spray_background = 1'b0;
    gen_drain(20000, "after the core reset");
    ring_background = 1'b0;
    ring_drain();
    ring_read_all();
  endtask

  // both resets at their minimum length restart the handshake from a known state
  task automatic restart_both();
    fork
      core_reset(4);
      begin
        @(posedge clk);
        #(period_ns / 4.0);
        ring_rst_n = 1'b0;
        #(16.0);
        ring_rst_n = 1'b1;
      end
    join
    while (ring_high_age < 10 || core_high_age < 12) @(posedge clk);
  endtask

  task automatic sweep_step(bit ring_domain, int k, real step_ns);
    int answers;
    logic [3:0] value;
    inst_t x;
    restart_both();
    for (int p = 0; p < port_count; p++) gen_noise_header(p);
    wait_quiet(200, "sweep headers");
    while (ring_cycle % 4 != 0) @(posedge ring_clk);
    value = 4'hf ^ (4'h1 << (k % 3));
    answers = ring_answers;
    ring_send(ring_frame(1, 0, k, 1, {28'h0, value}));
    while (ring_answers == answers) @(posedge ring_clk);
    #(0.21 + k * step_ns);
    if (ring_domain) begin
      ring_rst_n = 1'b0;
      #(16.0);
      ring_rst_n = 1'b1;
    end else begin
      rst_n = 1'b0;
      #(4.0 * period_ns);
      rst_n = 1'b1;
    end
    while (ring_high_age < 10 || core_high_age < 12) @(posedge clk);
    ring_clocks(18);
    ring_read_all();
    wait_ctrl_settled();
    for (int p = 0; p < port_count; p++) gen_noise_header(p);
    if (ring_domain || value[0]) wait_quiet(300, "sweep headers after");
  endtask

  task automatic test_resets();
    int id;
    inst_t x;
    int n;
    watchdog_ns = 60000.0;
    power_up();

    // core reset alone in mid-traffic; offers wait through it and go in the first ready cycle
    gen_setup(0, 15);
    for (int p = 0; p < port_count; p++) plc_ready_pct[p] = 80;
    spray_background = 1'b1;
    ring_background = 1'b1;
    clocks(600);
    at_safe_time();
    rst_n = 1'b0;
    clocks(8);
    for (int p = 0; p < port_count; p++) if (hdr_q[p].size() == 0) gen_noise_header(p);
    if (post_q.size() == 0) void'(post_message(6, 9, 0, 8'd3, 1'b0, 1'b0, fresh_name(6, 9)));
    spray_q.push_back(32'hc0de_0001);
    clocks(32);
    at_safe_time();
    rst_n = 1'b1;
    clocks(600);

    // ring reset alone in mid-traffic; the held frame goes in the first live cycle
    ring_reset(10);
    clocks(600);
    spray_background = 1'b0;
    gen_drain(20000, "mid-traffic resets");
    ring_background = 1'b0;
    ring_drain();

    // core reset at its minimum length still clears the slots
    for (int p = 0; p < port_count; p++) plc_ready_pct[p] = 100;
    id = post_message(9, 3, 0, 8'd7, 1'b0, 1'b0, fresh_name(9, 3));
    wait_quiet(300, "posting before the short reset");
    core_reset(4);
    while (core_high_age < 12) @(posedge clk);
    x = msgs[id];
    push_header(2, make_hdr(x.conn, x.msg, 8'd1, x.key, fresh_handle()), -1);
    wait_quiet(300, "header after the short reset");
    ring_read_all();

    // ring reset at its minimum length; the core's CTRL copy returns to its reset value
    ring_write_ctrl(4'h8);
    wait_ctrl_settled();
    /*verilator unroll_disable*/
    for (int i = 0; i < 10; i++) ready_changes[i] = 0;
    count_ready_changes = 1'b1;
    ring_reset(4);
    while (ring_high_age < 10) @(posedge clk);
    wait_ctrl_settled();
    clocks(4);
    count_ready_changes = 1'b0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 10; i++)
      if (ready_changes[i] != 1) fail($sformatf("ready %0d changed %0d times after the ring reset", i, ready_changes[i]));
    ring_read_all();

    // both at their minimum length together
    ring_write_ctrl(4'h8);
    wait_ctrl_settled();
    restart_both();
    wait_ctrl_settled();
    ring_read_all();
    for (int p = 0; p < port_count; p++) gen_noise_header(p);
    wait_quiet(300, "after both resets");

    // each domain's reset swept over a handshake round
    n = 0;
    for (int k = 0; k < sweep_core; k++) begin
      sweep_step(1'b0, k, period_ns);
      n++;
    end
    for (int k = 0; k < sweep_ring; k++) begin
      sweep_step(1'b1, k, 1.5 * period_ns);
      n++;
    end
    ring_write_ctrl(4'hf);
    wait_ctrl_settled();
    ring_read_all();
    for (int p = 0; p < port_count; p++) gen_noise_header(p);
    wait_quiet(300, "after the sweep");
    $display("resets: %0d swept resets, %0d ring answers, %0d counter reads checked", n, ring_answers,
             counter_reads_checked);
  endtask

  task automatic test_random();
    watchdog_ns = 40000.0;
    power_up();
    gen_setup(0, 15);
    spray_background = 1'b1;
    ring_background = 1'b1;
    /*verilator unroll_disable*/
    for (int phase = 0; phase < 4; phase++) begin
      for (int p = 0; p < port_count; p++) begin
        plc_ready_pct[p] = (phase == 2) ? 20 + below(40) : 50 + below(51);
        hdr_gap[p] = below(40);
      end
      cpl_ready_pct = (phase == 2) ? 30 : 50 + below(51);
      gnt_ready_pct = 40 + below(61);
      post_gap = below(40);
      spray_gap = below(60);
      gen_small_set_pct = (phase == 1) ? 80 : 30;
      gen_max_active = 2 + below(3);
      /*verilator unroll_disable*/
      for (int r = 0; r < 10; r++) begin
        set_weights(random_weights(25));
        clocks(250);
      end
    end
    spray_background = 1'b0;
    for (int p = 0; p < port_count; p++) plc_ready_pct[p] = 80;
    cpl_ready_pct = 80;
    gen_drain(30000, "random");
    ring_background = 1'b0;
    ring_drain();
    ring_read_all();
    $display("random: %0d messages completed, %0d postings to full sets, %0d counter reads checked", gen_done,
             gen_full_rejects, counter_reads_checked);
  endtask
