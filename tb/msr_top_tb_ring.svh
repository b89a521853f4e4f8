  localparam logic [31:0] RING_ID = 32'h4d53_5201;

  // frames for the upstream side to send; an entry with valid clear is an idle slot
  typedef struct packed {
    logic valid;
    logic [63:0] frame;
  } ring_slot_t;

  ring_slot_t ring_q [$];
  bit ring_background = 0;
  int ring_idle_pct = 0;

  bit judge_ring = 0;
  bit ring_live_seen = 0;
  real ring_fell_at = 0.0;
  real ring_rose_at = 0.0;
  bit ring_rose_once = 0;
  real ring_live_at = 0.0;

  // the frame the node took at the previous edge
  bit ring_taken = 0;
  bit ring_taken_sure = 0;
  logic [63:0] ring_taken_frame = '0;
  logic [3:0] ring_taken_ctrl = '0;

  // observations
  int ring_answers = 0;
  int ring_forwards = 0;
  int ring_core_reset_answers = 0;
  int counter_reads_checked = 0;
  int counter_reads_skipped = 0;
  real core_reset_first_seen = 0.0;
  logic [31:0] frozen [5] = '{default: '0};
  bit [4:0] frozen_set = 0;

  always @(negedge ring_rst_n) ring_fell_at = $realtime;
  always @(posedge ring_rst_n) ring_rose_at = $realtime;

  function automatic logic [63:0] ring_frame(int op, int hop, int tag, int address, logic [31:0] data);
    return {data, 16'(address), 8'(tag), 4'(hop), 2'b00, 2'(op)};
  endfunction

  function automatic void ring_send(logic [63:0] frame);
    ring_slot_t s;
    s.valid = 1'b1;
    s.frame = frame;
    ring_q.push_back(s);
  endfunction

  function automatic void ring_gap(int n);
    ring_slot_t s;
    s = '0;
    repeat (n) ring_q.push_back(s);
  endfunction

  // 1 while the node must see the core in reset, 0 while it must not, -1 near a change of rst_n
  function automatic int core_reset_state();
    real since;
    since = $realtime - (rst_n ? core_rose_at : core_fell_at);
    if (rst_n !== 1'b0 && rst_n !== 1'b1) return -1;
    if (since < 20.0) return -1;
    return rst_n ? 0 : 1;
  endfunction

  function automatic void check_counter(int c, logic [31:0] value, int state);
    longint t;
    longint fell;
    longint rose;
    longint window;
    bit ok;
    t = now_ps();
    fell = longint'(core_fell_at * 1000.0);
    rose = longint'(core_rose_at * 1000.0);
    window = 44_000 + longint'(period_ns * 1000.0);
    if (!counts_valid || state < 0) begin
      counter_reads_skipped++;
      return;
    end
    if (state == 1) begin
      ok = hist_has(c, value, fell - 2 * window, fell + longint'(4.0 * period_ns * 1000.0));
      if (ring_rose_once && ring_rose_at > core_fell_at && value == 0) ok = 1'b1;
      if ($realtime >= core_reset_first_seen + 16.0) begin
        if (!frozen_set[c]) begin
          frozen[c] = value;
          frozen_set[c] = 1'b1;
        end else if (value != frozen[c]) begin
          fail($sformatf("counter %0d read %0d in core reset, earlier %0d: the snapshot is not steady", c, value,
                         frozen[c]));
        end
      end
      if (!ok) fail($sformatf("counter %0d read %0d in core reset, not a count from before the reset", c, value));
    end else begin
      if (core_rose_once && $realtime < core_rose_at + 68.0)
        ok = hist_has(c, value, rose, t) || hist_has(c, value, fell - 2 * window, fell + longint'(4.0 * period_ns * 1000.0));
      else if (ring_rose_once && $realtime <= ring_live_at + 36.0)
        ok = value == 0 || hist_has(c, value, t - window, t);
      else
        ok = hist_has(c, value, t - window, t);
      if (!ok) begin
        foreach (history[i])
          if (longint'(history[i].at) > t - 3 * window)
            $display("  counter %0d = %0d from %0.3f ns", c, history[i].value[c], real'(history[i].at) / 1000.0);
        $display("  response at %0.3f ns, window from %0.3f ns", $realtime, real'(t - window) / 1000.0);
      end
      if (!ok) fail($sformatf("counter %0d read %0d, the count is %0d and held that value last at %0.2f ns, older than 10 ring cycles",
                              c, value, counts[c], hist_last_held(c, value)));
    end
    counter_reads_checked++;
  endfunction

  function automatic void check_answer(logic [63:0] f, logic [63:0] out, logic [3:0] ctrl_then);
    logic [15:0] address;
    int state;
    bit error;
    logic [31:0] data;
    address = f[31:16];
    state = core_reset_state();
    if (out[1:0] != f[1:0] + 2'd2 || out[7:4] != 4'd0 || out[15:8] != f[15:8] || out[31:16] != address)
      fail($sformatf("ring answer %h to request %h: op, hop, tag or address wrong", out, f));
    if (out[3] && $realtime < core_reset_first_seen) core_reset_first_seen = $realtime;
    if (state >= 0 && out[3] != state[0])
      fail($sformatf("ring answer %h: core_reset %0d, expected %0d", out, out[3], state));
    if (out[3]) ring_core_reset_answers++;
    ring_answers++;
    if (f[1:0] == 2'd1) begin
      if (out[63:32] != f[63:32]) fail($sformatf("ring write answer %h does not return the write data", out));
      if (out[2] != (address != 16'h0001))
        fail($sformatf("ring write answer %h: error %0d for address %h", out, out[2], address));
      if (address == 16'h0001)
        for (int b = 0; b < 4; b++) ctrl_t[b] = $realtime + 44.0 + 3.0 * period_ns;
      return;
    end
    error = 1'b0;
    data = '0;
    case (address)
      16'h0000: data = RING_ID;
      16'h0001: data = {28'h0, ctrl_then};
      16'h0010, 16'h0011, 16'h0012, 16'h0013, 16'h0014: begin
        if (out[2]) fail($sformatf("ring counter read %h answered with error", out));
        check_counter(int'(address) - 'h10, out[63:32], state);
        return;
      end
      default: error = 1'b1;
    endcase
    if (out[2] != error || out[63:32] != data)
      fail($sformatf("ring read of %h answered %h, expected error %0d data %h", address, out, error, data));
  endfunction

  function automatic void check_ring_outputs();
    logic [63:0] expected;
    if (!judge_ring) return;
    if (ring_low_age >= 4 || (ring_low_age == 0 && ring_high_age <= 3)) begin
      if (ring_out_valid || ring_out_live)
        fail($sformatf("ring node in reset: out valid %0d live %0d", ring_out_valid, ring_out_live));
      ring_live_seen = 1'b0;
      return;
    end
    if (ring_low_age > 0) return;
    if (ring_out_live && !ring_live_seen) ring_live_at = $realtime;
    if (ring_out_live) ring_live_seen = 1'b1;
    else if (ring_live_seen) fail("ring_out_live fell with the node out of reset");
    else if (ring_high_age >= 9) fail("ring_out_live not up 8 cycles after ring_rst_n rose");
    if (!ring_taken_sure) return;
    if (!ring_taken) begin
      if (ring_out_valid) fail($sformatf("ring frame %h sent with none taken", ring_out_data));
      return;
    end
    if (!ring_out_valid) begin
      fail($sformatf("ring frame %h taken and not sent on", ring_taken_frame));
      return;
    end
    if (ring_taken_frame[1]) begin
      if (ring_out_data != ring_taken_frame)
        fail($sformatf("ring response %h sent on as %h", ring_taken_frame, ring_out_data));
      ring_forwards++;
    end else if (ring_taken_frame[7:4] != 0) begin
      expected = ring_taken_frame;
      expected[7:4] = ring_taken_frame[7:4] - 4'd1;
      if (ring_out_data != expected)
        fail($sformatf("ring request %h sent on as %h, expected %h", ring_taken_frame, ring_out_data, expected));
      ring_forwards++;
    end else begin
      check_answer(ring_taken_frame, ring_out_data, ring_taken_ctrl);
    end
  endfunction

  function automatic void take_ring_input();
    logic [63:0] f;
    ring_taken = ring_in_valid && ring_out_live && judge_ring;
    ring_taken_sure = judge_ring && ring_low_age == 0;
    ring_taken_frame = ring_in_data;
    ring_taken_ctrl = ring_ctrl;
    if (!ring_taken) return;
    f = ring_in_data;
    if (ring_q.size() > 0) void'(ring_q.pop_front());
    if (ring_low_age != 0) return;
    if (f[1:0] == 2'd1 && f[7:4] == 0 && f[31:16] == 16'h0001) begin
      ring_ctrl = f[35:32];
      for (int b = 0; b < 4; b++) ctrl_change(b, f[32 + b], FOREVER_NS);
    end
  endfunction

  function automatic logic [63:0] ring_random_frame();
    int kind;
    int address;
    kind = below(100);
    if (kind < 45) begin
      address = 'h10 + below(5);
      return ring_frame(0, 0, below(256), address, 32'(rand64()));
    end else if (kind < 55) begin
      return ring_frame(0, 0, below(256), below(2), 32'(rand64()));
    end else if (kind < 60) begin
      address = chance(50) ? below(65536) : below(32);
      return ring_frame(0, 0, below(256), address, 32'(rand64()));
    end else if (kind < 64) begin
      // rewrites the value CTRL holds, upper bits set
      return ring_frame(1, 0, below(256), 1, {28'(rand64()), ring_ctrl});
    end else if (kind < 68) begin
      address = chance(50) ? 0 : 'h10 + below(8);
      return ring_frame(1, 0, below(256), address, 32'(rand64()));
    end else if (kind < 85) begin
      return ring_frame(below(2), 1 + below(15), below(256), below(65536), 32'(rand64()));
    end
    return {rand64()} | 64'h2;
  endfunction

  function automatic void drive_ring();
    ring_slot_t s;
    if (ring_in_valid && !ring_out_live) return;
    if (ring_background && ring_q.size() < 2) begin
      if (chance(ring_idle_pct)) ring_gap(1);
      else ring_send(ring_random_frame());
    end
    while (ring_q.size() > 0 && !ring_q[0].valid) begin
      void'(ring_q.pop_front());
      ring_in_valid <= 1'b0;
      return;
    end
    if (ring_q.size() > 0) begin
      s = ring_q[0];
      ring_in_valid <= 1'b1;
      ring_in_data <= s.frame;
    end else begin
      ring_in_valid <= 1'b0;
    end
  endfunction

  function automatic void ring_reset_fell();
    for (int b = 0; b < 4; b++) ctrl_change(b, 1'b1, FOREVER_NS);
  endfunction

  function automatic void ring_reset_clear();
    ring_ctrl = 4'hf;
  endfunction

  function automatic void ring_reset_rose();
    ring_rose_once = 1'b1;
    for (int b = 0; b < 4; b++)
      if (ctrl_t[b] >= FOREVER_NS) ctrl_t[b] = ring_rose_at + 48.0 + 3.0 * period_ns;
  endfunction

  always @(negedge rst_n) begin
    core_reset_first_seen = FOREVER_NS;
    frozen_set = '0;
  end

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n) begin
      ring_low_age++;
      ring_high_age = 0;
      if (ring_low_age == 1) ring_reset_fell();
      if (ring_low_age == 4) begin
        judge_ring = 1'b1;
        ring_reset_clear();
      end
    end else begin
      if (ring_low_age >= 4) ring_reset_rose();
      else if (ring_low_age > 0 && judge_ring) fail("bench: ring reset shorter than 4 ring cycles");
      ring_low_age = 0;
      ring_high_age++;
    end
    check_ring_outputs();
    take_ring_input();
    drive_ring();
  end
