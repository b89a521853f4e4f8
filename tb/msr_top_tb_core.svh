  localparam real FOREVER_NS = 1.0e12;
  localparam int PLACED = 0;
  localparam int DUPLICATE = 1;
  localparam int MISS = 2;
  localparam int COMPLETE = 3;
  localparam int REJECT = 4;

  // placement queue and latency
  localparam int PLC_QUEUE_ENTRIES = 14;
  localparam int PLC_LATENCY = 11;
  localparam int PLC_LATENCY_LIMIT = 13;

  // headers accepted and not yet answered, per port and lane, in acceptance order
  typedef struct packed {
    logic [127:0] data;
    logic [63:0] accepted;
    logic [31:0] owner;
    logic lossy;
  } hdr_entry_t;

  hdr_entry_t pending_hdr [8][16][$];
  int outstanding [8] = '{default: 0};
  int idle_age [8] = '{default: 0};

  // driver queues
  typedef struct packed {
    logic [127:0] data;
    logic [31:0] owner;
  } hdr_item_t;

  typedef struct packed {
    logic [127:0] data;
    logic [1:0] code;
    logic [31:0] message;
  } post_item_t;

  hdr_item_t hdr_q [8][$];
  post_item_t post_q [$];
  logic [31:0] spray_q [$];
  int hdr_gap [8] = '{default: 0};
  int post_gap = 0;
  int spray_gap = 0;
  bit spray_hold = 0;
  // a weight change asked for by a test, driven by drive_core() like every other input,
  // so that the bench's model and the design see it at the same edge
  logic [63:0] weight_pending;
  bit weight_pending_set = 0;
  int plc_ready_pct [8] = '{default: 0};
  // a one-cycle plc_ready asked for by a test, and the cycle at which it was driven
  logic [7:0] plc_pulse = '0;
  longint plc_pulse_at [8] = '{default: -10};
  // the last edge at which a record of an accepted header left each port
  longint plc_left_at [8] = '{default: -10};
  int cpl_ready_pct = 0;
  int gnt_ready_pct = 0;
  longint post_seq = 0;
  longint last_post_at = 0;
  longint hdr_accepted [8] = '{default: 0};

  // message instances, one for each stored posting
  localparam logic [1:0] PENDING = 2'd0;
  localparam logic [1:0] LIVE = 2'd1;
  localparam logic [1:0] FREED = 2'd2;

  typedef struct packed {
    logic [23:0] conn;
    logic [13:0] msg;
    logic [23:0] key;
    logic [7:0] last;
    logic [23:0] cookie;
    logic [33:0] base;
    logic [255:0] bits;
    logic [1:0] state;
    logic [3:0] lane;
    logic [5:0] set;
    logic multi;
    logic certain;
    logic [63:0] certain_at;
    logic [63:0] seq;
    logic driven;
    logic [2:0] port;
    logic [255:0] sent;
    logic [255:0] resend;
    logic [8:0] next;
    logic completing;
    logic holds_way;
    logic unresolved;
    logic [3:0] late;
    logic [15:0] inflight;
    logic [15:0] lasts;
    logic [15:0] records;
    logic [15:0] expected_records;
    logic [15:0] premiss;
  } inst_t;

  inst_t msgs [$];
  int inst_by_key [logic [61:0]];

  // completions and rejects, per lane: expected from a cause, arrived, or both
  typedef struct packed {
    logic [63:0] data;
    logic reject;
    logic expected;
    logic arrived;
    logic [2:0] port;
    logic [63:0] cause_at;
    logic [63:0] record_at;
    logic [63:0] seq;
    logic [63:0] arrived_at;
    logic [5:0] set;
  } cpl_item_t;

  cpl_item_t cpl_items [16][$];
  int lane_pending [16][$];
  int cpl_open = 0;

  // spray model
  typedef struct packed {
    logic [34:0] data;
    logic [63:0] due;
    logic any_port;
  } gnt_exp_t;

  gnt_exp_t gnt_exp [$];
  logic [7:0] spray_credit [8] = '{default: '0};
  int spray_prev = 0;
  // every weight zero at the previous edge and the one before it
  logic [1:0] weight_zero_seen = '0;
  int gnt_idle_age = 0;
  int grants [8] = '{default: 0};
  int zero_weight_accepts = 0;

  // counters as the block must count them, with their history for snapshot checks
  logic [31:0] counts [5] = '{default: '0};
  typedef struct packed {
    logic [63:0] at;
    logic [4:0][31:0] value;
  } snapshot_t;

  snapshot_t history [$];
  bit counts_valid = 0;

  // the core's copy of CTRL as far as the bench can know it
  logic [3:0] ctrl_v0 = '0;
  logic [3:0] ctrl_v1 = '0;
  logic [3:0] ctrl_any = '0;
  real ctrl_t [4] = '{default: 0.0};
  logic [3:0] ring_ctrl = '0;

  // core reset
  int core_low_age = 0;
  int core_high_age = 0;
  bit judge_core = 0;
  bit absorbing = 0;
  int last_low_len = 0;
  hdr_entry_t lossy_hdr [8][$];
  logic [31:0] lossy_tags [$];
  real core_fell_at = 0.0;
  real core_rose_at = 0.0;
  bit core_rose_once = 0;

  // previous samples for the hold checks
  logic [7:0] prev_plc_valid = '0;
  logic [7:0] prev_plc_ready = '0;
  logic [95:0] prev_plc_data [8] = '{default: '0};
  logic prev_cpl_valid = '0;
  logic prev_cpl_ready = '0;
  logic [63:0] prev_cpl_data = '0;
  logic prev_gnt_valid = '0;
  logic prev_gnt_ready = '0;
  logic [34:0] prev_gnt_data = '0;

  // measurements
  bit measure_latency = 0;
  int latency_max = 0;
  int latency_min = 0;
  logic [57:0] watch_handle = '1;
  int watch_latency = -1;
  int rate_lane = 0;
  longint rate_times [$];
  bit case_mode = 0;
  logic [95:0] case_plc [8][$];
  logic [63:0] case_cpl [$];
  int ready_changes [10] = '{default: 0};
  logic [9:0] ready_last = '0;
  bit count_ready_changes = 0;
  bit hold_check = 0;
  int hold_port = 0;
  bit spray_background = 0;
  int spray_rate = 0;
  int sweep_core = 50;
  int sweep_ring = 34;

  always @(negedge rst_n) core_fell_at = $realtime;
  always @(posedge rst_n) core_rose_at = $realtime;

  // CTRL view
  function automatic bit ctrl_known(int b, output bit value);
    value = ctrl_v1[b];
    if ($realtime >= ctrl_t[b]) return 1'b1;
    if (!ctrl_any[b] && ctrl_v0[b] == ctrl_v1[b]) return 1'b1;
    value = 1'b0;
    return 1'b0;
  endfunction

  function automatic void ctrl_change(int b, bit value, real settle);
    bit current;
    if (ctrl_known(b, current)) begin
      ctrl_v0[b] = current;
      ctrl_any[b] = 1'b0;
    end else begin
      ctrl_any[b] = 1'b1;
    end
    ctrl_v1[b] = value;
    ctrl_t[b] = settle;
  endfunction

  function automatic void ctrl_force(logic [3:0] value);
    for (int b = 0; b < 4; b++) begin
      ctrl_v0[b] = value[b];
      ctrl_v1[b] = value[b];
      ctrl_any[b] = 1'b0;
      ctrl_t[b] = 0.0;
    end
  endfunction

  // instances
  function automatic int new_instance(logic [127:0] post, bit multi, bit driven, int port);
    inst_t x;
    int id;
    x = '0;
    x.conn = f_conn(post);
    x.msg = f_msg(post);
    x.key = f_key(post);
    x.last = post[45:38];
    x.cookie = f_cookie(post);
    x.base = f_base(post);
    for (int i = 0; i < 256; i++) x.bits[i] = (i > int'(x.last));
    x.state = PENDING;
    x.lane = 4'(lane_of(x.conn, x.msg));
    x.set = 6'(set_of(x.conn, x.msg));
    x.multi = multi;
    x.driven = driven;
    x.port = 3'(port);
    id = msgs.size();
    msgs.push_back(x);
    inst_by_key[{x.conn, x.msg, x.key}] = id;
    return id;
  endfunction

  function automatic int find_instance(logic [127:0] hdr);
    logic [61:0] k;
    k = {f_conn(hdr), f_msg(hdr), f_key(hdr)};
    if (inst_by_key.exists(k)) return inst_by_key[k];
    return -1;
  endfunction

  // completion bookkeeping
  function automatic bit must_precede(cpl_item_t a, cpl_item_t b);
    if (a.reject && b.reject) return a.seq < b.seq;
    if (!a.reject && !b.reject) return (a.port == b.port && a.cause_at < b.cause_at) || a.record_at < b.cause_at;
    if (!a.reject && b.reject) return a.record_at < b.cause_at;
    return 1'b0;
  endfunction

  function automatic void cpl_resolve_check(int lane, int i);
    cpl_item_t x;
    cpl_item_t y;
    x = cpl_items[lane][i];
    for (int j = 0; j < cpl_items[lane].size(); j++) begin
      y = cpl_items[lane][j];
      if (j != i && y.expected && must_precede(y, x) && (!y.arrived || y.arrived_at > x.arrived_at))
        fail($sformatf("lane %0d: %s left before the older %s", lane, cpl_text(x.data), cpl_text(y.data)));
    end
  endfunction

  function automatic void cpl_expect(int lane, cpl_item_t e);
    cpl_item_t y;
    for (int i = 0; i < cpl_items[lane].size(); i++) begin
      y = cpl_items[lane][i];
      if (y.arrived && !y.expected && y.data == e.data) begin
        e.arrived = 1'b1;
        e.arrived_at = y.arrived_at;
        e.expected = 1'b1;
        cpl_items[lane][i] = e;
        cpl_resolve_check(lane, i);
        return;
      end
    end
    e.expected = 1'b1;
    e.arrived = 1'b0;
    cpl_items[lane].push_back(e);
    cpl_open++;
  endfunction

  function automatic void expect_completion(int id, int port, longint accepted);
    cpl_item_t e;
    inst_t x;
    x = msgs[id];
    e = '0;
    e.data = make_cpl(x.conn, x.msg, x.cookie, CPL_DONE);
    e.port = 3'(port);
    e.cause_at = accepted;
    e.record_at = cycle;
    e.set = x.set;
    cpl_expect(int'(x.lane), e);
  endfunction

  function automatic void expect_reject(logic [127:0] post, logic [1:0] code, longint seq);
    cpl_item_t e;
    e = '0;
    e.data = make_cpl(f_conn(post), f_msg(post), f_cookie(post), code);
    e.reject = 1'b1;
    e.cause_at = cycle;
    e.seq = seq;
    e.set = 6'(set_of(f_conn(post), f_msg(post)));
    cpl_expect(lane_of(f_conn(post), f_msg(post)), e);
  endfunction

  // a reject shows that every older posting of its lane has been processed
  function automatic void postings_seen(int lane, longint seq);
    int keep [$];
    inst_t x;
    for (int k = 0; k < lane_pending[lane].size(); k++) begin
      x = msgs[lane_pending[lane][k]];
      if (x.state != PENDING || x.certain) begin
      end else if (x.seq < seq) begin
        x.certain = 1'b1;
        x.certain_at = cycle;
        msgs[lane_pending[lane][k]] = x;
        gen_resolved(lane_pending[lane][k]);
      end else begin
        keep.push_back(lane_pending[lane][k]);
      end
    end
    lane_pending[lane] = keep;
  endfunction

  function automatic void cpl_arrived(logic [63:0] d);
    int lane;
    cpl_item_t y;
    lane = lane_of(d[63:40], d[39:26]);
    for (int i = 0; i < cpl_items[lane].size(); i++) begin
      y = cpl_items[lane][i];
      if (y.expected && !y.arrived && y.data == d) begin
        y.arrived = 1'b1;
        y.arrived_at = cycle;
        cpl_items[lane][i] = y;
        cpl_open--;
        cpl_resolve_check(lane, i);
        if (y.reject) begin
          gen_reject_seen(lane, int'(y.set));
          postings_seen(lane, y.seq);
        end
        return;
      end
    end
    if (absorbing) return;
    if (d[1:0] != CPL_DONE) fail($sformatf("reject from no posting: %s", cpl_text(d)));
    y = '0;
    y.data = d;
    y.arrived = 1'b1;
    y.arrived_at = cycle;
    cpl_items[lane].push_back(y);
  endfunction

  function automatic void cpl_prune();
    cpl_item_t keep [$];
    for (int lane = 0; lane < lane_count; lane++) begin
      keep = {};
      for (int i = 0; i < cpl_items[lane].size(); i++) begin
        if (!(cpl_items[lane][i].expected && cpl_items[lane][i].arrived && cycle - longint'(cpl_items[lane][i].arrived_at) > 4000))
          keep.push_back(cpl_items[lane][i]);
      end
      cpl_items[lane] = keep;
    end
  endfunction

  // counters
  function automatic void count_outputs(int inc [5]);
    bit known;
    bit enabled;
    bit any;
    any = 1'b0;
    for (int c = 0; c < 5; c++) if (inc[c] != 0) any = 1'b1;
    if (!any) return;
    known = ctrl_known(3, enabled);
    if (!known) begin
      counts_valid = 1'b0;
      return;
    end
    if (!enabled) return;
    for (int c = 0; c < 5; c++) counts[c] = counts[c] + 32'(inc[c]);
    history_push(now_ps());
  endfunction

  function automatic void history_push(longint at);
    snapshot_t h;
    h.at = 64'(at);
    for (int c = 0; c < 5; c++) h.value[c] = counts[c];
    history.push_back(h);
  endfunction

  function automatic void counts_clear(real at_ns);
    for (int c = 0; c < 5; c++) counts[c] = '0;
    history_push(longint'(at_ns * 1000.0));
    counts_valid = 1'b1;
  endfunction

  function automatic void hist_prune();
    longint cut;
    cut = now_ps() - 400_000;
    if ((rst_n !== 1'b1 || $realtime - core_rose_at < 200.0) && longint'(core_fell_at * 1000.0) - 400_000 < cut)
      cut = longint'(core_fell_at * 1000.0) - 400_000;
    while (history.size() > 2 && longint'(history[1].at) < cut) void'(history.pop_front());
  endfunction

  // true when the counter held the value at some time in [from, to]
  function automatic bit hist_has(int c, logic [31:0] value, longint from_ps, longint to_ps);
    logic [31:0] at_from;
    at_from = '0;
    foreach (history[i]) begin
      if (longint'(history[i].at) <= from_ps) at_from = history[i].value[c];
      else if (longint'(history[i].at) <= to_ps && history[i].value[c] == value) return 1'b1;
    end
    return at_from == value;
  endfunction

  // the last time, in ns, at which the counter held the value; -1 when it never did in the kept history
  function automatic real hist_last_held(int c, logic [31:0] value);
    real last;
    last = -1.0;
    foreach (history[i])
      if (history[i].value[c] == value)
        last = (i + 1 < history.size()) ? real'(history[i + 1].at) / 1000.0 : $realtime;
    return last;
  endfunction

  // spray selector model
  function automatic int spray_select(logic [63:0] weight);
    bit any;
    int pick;
    any = 1'b0;
    for (int i = 0; i < port_count; i++) if (weight[8*i +: 8] != 0 && spray_credit[i] != 0) any = 1'b1;
    if (!any) for (int i = 0; i < port_count; i++) spray_credit[i] = weight[8*i +: 8];
    pick = -1;
    for (int k = 1; k <= 8 && pick < 0; k++) begin
      int i;
      i = (spray_prev + k) % 8;
      if (weight[8*i +: 8] != 0 && spray_credit[i] != 0) pick = i;
    end
    if (pick >= 0) begin
      spray_credit[pick] = spray_credit[pick] - 8'd1;
      spray_prev = pick;
    end
    return pick;
  endfunction

  // header record against the model
  function automatic void check_record(int port, int lane, hdr_entry_t e, logic [95:0] rec);
    logic [127:0] h;
    logic [57:0] handle;
    logic [7:0] index;
    logic [95:0] expected;
    logic [95:0] miss_rec;
    int id;
    inst_t x;
    bit done;
    h = e.data;
    handle = f_handle(h);
    index = f_index(h);
    miss_rec = make_plc(handle, '0, 0, 1, 0, 0);
    done = 1'b0;
    id = find_instance(h);
    if (e.lossy) begin
      // a header caught by a core reset may still leave: only its form is fixed
      if (rec[95:38] != handle || $countones(rec[2:0]) != 1 || (rec[3] && !rec[0]) || (!rec[0] && rec[37:4] != 0))
        fail($sformatf("port %0d: malformed record around a reset: %s", port, plc_text(rec)));
      if (e.owner != 0) gen_record_done(int'(e.owner) - 1);
      return;
    end
    if (id < 0) begin
      expected = miss_rec;
    end else begin
      x = msgs[id];
      if (x.multi) begin
        expected = make_plc(handle, x.base + 34'(index), rec[3], 0, 0, 1);
        if (rec != expected || x.bits[index])
          fail($sformatf("port %0d lane %0d: got %s, expected %s (message %h/%h index %0d)", port, lane,
                         plc_text(rec), plc_text(expected), x.conn, x.msg, index));
        x.bits[index] = 1'b1;
        x.records++;
        if (rec[3]) begin
          x.lasts++;
          msgs[id] = x;
          expect_completion(id, port, longint'(e.accepted));
          x = msgs[id];
        end
        if (x.records == x.expected_records) begin
          if (x.lasts != 1)
            fail($sformatf("message %h/%h: %0d records carried last", x.conn, x.msg, x.lasts));
          x.state = FREED;
        end
        msgs[id] = x;
        if (rate_lane >= 0 && int'(x.lane) == rate_lane && rec[0]) rate_times.push_back(cycle);
        return;
      end
      if (x.state == PENDING) begin
        if (rec == miss_rec) begin
          if (x.certain && longint'(e.accepted) > longint'(x.certain_at))
            fail($sformatf("port %0d: header of %h/%h index %0d missed after its posting was processed", port,
                           x.conn, x.msg, index));
          x.premiss++;
          msgs[id] = x;
          if (e.owner != 0) gen_premiss(int'(e.owner) - 1, id, index);
          if (e.owner != 0) gen_record_done(int'(e.owner) - 1);
          return;
        end
        x.state = LIVE;
        msgs[id] = x;
        gen_resolved(id);
        x = msgs[id];
      end
      if (x.state != LIVE) begin
        expected = miss_rec;
      end else if (x.bits[index]) begin
        expected = make_plc(handle, '0, 0, 0, 1, 0);
      end else begin
        x.bits[index] = 1'b1;
        done = &x.bits;
        if (done) x.state = FREED;
        msgs[id] = x;
        expected = make_plc(handle, x.base + 34'(index), done, 0, 0, 1);
      end
    end
    if (rec != expected)
      fail($sformatf("port %0d lane %0d: got %s, expected %s (header %h/%h index %0d key %h)", port, lane,
                     plc_text(rec), plc_text(expected), f_conn(h), f_msg(h), index, f_key(h)));
    if (done) begin
      expect_completion(id, port, longint'(e.accepted));
      gen_freed(id);
    end
    if (rate_lane >= 0 && lane == rate_lane && rec[0]) rate_times.push_back(cycle);
    if (e.owner != 0) gen_record_done(int'(e.owner) - 1);
  endfunction

  function automatic void take_record(int port, logic [95:0] rec);
    hdr_entry_t e;
    int lane;
    lane = -1;
    for (int l = 0; l < lane_count; l++)
      if (pending_hdr[port][l].size() > 0 && f_handle(pending_hdr[port][l][0].data) == rec[95:38]) lane = l;
    if (lane < 0 && absorbing) begin
      for (int i = 0; i < lossy_hdr[port].size(); i++)
        if (lane < 0 && f_handle(lossy_hdr[port][i].data) == rec[95:38]) begin
          lane = 16;
          e = lossy_hdr[port][i];
          lossy_hdr[port].delete(i);
        end
      if (lane == 16) begin
        check_record(port, lane, e, rec);
        return;
      end
      lane = -1;
    end
    if (lane < 0) begin
      for (int l = 0; l < lane_count; l++)
        for (int i = 0; i < pending_hdr[port][l].size(); i++)
          if (f_handle(pending_hdr[port][l][i].data) == rec[95:38])
            fail($sformatf("port %0d lane %0d: record overtook %0d older records of its lane: %s", port, l, i,
                           plc_text(rec)));
      fail($sformatf("port %0d: record of no accepted header: %s", port, plc_text(rec)));
      return;
    end
    e = pending_hdr[port][lane].pop_front();
    outstanding[port]--;
    plc_left_at[port] = cycle;
    if (f_handle(e.data) == watch_handle) watch_latency = int'(cycle - longint'(e.accepted)) - 1;
    if (measure_latency) begin
      int latency;
      latency = int'(cycle - longint'(e.accepted)) - 1;
      if (latency > latency_max) latency_max = latency;
      if (latency < latency_min) latency_min = latency;
    end
    if (case_mode && !e.lossy) begin
      case_plc[port].push_back(rec);
      return;
    end
    check_record(port, lane, e, rec);
  endfunction

  // core reset
  function automatic void core_reset_fell();
    hdr_entry_t e;
    absorbing = 1'b1;
    for (int p = 0; p < port_count; p++)
      for (int l = 0; l < lane_count; l++)
        for (int i = 0; i < pending_hdr[p][l].size(); i++) begin
          e = pending_hdr[p][l][i];
          e.lossy = 1'b1;
          pending_hdr[p][l][i] = e;
        end
  endfunction

  function automatic void core_reset_clear();
    inst_t x;
    for (int p = 0; p < port_count; p++) begin
      for (int l = 0; l < lane_count; l++) begin
        for (int i = 0; i < pending_hdr[p][l].size(); i++) lossy_hdr[p].push_back(pending_hdr[p][l][i]);
        pending_hdr[p][l] = {};
      end
      outstanding[p] = 0;
      plc_left_at[p] = -10;
    end
    foreach (gnt_exp[i]) lossy_tags.push_back(gnt_exp[i].data[31:0]);
    for (int l = 0; l < lane_count; l++) begin
      cpl_items[l] = {};
      lane_pending[l] = {};
    end
    cpl_open = 0;
    gnt_exp = {};
    for (int i = 0; i < port_count; i++) spray_credit[i] = '0;
    spray_prev = 7;
    foreach (msgs[i]) begin
      if (msgs[i].state != FREED) begin
        x = msgs[i];
        x.state = FREED;
        msgs[i] = x;
      end
    end
    ctrl_force(4'hf);
    gen_core_reset();
  endfunction

  // the copy leaves its reset value when the handshake brings the ring's value, at most 24 ring cycles on
  function automatic void core_reset_rose();
    bit ring_busy;
    core_rose_once = 1'b1;
    counts_clear(core_rose_at);
    ring_busy = ring_rst_n !== 1'b1 || ring_low_age > 0;
    for (int b = 0; b < 4; b++) begin
      ctrl_v0[b] = 1'b1;
      ctrl_any[b] = 1'b0;
      ctrl_v1[b] = ring_busy ? 1'b1 : ring_ctrl[b];
      ctrl_t[b] = ring_busy ? FOREVER_NS : core_rose_at + 96.0;
    end
    last_post_at = -1000;
  endfunction

  // reset levels, hold rules and readies, on the values sampled at this edge
  function automatic void check_core_outputs();
    bit k0, b0, k1, b1, k2, b2;
    if (!judge_core) return;
    // readies and valids fall within 6 cycles of the reset input, which may fall just before an edge
    if (core_low_age >= 7 || (core_low_age == 0 && core_high_age <= 3 && last_low_len >= 8)) begin
      if (hdr_ready != 0 || post_ready || spray_req_ready)
        fail($sformatf("ready high in core reset: hdr %b post %b spray %b", hdr_ready, post_ready, spray_req_ready));
      if (plc_valid != 0 || cpl_valid || spray_gnt_valid)
        fail($sformatf("valid high in core reset: plc %b cpl %b grant %b", plc_valid, cpl_valid, spray_gnt_valid));
      return;
    end
    if (core_low_age > 0) return;

    // held outputs keep valid and data
    if (core_high_age >= 5) begin
      for (int p = 0; p < port_count; p++)
        if (prev_plc_valid[p] && !prev_plc_ready[p] && (!plc_valid[p] || plc_data[p] != prev_plc_data[p]))
          fail($sformatf("plc%0d dropped or changed a record before its transfer", p));
      if (prev_cpl_valid && !prev_cpl_ready && (!cpl_valid || cpl_data != prev_cpl_data))
        fail("cpl dropped or changed a record before its transfer");
      if (prev_gnt_valid && !prev_gnt_ready && (!spray_gnt_valid || spray_gnt_data != prev_gnt_data))
        fail("spray grant dropped or changed before its transfer");
    end
    for (int p = 0; p < port_count; p++)
      if (plc_valid[p] && outstanding[p] == 0 && lossy_hdr[p].size() == 0)
        fail($sformatf("plc%0d valid with no header outstanding", p));
    if (spray_gnt_valid && gnt_exp.size() == 0 && lossy_tags.size() == 0) fail("spray grant with no request outstanding");
    if (hold_check)
      for (int p = 0; p < port_count; p++)
        if (p != hold_port && hdr_valid[p] && !hdr_ready[p])
          fail($sformatf("hdr%0d not ready while plc%0d is held", p, hold_port));
    if (gnt_exp.size() > 0 && gnt_exp[0].due != 0 && cycle >= longint'(gnt_exp[0].due) && !spray_gnt_valid)
      fail("spray grant not given one cycle after an idle request");

    k0 = ctrl_known(0, b0);
    k1 = ctrl_known(1, b1);
    k2 = ctrl_known(2, b2);
    for (int p = 0; p < port_count; p++) begin
      if (hdr_ready[p]) begin
        // the ready sees a record that left at the previous edge one cycle late, so that entry is still taken
        if (outstanding[p] + int'(plc_left_at[p] == cycle - 1) >= PLC_QUEUE_ENTRIES)
          fail($sformatf("hdr%0d ready with %0d placements outstanding and %0d left at the previous edge", p,
                         outstanding[p], int'(plc_left_at[p] == cycle - 1)));
        if (k0 && !b0) fail($sformatf("hdr%0d ready while CTRL bit 0 is clear", p));
      end else if (core_high_age >= 9 && k0 && b0 && idle_age[p] >= 3) begin
        fail($sformatf("hdr%0d not ready on an idle port", p));
      end
    end
    if (post_ready) begin
      if (k1 && !b1) fail("post ready while CTRL bit 1 is clear");
    end else if (core_high_age >= 9 && k1 && b1 && cycle - last_post_at >= 64 && cpl_open == 0) begin
      fail("post not ready with the posting path idle");
    end
    if (spray_req_ready) begin
      if (k2 && !b2) fail("spray request ready while CTRL bit 2 is clear");
      if (weight_zero_seen[1]) fail("spray request ready two edges after every weight was sampled zero");
    end else if (core_high_age >= 9 && k2 && b2 && !weight_zero_seen[1] && gnt_idle_age >= 3) begin
      fail("spray request not ready with the grant path idle");
    end
  endfunction

  // a record that leaves a full placement queue at edge N frees its entry for a header at edge N + 2
  function automatic void check_pulses();
    if (!judge_core || core_low_age > 0) return;
    for (int p = 0; p < port_count; p++) begin
      if (cycle == plc_pulse_at[p] + 1 && !(plc_valid[p] && plc_ready[p]))
        fail($sformatf("bench: no plc%0d record left on the ready pulse", p));
      if (cycle == plc_pulse_at[p] + 3 && !hdr_ready[p])
        fail($sformatf("hdr%0d not ready two edges after a record left its full placement queue", p));
    end
  endfunction

  function automatic bit lossy_grant(logic [31:0] tag);
    foreach (lossy_tags[i])
      if (lossy_tags[i] == tag) begin
        lossy_tags.delete(i);
        return 1'b1;
      end
    return 1'b0;
  endfunction

  function automatic void take_core_outputs();
    int inc [5];
    for (int c = 0; c < 5; c++) inc[c] = 0;
    for (int p = 0; p < port_count; p++) begin
      if (plc_valid[p] && plc_ready[p]) begin
        inc[PLACED] += int'(plc_data[p][0]);
        inc[DUPLICATE] += int'(plc_data[p][1]);
        inc[MISS] += int'(plc_data[p][2]);
        take_record(p, plc_data[p]);
      end
    end
    if (cpl_valid && cpl_ready) begin
      if (cpl_data[1:0] == 2'd3) fail($sformatf("completion code 3: %s", cpl_text(cpl_data)));
      if (cpl_data[1:0] == CPL_DONE) inc[COMPLETE]++;
      else inc[REJECT]++;
      if (case_mode) case_cpl.push_back(cpl_data);
      else cpl_arrived(cpl_data);
    end
    if (spray_gnt_valid && spray_gnt_ready && absorbing && lossy_grant(spray_gnt_data[31:0])) begin
      // a grant of a request caught by the core reset
    end else if (spray_gnt_valid && spray_gnt_ready) begin
      if (gnt_exp.size() == 0) begin
        fail("spray grant taken with no request outstanding");
      end else begin
        gnt_exp_t g;
        g = gnt_exp.pop_front();
        if (g.any_port ? spray_gnt_data[31:0] != g.data[31:0] : spray_gnt_data != g.data)
          fail($sformatf("spray grant port %0d tag %h, expected port %0d tag %h", spray_gnt_data[34:32],
                         spray_gnt_data[31:0], g.data[34:32], g.data[31:0]));
        if (!g.any_port) grants[int'(g.data[34:32])]++;
        if (gnt_exp.size() > 0 && gnt_exp[0].due != 0) begin
          gnt_exp_t n;
          n = gnt_exp[0];
          n.due = '0;
          gnt_exp[0] = n;
        end
      end
    end
    count_outputs(inc);
  endfunction

  function automatic void take_core_inputs();
    for (int p = 0; p < port_count; p++) begin
      if (hdr_valid[p] && hdr_ready[p]) begin
        hdr_entry_t e;
        hdr_item_t item;
        if (hdr_q[p].size() == 0) fail($sformatf("bench: hdr%0d transfer with no header offered", p));
        item = hdr_q[p].pop_front();
        e.data = item.data;
        e.accepted = cycle;
        e.owner = item.owner;
        e.lossy = core_low_age > 0;
        pending_hdr[p][lane_of(f_conn(item.data), f_msg(item.data))].push_back(e);
        outstanding[p]++;
        hdr_accepted[p]++;
      end
    end
    if (post_valid && post_ready && post_q.size() > 0) begin
      post_item_t item;
      int id;
      inst_t x;
      item = post_q.pop_front();
      post_seq++;
      last_post_at = cycle;
      id = int'(item.message) - 1;
      if (!case_mode && core_low_age == 0) begin
        if (item.code != 0) begin
          // a freed slot takes this posting as a new message, and no reject follows
          if (id >= 0 && item.code == CPL_REJECT_DUPLICATE) begin
            x = msgs[id];
            if (x.state == FREED)
              fail($sformatf("bench: duplicate posting of %h/%h taken after its message completed", x.conn, x.msg));
          end
          expect_reject(item.data, item.code, post_seq);
        end else if (id >= 0) begin
          x = msgs[id];
          x.seq = post_seq;
          msgs[id] = x;
          lane_pending[x.lane].push_back(id);
        end
      end
    end
    if (spray_req_valid && spray_req_ready && spray_q.size() > 0) begin
      logic [31:0] tag;
      int pick;
      gnt_exp_t g;
      tag = spray_q.pop_front();
      if (core_low_age > 0) begin
        lossy_tags.push_back(tag);
      end else begin
        // The ready follows the weights two edges late, so a request can be taken at the first two edges at
        // which every weight is zero. Its credits reload to zero and no port is named, so the grant's port is
        // not judged.
        pick = spray_select(spray_weight);
        if (pick < 0) zero_weight_accepts++;
        g.any_port = pick < 0;
        g.data = {3'(pick < 0 ? 0 : pick), tag};
        g.due = (gnt_exp.size() == 0 && !spray_gnt_valid) ? 64'(cycle + 2) : '0;
        gnt_exp.push_back(g);
      end
    end
  endfunction

  function automatic void drive_core();
    for (int p = 0; p < port_count; p++) begin
      if (!(hdr_valid[p] && !hdr_ready[p])) begin
        if (hdr_q[p].size() > 0 && !chance(hdr_gap[p])) begin
          hdr_valid[p] <= 1'b1;
          hdr_data[p] <= hdr_q[p][0].data;
        end else begin
          hdr_valid[p] <= 1'b0;
        end
      end
      plc_ready[p] <= chance(plc_ready_pct[p]) || plc_pulse[p];
      if (plc_pulse[p]) plc_pulse_at[p] = cycle;
      plc_pulse[p] = 1'b0;
    end
    if (!(post_valid && !post_ready)) begin
      if (post_q.size() > 0 && !chance(post_gap)) begin
        post_valid <= 1'b1;
        post_data <= post_q[0].data;
      end else begin
        post_valid <= 1'b0;
      end
    end
    if (!(spray_req_valid && !spray_req_ready)) begin
      if (spray_q.size() > 0 && !spray_hold && !chance(spray_gap)) begin
        spray_req_valid <= 1'b1;
        spray_req_data <= spray_q[0];
      end else begin
        spray_req_valid <= 1'b0;
      end
    end
    cpl_ready <= chance(cpl_ready_pct);
    spray_gnt_ready <= chance(gnt_ready_pct);
    if (weight_pending_set) begin
      spray_weight <= weight_pending;
      weight_pending_set = 1'b0;
    end
  endfunction

  function automatic void set_weights(logic [63:0] w);
    weight_pending = w;
    weight_pending_set = 1'b1;
  endfunction

  function automatic void track_ready_changes();
    logic [9:0] now_ready;
    now_ready = {spray_req_ready, post_ready, hdr_ready};
    if (count_ready_changes)
      for (int i = 0; i < 10; i++) if (now_ready[i] != ready_last[i]) ready_changes[i]++;
    ready_last = now_ready;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      core_low_age++;
      core_high_age = 0;
      if (core_low_age == 1) core_reset_fell();
      // the reset tree may take up to 8 cycles to act
      if (core_low_age == 8) begin
        judge_core = 1'b1;
        core_reset_clear();
      end
    end else begin
      if (core_low_age >= 4 && core_low_age < 8 && judge_core) core_reset_clear();
      if (core_low_age >= 4) core_reset_rose();
      else if (core_low_age > 0 && judge_core) fail("bench: core reset shorter than 4 cycles");
      if (core_low_age > 0) last_low_len = core_low_age;
      core_low_age = 0;
      core_high_age++;
      if (core_high_age == 16 && absorbing) begin
        absorbing = 1'b0;
        for (int p = 0; p < port_count; p++) lossy_hdr[p] = {};
        lossy_tags = {};
      end
    end

    check_core_outputs();
    check_pulses();
    if (judge_core) begin
      take_core_outputs();
      take_core_inputs();
    end
    track_ready_changes();

    for (int p = 0; p < port_count; p++) idle_age[p] = (outstanding[p] == 0) ? idle_age[p] + 1 : 0;
    gnt_idle_age = (gnt_exp.size() == 0) ? gnt_idle_age + 1 : 0;
    weight_zero_seen = {weight_zero_seen[0], spray_weight == 0};
    if (cycle % 512 == 0) begin
      cpl_prune();
      hist_prune();
    end

    prev_plc_valid = plc_valid;
    prev_plc_ready = plc_ready;
    for (int p = 0; p < port_count; p++) prev_plc_data[p] = plc_data[p];
    prev_cpl_valid = cpl_valid;
    prev_cpl_ready = cpl_ready;
    prev_cpl_data = cpl_data;
    prev_gnt_valid = spray_gnt_valid;
    prev_gnt_ready = spray_gnt_ready;
    prev_gnt_data = spray_gnt_data;

    gen_step();
    case_step();
    if (spray_background && spray_q.size() < 2 && chance(spray_rate)) spray_q.push_back(32'(rand64()));
    drive_core();
  end
