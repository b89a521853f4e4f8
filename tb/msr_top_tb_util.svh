  // run state
  string test_name;
  real watchdog_ns = 0.0;
  longint cycle = 0;
  longint ring_cycle = 0;
  int ring_low_age = 0;
  int ring_high_age = 0;
  int failures = 0;
  logic [63:0] rng_state = '0;

  // loop bounds kept in variables so that the simulator does not unroll the loops around inlined calls
  int port_count = 8;
  int lane_count = 16;

  function automatic void fail(string detail);
    if (failures == 0) begin
      $display("BENCH FAIL cycle %0d ring cycle %0d time %0.3f ns: %s", cycle, ring_cycle, $realtime, detail);
      $error("%s", detail);
    end
    failures++;
    $finish;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // random numbers
  function automatic logic [63:0] rand64();
    logic [63:0] x;
    x = rng_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    rng_state = x;
    return x * 64'h2545_f491_4f6c_dd1d;
  endfunction

  function automatic int below(int n);
    logic [63:0] r;
    r = rand64();
    if (n <= 1) return 0;
    return int'(r[62:31] % 32'(n));
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  // field access
  function automatic logic [23:0] f_conn(logic [127:0] d);
    return d[23:0];
  endfunction

  function automatic logic [13:0] f_msg(logic [127:0] d);
    return d[37:24];
  endfunction

  function automatic logic [7:0] f_index(logic [127:0] d);
    return d[45:38];
  endfunction

  function automatic logic [23:0] f_key(logic [127:0] d);
    return d[69:46];
  endfunction

  function automatic logic [57:0] f_handle(logic [127:0] d);
    return d[127:70];
  endfunction

  function automatic logic [23:0] f_cookie(logic [127:0] d);
    return d[93:70];
  endfunction

  function automatic logic [33:0] f_base(logic [127:0] d);
    return d[127:94];
  endfunction

  // slice * 2 + lane of a message
  function automatic int lane_of(logic [23:0] conn, logic [13:0] msg);
    logic [37:0] h;
    h = msg_hash(conn, msg);
    return int'({h[2:0], h[3]});
  endfunction

  function automatic int set_of(logic [23:0] conn, logic [13:0] msg);
    logic [37:0] h;
    h = msg_hash(conn, msg);
    return int'(h[9:4]);
  endfunction

  // inverse of msg_hash: the {conn, msg} that lands on a given slice, lane, set and tag
  function automatic logic [37:0] name_for(int lane, int set, logic [27:0] tag);
    logic [34:0] y;
    logic [34:0] x;
    logic [23:0] conn;
    logic [13:0] msg;
    y = {tag, 6'(set), lane[0]};
    x = y ^ (y >> 14) ^ (y >> 28);
    conn[23:3] = x[34:14];
    msg = x[13:0];
    conn[2:0] = 3'(lane >> 1) ^ conn[5:3] ^ conn[8:6] ^ conn[11:9] ^ conn[14:12] ^ conn[17:15]
              ^ conn[20:18] ^ conn[23:21];
    return {conn, msg};
  endfunction

  // records
  function automatic logic [127:0] make_hdr(logic [23:0] conn, logic [13:0] msg, logic [7:0] index,
                                            logic [23:0] key, logic [57:0] handle);
    return {handle, key, index, msg, conn};
  endfunction

  function automatic logic [127:0] make_post(logic [23:0] conn, logic [13:0] msg, logic [7:0] last,
                                             logic [23:0] key, logic [23:0] cookie, logic [33:0] base);
    return {base, cookie, key, last, msg, conn};
  endfunction

  function automatic logic [95:0] make_plc(logic [57:0] handle, logic [33:0] address, bit last, bit miss,
                                           bit duplicate, bit placed);
    return {handle, address, last, miss, duplicate, placed};
  endfunction

  function automatic logic [63:0] make_cpl(logic [23:0] conn, logic [13:0] msg, logic [23:0] cookie,
                                           logic [1:0] code);
    return {conn, msg, cookie, code};
  endfunction

  function automatic string plc_text(logic [95:0] r);
    return $sformatf("handle %h address %h last %0d miss %0d duplicate %0d placed %0d",
                     r[95:38], r[37:4], r[3], r[2], r[1], r[0]);
  endfunction

  function automatic string cpl_text(logic [63:0] c);
    return $sformatf("conn %h msg %h cookie %h code %0d", c[63:40], c[39:26], c[25:2], c[1:0]);
  endfunction

  // waits
  task automatic clocks(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic ring_clocks(int n);
    repeat (n) @(posedge ring_clk);
  endtask
