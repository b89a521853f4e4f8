// random traffic over a small pool of messages
message_t pool [$];
logic [23:0] old_keys [64][$];
int next_flow_change = 0;

function automatic void build_pool(int sets_per_lane, int per_set);
  pool.delete();
  for (int i = 0; i < 64; i++) old_keys[i].delete();
  for (int lane = 0; lane < 2; lane++) begin
    for (int k = 0; k < sets_per_lane; k++) begin
      int set = int'(rnd(64));
      for (int j = 0; j < per_set; j++) pool.push_back(new_message(lane, set));
    end
  end
endfunction

function automatic logic [7:0] random_last(int long_permille);
  int r = int'(rnd(1000));
  if (r < long_permille) return 8'(rnd(256));
  if (r < 300) return 8'(rnd(16));
  return 8'(rnd(4));
endfunction

function automatic bit headers_pending_for(message_t m, logic [23:0] key);
  foreach (hdr_pending[i])
    if (hdr_pending[i].word[23:0] == m.conn && hdr_pending[i].word[37:24] == m.msg && hdr_pending[i].word[69:46] == key)
      return 1'b1;
  return 1'b0;
endfunction

// the same key is reused only once no copy of the earlier use is left to send
function automatic void random_posting(int long_permille);
  int i = int'(rnd(pool.size()));
  message_t m = pool[i];
  if (headers_pending_for(m, m.key) || chance(600)) begin
    logic [23:0] fresh;
    bit known;
    do begin
      fresh = 24'(rnd64());
      known = fresh == m.key;
      for (int k = 0; k < old_keys[i].size(); k++) if (old_keys[i][k] == fresh) known = 1'b1;
    end while (known);
    old_keys[i].push_back(m.key);
    if (old_keys[i].size() > 3) void'(old_keys[i].pop_front());
    m.key = fresh;
  end
  m.last = random_last(long_permille);
  pool[i] = m;
  post(m);
endfunction

function automatic void random_header(int stale_permille, int wrong_permille, int duplicate_permille);
  int i = int'(rnd(pool.size()));
  message_t m;
  logic [23:0] key;
  logic [255:0] bits;
  int index;
  int r;
  if (chance(850)) begin
    int start = i;
    for (int k = 0; k < pool.size(); k++) begin
      int j = (start + k) % pool.size();
      if (is_posted(pool[j])) begin
        i = j;
        break;
      end
    end
  end
  m = pool[i];
  key = posted_key(m);
  r = int'(rnd(1000));
  if (r < stale_permille) begin
    if (old_keys[i].size() > 0) key = old_keys[i][rnd(old_keys[i].size())];
  end else if (r < stale_permille + wrong_permille) begin
    key = 24'(rnd64());
  end
  bits = bits_of(m);
  index = int'(rnd(int'(m.last) + 1));
  if (chance(duplicate_permille)) begin
    index = int'(rnd(256));
  end else begin
    int start = int'(rnd(256));
    for (int k = 0; k < 256; k++) begin
      if (!bits[(start + k) % 256]) begin
        index = (start + k) % 256;
        break;
      end
    end
  end
  push_header(m, index, key);
endfunction

function automatic int flow_mode_permille(output bit hold);
  int r = int'(rnd(10));
  hold = 1'b0;
  case (r)
    0, 1, 2, 3: return 1000;
    4, 5: return 500;
    6: return 150;
    7: return 40;
    default: begin
      hold = 1'b1;
      return 1000;
    end
  endcase
endfunction

function automatic void change_flow();
  bit hold;
  next_flow_change = cycle + 50 + int'(rnd(400));
  plc_return_permille = flow_mode_permille(hold);
  plc_hold = hold;
  cpl_return_permille = flow_mode_permille(hold);
  cpl_hold = hold;
endfunction

task automatic random_traffic(int cycles, int post_permille = 80, int header_permille = 700,
                              bit vary_flow = 1'b1, int long_permille = 50,
                              int stale_permille = 40, int wrong_permille = 30, int duplicate_permille = 80);
  int end_cycle = cycle + cycles;
  next_flow_change = cycle;
  while (cycle < end_cycle) begin
    if (vary_flow && cycle >= next_flow_change) change_flow();
    if (post_pending.size() < 2 && chance(post_permille)) random_posting(long_permille);
    if (hdr_pending.size() < 3 && chance(header_permille)) random_header(stale_permille, wrong_permille, duplicate_permille);
    step();
  end
  plc_hold = 1'b0;
  cpl_hold = 1'b0;
  plc_return_permille = 1000;
  cpl_return_permille = 1000;
endtask

task automatic test_random(int cycles);
  build_pool(3, 4);
  random_traffic(cycles);
  wait_idle(20000);
  require_outcomes(OUT_PLACED, OUT_REPOSTED);
endtask

// throughput of one lane, fed with runs of 256 headers of one message
task automatic lane_rate(int lane, int messages, int window, output int figure);
  message_t m [$];
  int order [256];
  int completions;
  int count_before;
  int window_start;
  int placed_in_window;

  for (int k = 0; k < messages; k++) begin
    m.push_back(new_message(lane, k * 4 + int'(rnd(4))));
    m[k].last = 8'd255;
    post(m[k], 0, OUT_STORED);
  end
  wait_idle();
  completions = cpl_taken;

  for (int k = 0; k < messages; k++) begin
    for (int i = 0; i < 256; i++) order[i] = i;
    for (int i = 255; i > 0; i--) begin
      int j = int'(rnd(i + 1));
      int t = order[i];
      order[i] = order[j];
      order[j] = t;
    end
    for (int i = 0; i < 256; i++) push_header(m[k], order[i], m[k].key, 0, i == 255 ? OUT_LAST : OUT_PLACED);
  end

  count_before = placed_by_lane[lane];
  while (placed_by_lane[lane] == count_before) step();

  // the window starts well inside the stream and ends before it runs dry
  window_start = cycle + 32;
  while (cycle < window_start - 1) step();
  count_before = placed_by_lane[lane];
  while (cycle < window_start + window - 1) step();
  placed_in_window = placed_by_lane[lane] - count_before;
  if (hdr_pending.size() == 0) fail("bench: headers ran out before the end of the window");

  wait_idle(10000);
  if (cpl_taken - completions != messages)
    fail($sformatf("%0d completions for %0d messages", cpl_taken - completions, messages));
  figure = 1000 * placed_in_window / window;
  $display("lane %0d placed %0d headers in %0d cycles", lane, placed_in_window, window);
endtask

// mixed headers of both lanes and no posting give one record every cycle
task automatic mixed_rate(int window);
  message_t m [$];
  message_t absent;
  int count_before;
  int window_start;
  int taken;

  for (int k = 0; k < 16; k++) begin
    m.push_back(new_message(k % 2, 40 + k / 2));
    m[k].last = 8'd63;
    post(m[k], 0, OUT_STORED);
  end
  absent = new_message(0, 40);
  wait_idle();
  for (int i = 0; i < window + 300; i++) begin
    int k = int'(rnd(16));
    int r = int'(rnd(100));
    if (r < 70) push_header(m[k], int'(rnd(64)), m[k].key);
    else if (r < 80) push_header(m[k], 64 + int'(rnd(192)), m[k].key);
    else if (r < 90) push_header(m[k], int'(rnd(64)), m[k].key ^ 24'h000800);
    else push_header(absent, int'(rnd(256)), absent.key);
  end

  count_before = plc_taken;
  while (plc_taken == count_before) step();
  window_start = cycle + 32;
  while (cycle < window_start - 1) step();
  count_before = plc_taken;
  while (cycle < window_start + window - 1) step();
  taken = plc_taken - count_before;
  if (hdr_pending.size() == 0) fail("bench: headers ran out before the end of the window");
  $display("mixed headers: %0d placement records in %0d cycles", taken, window);
  if (taken != window) fail($sformatf("mixed headers of both lanes gave %0d placement records in %0d cycles", taken, window));
  wait_idle(10000);
  foreach (m[k]) settle(m[k]);
endtask

task automatic test_workload();
  int first = LANES == 2 ? int'(rnd(2)) : 0;
  int figure;
  int other;

  lane_rate(first, 12, 2304, figure);
  if (LANES == 2) begin
    lane_rate(1 - first, 12, 2304, other);
    if (other < figure) figure = other;
  end
  $display("FIGURE lane_rate_permille %0d", figure);
  if (figure < 1000) fail($sformatf("lane rate %0d permille, 1000 required", figure));
  mixed_rate(1024);
endtask

// headers of other messages between two headers of one message
message_t filler [4];
int filler_index [4];

localparam int FILL_SAME_SET = 0;
localparam int FILL_SAME_LANE = 1;
localparam int FILL_OTHER_LANE = 2;
localparam int FILL_MISSING = 3;

function automatic void fill(int kind, int at, int count);
  for (int k = 0; k < count; k++) begin
    push_header(filler[kind], filler_index[kind] % 256, filler[kind].key, at + k, OUT_ANY, 1'b1);
    filler_index[kind]++;
  end
endfunction

task automatic settle(message_t m);
  wait_idle();
  if (is_posted(m)) begin
    complete(m);
    wait_idle();
  end
endtask

task automatic test_bypass(int lane);
  localparam int SET = 5;
  message_t s;
  message_t n;
  message_t o;
  message_t x;
  int t;

  filler[FILL_SAME_SET] = new_message(lane, SET);
  filler[FILL_SAME_LANE] = new_message(lane, SET + 1);
  filler[FILL_OTHER_LANE] = new_message(1 - lane, LANES == 2 ? SET : SET + 2);
  filler[FILL_MISSING] = new_message(lane, SET);
  for (int k = 0; k < 3; k++) begin
    filler[k].last = 8'd255;
    post(filler[k], 0, OUT_STORED);
  end
  filler_index = '{0, 0, 0, 0};
  wait_idle();

  // an isolated header
  s = new_message(lane, SET);
  s.last = 8'd3;
  post(s, 0, OUT_STORED);
  wait_idle();
  hdr(s, 1, next_cycle() + 1, OUT_PLACED);
  wait_idle();
  $display("isolated header: placement record %0d cycles after the header", plc_latency);
  if (plc_latency > 13) fail($sformatf("an isolated header took %0d cycles to its placement record", plc_latency));
  settle(s);

  for (int d = 1; d <= 4; d++) begin
    for (int kind = 0; kind < 4; kind++) begin
      // second copy of one packet
      s = new_message(lane, SET);
      s.last = 8'd7;
      post(s, 0, OUT_STORED);
      wait_idle();
      t = next_cycle() + 1;
      hdr(s, 2, t, OUT_PLACED);
      fill(kind, t + 1, d - 1);
      hdr(s, 2, t + d, OUT_DUPLICATE);
      settle(s);

      // two packets, completion, then a late copy
      s = new_message(lane, SET);
      s.last = 8'd1;
      post(s, 0, OUT_STORED);
      wait_idle();
      t = next_cycle() + 1;
      hdr(s, 0, t, OUT_PLACED);
      fill(kind, t + 1, d - 1);
      hdr(s, 1, t + d, OUT_LAST);
      fill(kind, t + d + 1, d - 1);
      hdr(s, 0, t + 2 * d, OUT_MISS);
      settle(s);

      // completion by the first packet, sent second
      s = new_message(lane, SET);
      s.last = 8'd1;
      post(s, 0, OUT_STORED);
      wait_idle();
      t = next_cycle() + 1;
      hdr(s, 1, t, OUT_PLACED);
      fill(kind, t + 1, d - 1);
      hdr(s, 0, t + d, OUT_LAST);
      settle(s);

      // different packets, then a wrong key after and before
      s = new_message(lane, SET);
      s.last = 8'd7;
      post(s, 0, OUT_STORED);
      wait_idle();
      t = next_cycle() + 1;
      hdr(s, 3, t, OUT_PLACED);
      fill(kind, t + 1, d - 1);
      hdr(s, 4, t + d, OUT_PLACED);
      fill(kind, t + d + 1, d - 1);
      push_header(s, 3, s.key ^ 24'h000100, t + 2 * d, OUT_MISS, 1'b1);
      wait_idle();
      t = next_cycle() + 1;
      push_header(s, 5, s.key ^ 24'h800000, t, OUT_MISS, 1'b1);
      fill(kind, t + 1, d - 1);
      hdr(s, 5, t + d, OUT_PLACED);
      settle(s);
    end
  end

  // back-to-back copies and a whole message back to back
  s = new_message(lane, SET);
  s.last = 8'd3;
  post(s, 0, OUT_STORED);
  wait_idle();
  t = next_cycle() + 1;
  hdr(s, 1, t, OUT_PLACED);
  hdr(s, 1, t + 1, OUT_DUPLICATE);
  hdr(s, 1, t + 2, OUT_DUPLICATE);
  hdr(s, 1, t + 3, OUT_DUPLICATE);
  hdr(s, 0, t + 4, OUT_PLACED);
  hdr(s, 2, t + 5, OUT_PLACED);
  hdr(s, 3, 0, OUT_LAST);
  hdr(s, 3, 0, OUT_MISS);
  settle(s);

  s = new_message(lane, SET);
  s.last = 8'd5;
  post(s, 0, OUT_STORED);
  wait_idle();
  t = next_cycle() + 1;
  for (int i = 0; i < 5; i++) hdr(s, i, t + i, OUT_PLACED);
  hdr(s, 5, t + 5, OUT_LAST);
  hdr(s, 0, 0, OUT_MISS);
  settle(s);

  // two messages of one set completing back to back, then the set posted again
  s = new_message(lane, SET + 3);
  n = new_message(lane, SET + 3);
  s.last = 8'd2;
  n.last = 8'd2;
  post(s, 0, OUT_STORED);
  post(n, 0, OUT_STORED);
  wait_idle();
  t = next_cycle() + 1;
  for (int i = 0; i < 3; i++) begin
    hdr(s, i, t + 2 * i, i == 2 ? OUT_LAST : OUT_PLACED);
    hdr(n, i, t + 2 * i + 1, i == 2 ? OUT_LAST : OUT_PLACED);
  end
  s = new_message(lane, SET + 3);
  n = new_message(lane, SET + 3);
  o = new_message(lane, SET + 3);
  s.last = 8'd0;
  post(s, t + 6, OUT_STORED);
  post(n, t + 7, OUT_STORED);
  post(o, t + 8, OUT_FULL);
  hdr(s, 0, t + 9, OUT_LAST);
  wait_idle();
  settle(n);

  // a posting followed by headers of its message and of another message of the set
  for (int occupied = 0; occupied < 2; occupied++) begin
    for (int pattern = 0; pattern < 8; pattern++) begin
      for (int finish = 0; finish < 2; finish++) begin
        string shape;
        int m_count = 0;
        int m_index = 0;
        int n_index = 0;
        case (pattern)
          0: shape = "MNM";
          1: shape = "NMN";
          2: shape = "NNM";
          3: shape = "MMN";
          4: shape = "OMN";
          5: shape = "MON";
          6: shape = "MMM";
          default: shape = "NOM";
        endcase
        for (int k = 0; k < 3; k++) if (shape[k] == "M") m_count++;
        o = new_message(lane, occupied != 0 ? SET + 4 : SET + 5);
        o.last = 8'd3;
        post(o, 0, OUT_STORED);
        wait_idle();
        s = new_message(lane, SET + 4);
        n = new_message(lane, SET + 4);
        s.last = 8'(finish != 0 ? m_count : m_count + 1);
        t = next_cycle() + 1;
        post(s, t, OUT_STORED);
        hdr(s, m_index, t, OUT_PLACED);
        m_index++;
        for (int k = 0; k < 3; k++) begin
          if (shape[k] == "M") begin
            hdr(s, m_index, t + 1 + k, (finish != 0 && m_index == m_count) ? OUT_LAST : OUT_PLACED);
            m_index++;
          end else if (shape[k] == "N") begin
            hdr(n, n_index, t + 1 + k, OUT_MISS);
            n_index++;
          end else begin
            hdr(o, k, t + 1 + k, OUT_PLACED);
          end
        end
        settle(s);
        settle(o);
      end
    end
  end

  // a second posting into the set right behind the first
  for (int occupied = 0; occupied < 2; occupied++) begin
    o = new_message(lane, occupied != 0 ? SET + 4 : SET + 5);
    o.last = 8'd3;
    post(o, 0, OUT_STORED);
    wait_idle();
    s = new_message(lane, SET + 4);
    n = new_message(lane, SET + 4);
    s.last = 8'd3;
    n.last = 8'd3;
    t = next_cycle() + 1;
    post(s, t, OUT_STORED);
    post(n, t + 1, occupied != 0 ? OUT_FULL : OUT_STORED);
    hdr(s, 0, t + 1, OUT_PLACED);
    hdr(n, 0, t + 2, occupied != 0 ? OUT_MISS : OUT_PLACED);
    hdr(n, 1, t + 3, occupied != 0 ? OUT_MISS : OUT_PLACED);
    hdr(s, 1, t + 4, OUT_PLACED);
    settle(s);
    settle(n);
    settle(o);
  end

  // a header frees a way and a posting follows at distances 0 to 3
  for (int d = 0; d <= 3; d++) begin
    x = new_message(lane, SET + 6);
    o = new_message(lane, SET + 6);
    x.last = 8'd0;
    o.last = 8'd3;
    post(x, 0, OUT_STORED);
    post(o, 0, OUT_STORED);
    wait_idle();
    s = new_message(lane, SET + 6);
    s.last = 8'd0;
    t = next_cycle() + 1;
    hdr(x, 0, t, OUT_LAST);
    post(s, t + d, d == 0 ? OUT_FULL : OUT_STORED);
    hdr(s, 0, t + d + 1, d == 0 ? OUT_MISS : OUT_LAST);
    hdr(o, 0, t + d + 2, OUT_PLACED);
    settle(o);
  end

  // a rejected posting followed by headers
  s = new_message(lane, SET + 7);
  s.last = 8'd3;
  post(s, 0, OUT_STORED);
  wait_idle();
  n = s;
  n.key = s.key ^ 24'h0f0f0f;
  t = next_cycle() + 1;
  post(n, t, OUT_REPOSTED);
  hdr(s, 0, t + 1, OUT_PLACED);
  hdr(n, 1, t + 2, OUT_MISS);
  hdr(s, 1, t + 3, OUT_PLACED);
  settle(s);

  o = new_message(lane, SET + 7);
  x = new_message(lane, SET + 7);
  s = new_message(lane, SET + 7);
  o.last = 8'd3;
  x.last = 8'd3;
  s.last = 8'd0;
  post(o, 0, OUT_STORED);
  post(x, 0, OUT_STORED);
  wait_idle();
  t = next_cycle() + 1;
  post(s, t, OUT_FULL);
  hdr(s, 0, t + 1, OUT_MISS);
  hdr(x, 0, t + 2, OUT_PLACED);
  hdr(s, 0, t + 3, OUT_MISS);
  settle(o);
  settle(x);

  // a header just ahead of its posting, and in the posting's cycle
  s = new_message(lane, SET + 8);
  s.last = 8'd1;
  t = next_cycle() + 1;
  hdr(s, 0, t, OUT_MISS);
  post(s, t + 1, OUT_STORED);
  hdr(s, 0, t + 1, OUT_PLACED);
  hdr(s, 1, t + 2, OUT_LAST);
  wait_idle();

  for (int k = 0; k < 3; k++) settle(filler[k]);
endtask

// rejects, lengths and completion back-pressure
task automatic test_posting();
  message_t a;
  message_t b;
  message_t c;
  message_t d;
  message_t e;
  message_t f;
  message_t g;
  message_t h;
  message_t j [4];
  message_t x;
  message_t y;
  message_t z;
  int order [256];
  int cpl_before;
  int post_before;
  int plc_before;
  int hdr_before;
  int t;
  message_t stream [$];

  // set full, other sets and the other lane unaffected
  a = new_message(0, 12);
  b = new_message(0, 12);
  c = new_message(0, 12);
  d = new_message(0, 13);
  e = new_message(1, 12);
  a.last = 8'd7;
  b.last = 8'd7;
  c.last = 8'd3;
  d.last = 8'd3;
  e.last = 8'd3;
  post(a, 0, OUT_STORED);
  post(b, 0, OUT_STORED);
  post(c, 0, OUT_FULL);
  post(d, 0, OUT_STORED);
  post(e, 0, LANES == 2 ? OUT_STORED : OUT_FULL);
  wait_idle();
  hdr(a, 0, 0, OUT_PLACED);
  hdr(b, 0, 0, OUT_PLACED);
  hdr(c, 0, 0, OUT_MISS);
  hdr(d, 0, 0, OUT_PLACED);
  hdr(e, 0, 0, LANES == 2 ? OUT_PLACED : OUT_MISS);
  wait_idle();

  // duplicate posting, also into a full set
  x = a;
  x.key = a.key ^ 24'h5a5a5a;
  x.last = 8'd1;
  post(x, 0, OUT_REPOSTED);
  post(b, 0, OUT_REPOSTED);
  post(c, 0, OUT_FULL);
  hdr(a, 1, 0, OUT_PLACED);
  push_header(a, 2, x.key, 0, OUT_MISS);
  hdr(a, 2, 0, OUT_PLACED);
  wait_idle();

  // a freed way is taken by the next posting
  complete(a);
  wait_idle();
  post(c, 0, OUT_STORED);
  hdr(c, 1, 0, OUT_PLACED);
  wait_idle();
  settle(b);
  settle(c);
  settle(d);
  settle(e);

  // index at and past the length
  f = new_message(0, 14);
  f.last = 8'd9;
  post(f, 0, OUT_STORED);
  wait_idle();
  hdr(f, 9, 0, OUT_PLACED);
  hdr(f, 10, 0, OUT_DUPLICATE);
  hdr(f, 100, 0, OUT_DUPLICATE);
  hdr(f, 255, 0, OUT_DUPLICATE);
  wait_idle();
  for (int i = 0; i < 9; i++) hdr(f, i, 0, i == 8 ? OUT_LAST : OUT_PLACED);
  wait_idle();

  // one packet
  g = new_message(1, 14);
  g.last = 8'd0;
  post(g, 0, OUT_STORED);
  hdr(g, 1, 0, OUT_DUPLICATE);
  hdr(g, 0, 0, OUT_LAST);
  hdr(g, 0, 0, OUT_MISS);
  wait_idle();

  // 256 packets with copies among them
  h = new_message(0, 15);
  h.last = 8'd255;
  post(h, 0, OUT_STORED);
  for (int i = 0; i < 256; i++) order[i] = i;
  for (int i = 255; i > 0; i--) begin
    int k = int'(rnd(i + 1));
    int t = order[i];
    order[i] = order[k];
    order[k] = t;
  end
  for (int i = 0; i < 256; i++) begin
    hdr(h, order[i], 0, i == 255 ? OUT_LAST : OUT_PLACED);
    if (i % 37 == 5) hdr(h, order[i], 0, OUT_DUPLICATE);
  end
  wait_idle();

  // full sets for rejects in both lanes
  for (int k = 0; k < 4; k++) begin
    j[k] = new_message(k / 2, 16 + k / 2);
    j[k].last = 8'd255;
    post(j[k], 0, OUT_STORED);
  end
  wait_idle();

  // lane queue fills with rejects while completion credits are withheld
  cpl_hold = 1'b1;
  cpl_before = cpl_taken;
  post_before = post_returned;
  for (int k = 0; k < 14; k++) begin
    x = new_message(0, 16);
    post(k % 3 == 0 ? j[k % 2] : x, 0, k % 3 == 0 ? OUT_REPOSTED : OUT_FULL);
  end
  step(200);
  if (cpl_taken - cpl_before != 6)
    fail($sformatf("%0d completions without credits returned, 6 expected", cpl_taken - cpl_before));
  if (post_returned - post_before != 14)
    fail($sformatf("%0d postings taken into a lane whose completion queue holds 8, 14 expected", post_returned - post_before));

  // a header of the blocked lane holds the other lane's header behind it
  if (LANES == 2) begin
    plc_before = plc_taken;
    hdr_before = hdr_returned;
    hdr(j[2], 0, 0, OUT_PLACED);
    step(60);
    if (plc_taken - plc_before != 1) fail("a header of the free lane was not served while the other lane was blocked");
    plc_before = plc_taken;
    hdr_before = hdr_returned;
    hdr(j[0], 0, 0, OUT_PLACED);
    hdr(j[2], 1, 0, OUT_PLACED);
    step(200);
    if (plc_taken != plc_before) fail("a header was served while the head of the header queue could not enter its lane");
    if (hdr_returned != hdr_before) fail("a header entered a lane whose completion queue was full");
  end

  // more rejects of both lanes, held for a long time
  for (int k = 0; k < 24; k++) begin
    x = new_message(k % 2, 16 + k % 2);
    post(k % 4 == 1 ? j[k % 2 + 2 * (k % 2)] : x, 0, OUT_ANY);
  end
  for (int k = 0; k < 10; k++) hdr(j[3], 10 + k, 0, OUT_PLACED);
  step(1500);
  if (cpl_taken - cpl_before != 6) fail("completions left the slice without credits");
  cpl_return_permille = 300;
  cpl_hold = 1'b0;
  wait_idle(5000);
  cpl_return_permille = 1000;

  // the rejected messages' sets still work
  for (int k = 0; k < 4; k++) hdr(j[k], 200, 0, OUT_PLACED);
  wait_idle();

  // completions and rejects of one lane in operation order
  z = new_message(0, 18);
  z.last = 8'd0;
  y = new_message(0, 18);
  y.last = 8'd0;
  cpl_hold = 1'b1;
  t = next_cycle() + 1;
  post(z, t, OUT_STORED);
  post(y, t + 2, OUT_STORED);
  post(z, t + 4, OUT_REPOSTED);
  hdr(z, 0, t + 6, OUT_LAST);
  post(x, t + 8, OUT_ANY);
  post(y, t + 10, OUT_REPOSTED);
  hdr(y, 0, t + 12, OUT_LAST);
  post(y, t + 14, OUT_STORED);
  step(100);
  cpl_hold = 1'b0;
  wait_idle();
  settle(y);
  for (int k = 0; k < 4; k++) settle(j[k]);

  // a posting costs two lane cycles
  for (int lane = 0; lane < 2; lane++) begin
    stream.delete();
    for (int k = 0; k < 40; k++) begin
      stream.push_back(new_message(lane, 24 + k));
      stream[k].last = 8'd0;
      post(stream[k], 0, OUT_STORED);
    end
    t = cycle + 10;
    while (cycle < t - 1) step();
    post_before = post_returned;
    while (cycle < t + 39) step();
    if (post_returned - post_before < 19 || post_returned - post_before > 21)
      fail($sformatf("%0d postings of one lane taken in 40 cycles, 20 expected", post_returned - post_before));
    wait_idle();
    foreach (stream[k]) hdr(stream[k], 0, 0, OUT_LAST);
    wait_idle();
  end
endtask

// completion, late copies and reuse of a message id
task automatic reuse_directed(int lane);
  message_t a;
  message_t b;
  message_t o;
  message_t old;
  int t;

  filler[FILL_OTHER_LANE] = new_message(1 - lane, 21);
  filler[FILL_OTHER_LANE].last = 8'd255;
  post(filler[FILL_OTHER_LANE], 0, OUT_STORED);
  filler_index[FILL_OTHER_LANE] = 0;

  // late copy after the completion, at distances 1 to 4
  for (int d = 1; d <= 4; d++) begin
    a = new_message(lane, 20);
    a.last = 8'd1;
    post(a, 0, OUT_STORED);
    wait_idle();
    t = next_cycle() + 1;
    hdr(a, 0, t, OUT_PLACED);
    hdr(a, 1, t + 1, OUT_LAST);
    fill(FILL_OTHER_LANE, t + 2, d - 1);
    hdr(a, 1, t + 1 + d, OUT_MISS);
    hdr(a, 0, t + 2 + d, OUT_MISS);
    wait_idle();
  end

  // the freed slot posted again while old headers are in flight
  for (int d = 0; d < 3; d++) begin
    for (int same = 0; same < 2; same++) begin
      o = new_message(lane, 20);
      o.last = 8'd7;
      a = new_message(lane, 20);
      a.last = 8'd2;
      post(o, 0, OUT_STORED);
      post(a, 0, OUT_STORED);
      wait_idle();
      old = a;
      if (same != 0) begin
        b = a;
        b.key = a.key ^ 24'h00ff00;
      end else begin
        b = new_message(lane, 20);
      end
      b.last = 8'd1;
      t = next_cycle() + 1;
      hdr(a, 0, t, OUT_PLACED);
      hdr(a, 1, t + 1, OUT_PLACED);
      hdr(a, 2, t + 2, OUT_LAST);
      post(b, t + 2 + d, d != 0 ? OUT_STORED : same != 0 ? OUT_REPOSTED : OUT_FULL);
      push_header(old, 0, old.key, t + 3, OUT_MISS, 1'b1);
      push_header(old, 1, old.key, t + 4, OUT_MISS, 1'b1);
      hdr(b, 0, t + 5, d == 0 ? OUT_MISS : OUT_PLACED);
      hdr(o, 0, t + 6, OUT_PLACED);
      push_header(old, 2, old.key, t + 7, OUT_MISS, 1'b1);
      hdr(b, 1, t + 8, d == 0 ? OUT_MISS : OUT_LAST);
      settle(o);
    end
  end

  // a wrong key changes nothing
  a = new_message(lane, 22);
  a.last = 8'd1;
  post(a, 0, OUT_STORED);
  t = next_cycle() + 4;
  push_header(a, 0, a.key ^ 24'h000001, t, OUT_MISS, 1'b1);
  hdr(a, 0, t + 1, OUT_PLACED);
  push_header(a, 1, a.key ^ 24'h400000, t + 2, OUT_MISS, 1'b1);
  hdr(a, 0, t + 3, OUT_DUPLICATE);
  hdr(a, 1, t + 4, OUT_LAST);
  wait_idle();

  // late copies miss once the id is reused with a new key
  old = a;
  a.key = old.key + 24'd1;
  a.last = 8'd1;
  post(a, 0, OUT_STORED);
  push_header(old, 0, old.key, 0, OUT_MISS);
  hdr(a, 0, 0, OUT_PLACED);
  push_header(old, 1, old.key, 0, OUT_MISS);
  hdr(a, 1, 0, OUT_LAST);
  wait_idle();

  // the id reused with the same key once every copy was delivered
  a.last = 8'd2;
  post(a, 0, OUT_STORED);
  hdr(a, 0, 0, OUT_PLACED);
  hdr(a, 1, 0, OUT_PLACED);
  hdr(a, 1, 0, OUT_DUPLICATE);
  hdr(a, 2, 0, OUT_LAST);
  wait_idle();

  // reposting a message that is still posted
  a.last = 8'd1;
  post(a, 0, OUT_STORED);
  old = a;
  a.key = a.key ^ 24'h123456;
  post(a, 0, OUT_REPOSTED);
  push_header(old, 0, old.key, 0, OUT_PLACED);
  push_header(old, 1, old.key, 0, OUT_LAST);
  wait_idle();
  settle(filler[FILL_OTHER_LANE]);
endtask

task automatic test_reuse();
  for (int lane = 0; lane < 2; lane++) reuse_directed(lane);

  // many short messages reused under the reuse rule
  build_pool(2, 3);
  random_traffic(3000, 250, 800, 1'b1, 0, 150, 30, 60);
  wait_idle(20000);
endtask

// messages whose hashes differ only in the lane bit
task automatic test_alias();
  logic [27:0] tag = {16'(rnd64()), 12'hfff};
  int set = int'(rnd(64));
  message_t a = message_of_hash({tag, 6'(set), 1'b0, slice_id});
  message_t b = message_of_hash({tag, 6'(set), 1'b1, slice_id});
  message_t c = message_of_hash({tag ^ 28'h0000001, 6'(set), 1'b0, slice_id});
  message_t d = message_of_hash({tag ^ 28'h0000001, 6'(set), 1'b1, slice_id});
  message_t e = message_of_hash({tag ^ 28'h8000000, 6'(set ^ 1), 1'b0, slice_id});
  message_t f = message_of_hash({tag ^ 28'h8000000, 6'(set ^ 1), 1'b1, slice_id});

  // same key, own buffers
  a.last = 8'd7;
  b.last = 8'd7;
  b.key = a.key;
  post(a, 0, OUT_STORED);
  post(b, 0, OUT_STORED);
  wait_idle();
  for (int i = 0; i < 8; i++) begin
    hdr(a, i, 0, i == 7 ? OUT_LAST : OUT_PLACED);
    hdr(b, i, 0, i == 7 ? OUT_LAST : OUT_PLACED);
    if (i == 3) begin
      hdr(a, 3, 0, OUT_DUPLICATE);
      hdr(b, 3, 0, OUT_DUPLICATE);
    end
  end
  hdr(a, 0, 0, OUT_MISS);
  wait_idle();

  // one of the pair posted
  a.last = 8'd3;
  post(a, 0, OUT_STORED);
  wait_idle();
  hdr(b, 0, 0, OUT_MISS);
  hdr(a, 0, 0, OUT_PLACED);
  hdr(b, 1, 0, OUT_MISS);
  wait_idle();

  // a third and fourth message of the set
  b.last = 8'd3;
  c.last = 8'd0;
  d.last = 8'd0;
  post(b, 0, OUT_STORED);
  post(c, 0, LANES == 2 ? OUT_STORED : OUT_FULL);
  post(d, 0, LANES == 2 ? OUT_STORED : OUT_FULL);
  wait_idle();
  hdr(c, 0, 0, LANES == 2 ? OUT_LAST : OUT_MISS);
  hdr(d, 0, 0, LANES == 2 ? OUT_LAST : OUT_MISS);
  wait_idle();
  settle(a);
  settle(b);

  // a pair with different keys
  e.last = 8'd2;
  f.last = 8'd2;
  f.key = e.key ^ 24'h000010;
  post(e, 0, OUT_STORED);
  post(f, 0, OUT_STORED);
  push_header(e, 0, f.key, 0, OUT_MISS);
  push_header(f, 0, e.key, 0, OUT_MISS);
  for (int i = 0; i < 3; i++) begin
    hdr(f, i, 0, i == 2 ? OUT_LAST : OUT_PLACED);
    hdr(e, i, 0, i == 2 ? OUT_LAST : OUT_PLACED);
  end
  wait_idle();
endtask

function automatic bit alternates(ref int log [$], input int count);
  if (log.size() < count) return 1'b0;
  for (int i = 1; i < count; i++) if (log[i] == log[i - 1]) return 1'b0;
  return 1'b1;
endfunction

function automatic string log_text(ref int log [$]);
  string text = "";
  foreach (log[i]) text = {text, $sformatf("%0d", log[i])};
  return text;
endfunction

// credits withheld and released in patterns
task automatic test_backpressure();
  message_t a;
  message_t b;
  message_t full [4];
  message_t x;
  int cpl_before;

  a = new_message(0, 8);
  b = new_message(1, LANES == 2 ? 8 : 9);
  a.last = 8'd255;
  b.last = 8'd255;
  post(a, 0, OUT_STORED);
  post(b, 0, OUT_STORED);
  wait_idle();

  // admission stops with the placement queue full and resumes
  for (int lane = 0; lane < LANES; lane++) plc_admission(lane);

  // round robin between the lanes' placement records
  if (LANES == 2) begin
    plc_hold = 1'b1;
    for (int i = 0; i < 60; i++) complete_one(i % 2 == 0 ? a : b, 60 + i / 2);
    step(300);
    plc_lane_log.delete();
    plc_hold = 1'b0;
    while (plc_lane_log.size() < 16) step();
    if (!alternates(plc_lane_log, 16))
      fail({"placement records of two full lanes did not alternate: lanes ", log_text(plc_lane_log)});
    wait_idle();
  end

  // rejects held back in the completion queues, then round robin
  for (int k = 0; k < 4; k++) begin
    full[k] = new_message(k / 2, LANES == 2 ? 30 : 30 + k / 2);
    full[k].last = 8'd3;
    post(full[k], 0, OUT_STORED);
  end
  wait_idle();
  cpl_hold = 1'b1;
  cpl_before = cpl_taken;
  for (int k = 0; k < 40; k++) begin
    x = new_message(k % 2, 30);
    post(x, 0, OUT_FULL);
  end
  step(300);
  if (cpl_taken - cpl_before != 6) fail($sformatf("%0d completions with 6 credits", cpl_taken - cpl_before));
  cpl_lane_log.delete();
  cpl_hold = 1'b0;
  if (LANES == 2) begin
    while (cpl_lane_log.size() < 14) step();
    if (!alternates(cpl_lane_log, 14))
      fail({"completions of two full lanes did not alternate: lanes ", log_text(cpl_lane_log)});
  end
  wait_idle();
  for (int k = 0; k < 4; k++) settle(full[k]);

  if (LANES == 2) begin
    posting_order(0);
    posting_order(1);
  end

  // steady patterns
  build_pool(3, 4);
  for (int pattern = 0; pattern < 6; pattern++) begin
    plc_hold = 1'b0;
    cpl_hold = 1'b0;
    case (pattern)
      0: begin plc_return_permille = 250; cpl_return_permille = 1000; end
      1: begin plc_return_permille = 1000; cpl_return_permille = 100; end
      2: begin plc_return_permille = 500; cpl_return_permille = 500; end
      3: begin plc_return_permille = 50; cpl_return_permille = 50; end
      default: begin plc_return_permille = 1000; cpl_return_permille = 1000; end
    endcase
    if (pattern == 4) begin
      // square wave, one output held while the other runs
      for (int k = 0; k < 8; k++) begin
        plc_hold = k % 2 == 0;
        cpl_hold = k % 2 == 1;
        random_traffic_keep(80);
      end
    end else if (pattern == 5) begin
      // both held for long, then released
      plc_hold = 1'b1;
      cpl_hold = 1'b1;
      random_traffic_keep(400);
    end else begin
      random_traffic_keep(500);
    end
    plc_hold = 1'b0;
    cpl_hold = 1'b0;
    wait_idle(10000);
  end
  plc_return_permille = 1000;
  cpl_return_permille = 1000;
  random_traffic(3000);
  wait_idle(20000);
endtask

// A posting waits behind the other lane's posting, which cannot enter while that lane's completion
// queue is full. A header of the waiting posting's message must not pass it.
task automatic posting_order(int blocked);
  int set = int'(rnd(64));
  message_t held [2];
  message_t x;
  message_t m;
  int plc_before;
  for (int k = 0; k < 2; k++) begin
    held[k] = new_message(blocked, set);
    post(held[k], 0, OUT_STORED);
  end
  m = new_message(1 - blocked, set);
  m.last = 8'd1;
  wait_idle();

  // 6 rejects leave on the credits and 8 fill the lane queue, the next 2 wait in the slice
  cpl_hold = 1'b1;
  for (int k = 0; k < 16; k++) begin
    x = new_message(blocked, set);
    post(x, 0, OUT_FULL);
  end
  post(m, 0, OUT_STORED);
  while (post_pending.size() > 0) step();
  step(20);
  plc_before = plc_taken;
  hdr(m, 0, 0, OUT_PLACED);
  step(60);
  if (plc_taken != plc_before)
    fail($sformatf("lane %0d: a header was answered before an older posting of its lane, held behind lane %0d",
                   1 - blocked, blocked));
  cpl_hold = 1'b0;
  wait_idle();
  hdr(m, 1, 0, OUT_LAST);
  for (int k = 0; k < 2; k++) hdr(held[k], 0, 0, OUT_LAST);
  wait_idle();
endtask

// one packet of a posted message by number
function automatic void complete_one(message_t m, int index);
  push_header(m, index, m.key, 0, OUT_PLACED, 1'b0, index % 8);
endfunction

// random traffic that leaves the credit settings alone
task automatic random_traffic_keep(int cycles);
  int end_cycle = cycle + cycles;
  while (cycle < end_cycle) begin
    if (post_pending.size() < 2 && chance(100)) random_posting(50);
    if (hdr_pending.size() < 3 && chance(850)) random_header(40, 30, 80);
    step();
  end
endtask

// with the placement output held, a lane takes 8 headers beyond the 6 records that leave
task automatic plc_admission(int lane);
  message_t absent = new_message(lane, int'(rnd(64)));
  int plc_before;
  int hdr_before;
  int sent_before;
  wait_idle();
  plc_hold = 1'b1;
  plc_before = plc_taken;
  hdr_before = hdr_returned;
  sent_before = hdr_sent;
  for (int i = 0; i < 24; i++) push_header(absent, i, absent.key, 0, OUT_MISS);
  step(200);
  if (plc_taken - plc_before != 6)
    fail($sformatf("lane %0d: %0d placement records with 6 credits", lane, plc_taken - plc_before));
  if (hdr_returned - hdr_before != 14)
    fail($sformatf("lane %0d: %0d headers entered a lane whose placement queue holds 8, 14 expected", lane, hdr_returned - hdr_before));
  if (hdr_sent - sent_before != 20)
    fail($sformatf("lane %0d: %0d headers sent against 6 credits and 14 returns", lane, hdr_sent - sent_before));
  plc_hold = 1'b0;
  wait_idle();
endtask

// with the completion output held, a lane takes 8 rejected postings beyond the 6 that leave
task automatic cpl_admission(int lane);
  int set = int'(rnd(64));
  message_t held [2];
  message_t x;
  int cpl_before;
  int post_before;
  for (int k = 0; k < 2; k++) begin
    held[k] = new_message(lane, set);
    post(held[k], 0, OUT_STORED);
  end
  wait_idle();
  cpl_hold = 1'b1;
  cpl_before = cpl_taken;
  post_before = post_returned;
  for (int k = 0; k < 20; k++) begin
    x = new_message(lane, set);
    post(x, 0, OUT_FULL);
  end
  step(200);
  if (cpl_taken - cpl_before != 6)
    fail($sformatf("lane %0d: %0d completions with 6 credits", lane, cpl_taken - cpl_before));
  if (post_returned - post_before != 14)
    fail($sformatf("lane %0d: %0d postings entered a lane whose completion queue holds 8, 14 expected", lane, post_returned - post_before));
  cpl_hold = 1'b0;
  wait_idle();
  for (int k = 0; k < 2; k++) hdr(held[k], 0, 0, OUT_LAST);
  wait_idle();
endtask

// reset in mid-traffic
task automatic test_reset();
  int lengths [7] = '{4, 5, 9, 4, 13, 40, 4};
  message_t q;
  message_t r;
  message_t old;
  message_t sets [$];
  int plc_before;
  int cpl_before;

  for (int round = 0; round < 7; round++) begin
    build_pool(3, 4);
    random_traffic(200 + int'(rnd(300)), 150, 800, 1'b1);
    if (round % 3 == 1) begin
      plc_hold = 1'b1;
      cpl_hold = 1'b1;
      random_traffic_keep(60);
    end
    old = pool[0];
    for (int k = 0; k < pool.size(); k++) if (is_posted(pool[k])) old = pool[k];

    // reset, then traffic in the first cycle after it
    rst_req = 1'b1;
    step(1);
    hdr_pending.delete();
    post_pending.delete();
    step(lengths[round] - 1);
    rst_req = 1'b0;
    plc_hold = 1'b0;
    cpl_hold = 1'b0;
    plc_return_permille = 1000;
    cpl_return_permille = 1000;
    q = new_message(round % LANES, int'(rnd(64)));
    q.last = 8'd1;
    post(q, next_cycle(), OUT_STORED);
    push_header(old, 0, posted_key(old), next_cycle(), OUT_MISS, 1'b1);
    hdr(q, 0, next_cycle() + 1, OUT_PLACED);
    hdr(q, 1, next_cycle() + 2, OUT_LAST);

    // credits start again at 6
    if (round % 2 == 0) begin
      plc_hold = 1'b1;
      cpl_hold = 1'b1;
      plc_before = plc_taken;
      cpl_before = cpl_taken;
      for (int k = 0; k < 12; k++) push_header(old, k, old.key ^ 24'h000003, 0, OUT_MISS);
      for (int k = 0; k < 8; k++) begin
        r = new_message(0, 40);
        r.last = 8'd0;
        post(r, 0, OUT_ANY);
        hdr(r, 0, 0, OUT_ANY);
      end
      step(150);
      if (plc_taken - plc_before != 6)
        fail($sformatf("%0d placement records after reset with 6 credits", plc_taken - plc_before));
      if (cpl_taken - cpl_before != 6)
        fail($sformatf("%0d completions after reset with 6 credits", cpl_taken - cpl_before));
      plc_hold = 1'b0;
      cpl_hold = 1'b0;
    end
    wait_idle();

    // every slot is free
    if (round == 0 || round == 6) begin
      sets.delete();
      for (int set = 0; set < 64; set++) begin
        for (int lane = 0; lane < 2; lane++) begin
          for (int way = 0; way < 2; way++) begin
            q = new_message(lane, set);
            q.last = 8'd0;
            if (LANES == 2 || lane == 0) begin
              post(q, 0, OUT_STORED);
              sets.push_back(q);
            end
          end
        end
      end
      wait_idle(5000);
      foreach (sets[k]) hdr(sets[k], 0, 0, OUT_LAST);
      wait_idle(5000);
    end
  end

  // full lane queues at the reset must not cost entries afterwards
  plc_hold = 1'b1;
  cpl_hold = 1'b1;
  for (int lane = 0; lane < LANES; lane++) begin
    int set = int'(rnd(64));
    for (int k = 0; k < 14; k++) begin
      q = new_message(lane, set);
      q.last = 8'd3;
      post(q, 0, k < 2 ? OUT_STORED : OUT_FULL);
    end
    q = new_message(lane, set);
    for (int k = 0; k < 12; k++) push_header(q, k, q.key, 0, OUT_MISS);
  end
  step(200);
  rst_req = 1'b1;
  step(1);
  hdr_pending.delete();
  post_pending.delete();
  step(3);
  rst_req = 1'b0;
  plc_hold = 1'b0;
  cpl_hold = 1'b0;
  for (int lane = 0; lane < LANES; lane++) begin
    plc_admission(lane);
    cpl_admission(lane);
  end
endtask

// the same traffic after a reset of minimum length, from idle and from full lane queues, in
// either lane, must give the same output events in the same cycles
logic [3:0] restart_events [4][$];

task automatic restart_run(int lane, bit loaded, int set);
  message_t held [2];
  message_t x;
  message_t p;
  message_t q;
  message_t a;
  message_t b;
  int plc_before;
  int cpl_before;
  int hdr_before;
  int post_before;
  int start;

  wait_idle();
  if (loaded) begin
    for (int k = 0; k < 2; k++) begin
      held[k] = new_message(lane, set);
      held[k].last = 8'd3;
      post(held[k], 0, OUT_STORED);
    end
    wait_idle();

    // placement queue full of misses, then completion queue full of rejects
    plc_hold = 1'b1;
    plc_before = plc_taken;
    hdr_before = hdr_returned;
    x = new_message(lane, set ^ 1);
    for (int k = 0; k < 14; k++) push_header(x, k, x.key, 0, OUT_MISS, 1'b0, 2);
    step(60);
    cpl_hold = 1'b1;
    cpl_before = cpl_taken;
    post_before = post_returned;
    for (int k = 0; k < 16; k++) begin
      x = new_message(lane, set);
      post(x, 0, OUT_FULL);
    end
    step(100);
    for (int k = 0; k < 2; k++) push_header(held[k], 0, held[k].key, 0, OUT_PLACED, 1'b0, 2);
    step(20);
    if (plc_taken - plc_before != 6 || hdr_returned - hdr_before != 14 || cpl_taken - cpl_before != 6
        || post_returned - post_before != 14 || hdr_pending.size() + post_pending.size() != 0)
      fail($sformatf("lane %0d: queues not full before the reset, %0d records %0d completions left, %0d headers %0d postings entered",
                     lane, plc_taken - plc_before, cpl_taken - cpl_before, hdr_returned - hdr_before, post_returned - post_before));
  end

  rst_req = 1'b1;
  step(4);
  rst_req = 1'b0;
  plc_hold = 1'b0;
  events.delete();
  events_on = 1'b1;

  // a posting and a header of its message in the first cycle after the reset
  start = next_cycle();
  p = new_message(lane, set);
  p.last = 8'd1;
  q = new_message(lane, set);
  q.last = 8'd0;
  post(p, start, OUT_STORED);
  push_header(p, 0, p.key, start, OUT_PLACED, 1'b1, 1);
  post(p, start + 1, OUT_REPOSTED);
  push_header(p, 1, p.key, start + 2, OUT_LAST, 1'b1, 1);
  post(q, start + 3, OUT_STORED);
  push_header(q, 0, q.key, start + 4, OUT_LAST, 1'b1, 1);

  // rejects against completion credits held from the reset on
  a = new_message(lane, set);
  b = new_message(lane, set);
  a.last = 8'd3;
  b.last = 8'd3;
  cpl_hold = 1'b1;
  post(a, 0, OUT_STORED);
  post(b, 0, OUT_STORED);
  for (int k = 0; k < 14; k++) begin
    x = new_message(lane, set);
    post(x, 0, OUT_FULL);
  end
  while (cycle < start + 100) step();
  cpl_hold = 1'b0;
  while (cycle < start + 160) step();
  events_on = 1'b0;
  restart_events[lane * 2 + int'(loaded)] = events;
  wait_idle();
  settle(a);
  settle(b);
endtask

function automatic string event_text(logic [3:0] value);
  return $sformatf("hdr_credit %b post_credit %b plc_valid %b cpl_valid %b", value[3], value[2], value[1], value[0]);
endfunction

task automatic test_restart();
  int set = int'(rnd(64));
  string from [2] = '{"from idle", "with full queues"};
  plc_return_permille = 1000;
  cpl_return_permille = 1000;
  for (int lane = 0; lane < LANES; lane++) begin
    restart_run(lane, 1'b0, set);
    restart_run(lane, 1'b1, set);
  end

  for (int k = 1; k < 2 * LANES; k++) begin
    foreach (restart_events[0][i]) begin
      if (restart_events[k][i] !== restart_events[0][i]) begin
        fail($sformatf("lane %0d after a reset %s: cycle %0d after the reset gives %s, lane 0 after a reset from idle %s",
                       k / 2, from[k % 2], i, event_text(restart_events[k][i]),
                       event_text(restart_events[0][i])));
        break;
      end
    end
  end
endtask

// replay of the reference model's cases
function automatic string uncomment(string line);
  string text = "";
  for (int i = 0; i < line.len(); i++) begin
    byte ch = line.getc(i);
    if (ch == "#") break;
    if (ch == "\t" || ch == "\r" || ch == "\n") ch = " ";
    text = {text, string'(ch)};
  end
  return text;
endfunction

item_t case_headers [$];
item_t case_postings [$];
logic [98:0] case_plc [$];
logic [63:0] case_cpl [$];

task automatic run_case(string where);
  int found;
  rst_req = 1'b1;
  step(4);
  hdr_pending.delete();
  post_pending.delete();
  foreach (case_postings[i]) post_pending.push_back(case_postings[i]);
  foreach (case_headers[i]) hdr_pending.push_back(case_headers[i]);
  plc_seen.delete();
  cpl_seen.delete();
  collect_seen = 1'b1;
  case_time = 0;
  lockstep = 1'b1;
  rst_req = 1'b0;
  wait_idle(20000);
  step(10);
  lockstep = 1'b0;
  collect_seen = 1'b0;

  foreach (case_plc[i]) begin
    found = -1;
    foreach (plc_seen[k]) if (found < 0 && plc_seen[k] == case_plc[i]) found = k;
    if (found < 0) fail({where, ": expected placement record did not appear: ", plc_text(case_plc[i])});
    else plc_seen.delete(found);
  end
  if (plc_seen.size() > 0) fail({where, ": placement record not among the expected lines: ", plc_text(plc_seen[0])});
  foreach (case_cpl[i]) begin
    found = -1;
    foreach (cpl_seen[k]) if (found < 0 && cpl_seen[k] == case_cpl[i]) found = k;
    if (found < 0) fail({where, ": expected completion did not appear: ", cpl_text(case_cpl[i])});
    else cpl_seen.delete(found);
  end
  if (cpl_seen.size() > 0) fail({where, ": completion not among the expected lines: ", cpl_text(cpl_seen[0])});
endtask

task automatic run_case_file(string path, int file, inout int cases_run);
  string line;
  string text;
  string word;
  int line_number = 0;
  int count;
  int at;
  int port;
  int last_hdr_at;
  int last_post_at;
  logic [23:0] conn;
  logic [13:0] msg;
  logic [7:0] number;
  logic [23:0] key;
  logic [23:0] cookie;
  logic [33:0] base;
  logic [57:0] handle;
  logic [95:0] record;
  logic [63:0] completion;
  item_t item;

  case_headers.delete();
  case_postings.delete();
  case_plc.delete();
  case_cpl.delete();
  last_hdr_at = -1;
  last_post_at = -1;
  while ($fgets(line, file) > 0) begin
    line_number++;
    text = uncomment(line);
    word = "";
    if ($sscanf(text, "%s", word) != 1) continue;
    item.want = OUT_ANY;
    item.exact = 1'b0;
    if (word == "post") begin
      count = $sscanf(text, "%s %d %h %h %h %h %h %h", word, at, conn, msg, number, key, cookie, base);
      if (count != 8 || at <= last_post_at) fail($sformatf("%s line %0d: bad posting", path, line_number));
      item.at = at;
      item.port = 3'd0;
      item.word = {base, cookie, key, number, msg, conn};
      case_postings.push_back(item);
      last_post_at = at;
    end else if (word == "hdr") begin
      count = $sscanf(text, "%s %d %d %h %h %h %h %h", word, at, port, conn, msg, number, key, handle);
      if (count != 8 || at <= last_hdr_at || port < 0 || port > 7)
        fail($sformatf("%s line %0d: bad header", path, line_number));
      item.at = at;
      item.port = 3'(port);
      item.word = {handle, key, number, msg, conn};
      case_headers.push_back(item);
      last_hdr_at = at;
    end else if (word == "expect_plc") begin
      count = $sscanf(text, "%s %d %h", word, port, record);
      if (count != 3 || port < 0 || port > 7) fail($sformatf("%s line %0d: bad expect_plc", path, line_number));
      case_plc.push_back({3'(port), record});
    end else if (word == "expect_cpl") begin
      count = $sscanf(text, "%s %h", word, completion);
      if (count != 2) fail($sformatf("%s line %0d: bad expect_cpl", path, line_number));
      case_cpl.push_back(completion);
    end else if (word == "end") begin
      run_case($sformatf("%s line %0d", path, line_number));
      cases_run++;
      case_headers.delete();
      case_postings.delete();
      case_plc.delete();
      case_cpl.delete();
      last_hdr_at = -1;
      last_post_at = -1;
    end else begin
      fail($sformatf("%s line %0d: unknown item %s", path, line_number, word));
    end
  end
  if (case_headers.size() + case_postings.size() + case_plc.size() + case_cpl.size() > 0)
    fail($sformatf("%s: items after the last end", path));
endtask

task automatic test_cases();
  int index_file;
  int file;
  int cases_run = 0;
  string line;
  string name;
  string path;
  string index_path;
  string folder;
  if (!$value$plusargs("cases=%s", index_path)) index_path = "tests/cases/index.txt";
  folder = index_path;
  while (folder.len() > 0 && folder.getc(folder.len() - 1) != "/") folder = folder.substr(0, folder.len() - 2);
  index_file = $fopen(index_path, "r");
  if (index_file == 0) begin
    fail({"cannot open ", index_path});
    return;
  end
  while ($fgets(line, index_file) > 0) begin
    name = "";
    if ($sscanf(uncomment(line), "%s", name) != 1) continue;
    path = name;
    file = $fopen(path, "r");
    if (file == 0) begin
      path = {folder, name};
      file = $fopen(path, "r");
    end
    if (file == 0) begin
      fail({"cannot open case file ", name});
      return;
    end
    run_case_file(path, file, cases_run);
    $fclose(file);
  end
  $fclose(index_file);
  if (cases_run == 0) fail({index_path, " names no case"});
  $display("%0d cases replayed, %0d cycles of stall for credits", cases_run, case_stalls);
endtask

task automatic run_test(string name);
  case (name)
    "workload": test_workload();
    "bypass": for (int lane = 0; lane < 2; lane++) test_bypass(lane);
    "posting": test_posting();
    "reuse": test_reuse();
    "alias": test_alias();
    "backpressure": test_backpressure();
    "reset": test_reset();
    "restart": test_restart();
    "cases": test_cases();
    "random": test_random(6000);
    "lanes1": begin
      test_alias();
      wait_idle();
      test_random(3000);
    end
    default: fail({"unknown test ", name});
  endcase
endtask
