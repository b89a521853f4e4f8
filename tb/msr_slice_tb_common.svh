import msr_pkg::*;

// run control
string test_name = "";
int unsigned seed = 1;
real period_ns = 0.64;
int cycle = 0;
int cycle_limit = 50000;
int failures = 0;
logic [2:0] slice_id = 3'd0;

// clock and reset
logic clk = 1'b1;
logic rst_req = 1'b1;
logic rst_n = 1'b0;

// slice ports
logic hdr_valid = 1'b0;
logic [130:0] hdr_data = '0;
logic hdr_credit;
logic post_valid = 1'b0;
logic [127:0] post_data = '0;
logic post_credit;
logic plc_valid;
logic [98:0] plc_data;
logic plc_credit = 1'b0;
logic cpl_valid;
logic [63:0] cpl_data;
logic cpl_credit = 1'b0;
logic scan_en = 1'b0;
logic [1:0] scan_in = 2'b00;
logic [1:0] scan_out;

initial begin
  if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.64;
  forever #(period_ns / 2.0) clk = ~clk;
end

// outcomes
localparam int OUT_ANY = 0;
localparam int OUT_PLACED = 1;
localparam int OUT_LAST = 2;
localparam int OUT_DUPLICATE = 3;
localparam int OUT_MISS = 4;
localparam int OUT_STORED = 5;
localparam int OUT_FULL = 6;
localparam int OUT_REPOSTED = 7;
int outcome_count [8] = '{default: 0};

function automatic string outcome_name(int outcome);
  case (outcome)
    OUT_PLACED: return "placed";
    OUT_LAST: return "placed+last";
    OUT_DUPLICATE: return "duplicate";
    OUT_MISS: return "miss";
    OUT_STORED: return "stored";
    OUT_FULL: return "rejected (set full)";
    OUT_REPOSTED: return "rejected (already posted)";
    default: return "any";
  endcase
endfunction

// failure report
function automatic void fail(string what);
  failures++;
  $display("BENCH FAIL cycle %0d test %s: %s", cycle, test_name, what);
  $error("cycle %0d: %s", cycle, what);
  $finish;
endfunction

// random numbers, one stream for stimulus and one for credit returns
longint unsigned stim_state = 64'h9e3779b97f4a7c15;
longint unsigned flow_state = 64'hc2b2ae3d27d4eb4f;

function automatic longint unsigned next_state(inout longint unsigned state);
  state ^= state << 13;
  state ^= state >> 7;
  state ^= state << 17;
  return state;
endfunction

function automatic int unsigned rnd(int unsigned n);
  longint unsigned value = next_state(stim_state);
  return int'((value >> 11) % longint'(n));
endfunction

function automatic logic [63:0] rnd64();
  return next_state(stim_state);
endfunction

function automatic bit chance(int permille);
  return rnd(1000) < permille;
endfunction

function automatic bit flow_chance(int permille);
  longint unsigned value = next_state(flow_state);
  return ((value >> 11) % 1000) < longint'(permille);
endfunction

// message naming
typedef struct packed {
  logic [23:0] conn;
  logic [13:0] msg;
  logic [23:0] key;
  logic [7:0] last;
} message_t;

int next_tag = 1;

function automatic message_t message_of_hash(logic [37:0] h);
  message_t m;
  logic [34:0] y = h[37:3];
  logic [34:0] x = y ^ (y >> 14) ^ (y >> 28);
  logic [2:0] fold;
  m.conn = '0;
  m.conn[23:3] = x[34:14];
  m.msg = x[13:0];
  fold = m.conn[5:3] ^ m.conn[8:6] ^ m.conn[11:9] ^ m.conn[14:12]
       ^ m.conn[17:15] ^ m.conn[20:18] ^ m.conn[23:21];
  m.conn[2:0] = h[2:0] ^ fold;
  if (msg_hash(m.conn, m.msg) != h) fail($sformatf("bench: no message for hash %h", h));
  m.key = 24'(rnd64());
  m.last = 8'd0;
  return m;
endfunction

// with one lane the lane bit stays part of the message name
function automatic message_t new_message(int lane, int set);
  logic [27:0] tag = {16'(rnd64()), 12'(next_tag)};
  next_tag++;
  return message_of_hash({tag, 6'(set), 1'(lane), slice_id});
endfunction

function automatic logic [37:0] hash_of(message_t m);
  return msg_hash(m.conn, m.msg);
endfunction

function automatic int lane_of(logic [23:0] conn, logic [13:0] msg);
  logic [37:0] h = msg_hash(conn, msg);
  return LANES == 2 ? int'(h[3]) : 0;
endfunction

function automatic int lane_of_message(message_t m);
  return lane_of(m.conn, m.msg);
endfunction

function automatic logic [127:0] header_word(message_t m, int index, logic [23:0] key, logic [57:0] handle);
  return {handle, key, 8'(index), m.msg, m.conn};
endfunction

function automatic logic [127:0] posting_word(message_t m, logic [23:0] cookie, logic [33:0] base);
  return {base, cookie, m.key, m.last, m.msg, m.conn};
endfunction

// reference state of the slots
logic         slot_valid [2][64][2];
logic [34:0]  slot_name  [2][64][2];
logic [127:0] slot_post  [2][64][2];
logic [255:0] slot_bits  [2][64][2];

typedef struct packed {
  logic [95:0] record;
  int seq;
  int sent;
} plc_expect_t;

typedef struct packed {
  logic [63:0] record;
  int seq;
  int sent;
} cpl_expect_t;

// placement queues by port * 2 + lane, completion queues by lane
plc_expect_t plc_expect [16][$];
cpl_expect_t cpl_expect [2][$];
int op_seq = 0;

function automatic void model_clear();
  for (int l = 0; l < 2; l++) begin
    for (int s = 0; s < 64; s++) begin
      for (int w = 0; w < 2; w++) begin
        slot_valid[l][s][w] = 1'b0;
        slot_name[l][s][w] = '0;
        slot_post[l][s][w] = '0;
        slot_bits[l][s][w] = '0;
      end
    end
    cpl_expect[l].delete();
  end
  for (int q = 0; q < 16; q++) plc_expect[q].delete();
endfunction

function automatic int find_way(logic [37:0] h, int lane);
  int s = int'(h[9:4]);
  for (int w = 0; w < 2; w++) begin
    if (slot_valid[lane][s][w] && slot_name[lane][s][w] == h[37:3]) return w;
  end
  return -1;
endfunction

function automatic int model_post(logic [127:0] word);
  logic [23:0] conn = word[23:0];
  logic [13:0] msg = word[37:24];
  logic [7:0] last = word[45:38];
  logic [23:0] cookie = word[93:70];
  logic [37:0] h = msg_hash(conn, msg);
  int lane = lane_of(conn, msg);
  int s = int'(h[9:4]);
  int w;
  logic [1:0] code;
  op_seq++;
  if (find_way(h, lane) >= 0) begin
    code = CPL_REJECT_DUPLICATE;
  end else if (slot_valid[lane][s][0] && slot_valid[lane][s][1]) begin
    code = CPL_REJECT_FULL;
  end else begin
    w = slot_valid[lane][s][0] ? 1 : 0;
    slot_valid[lane][s][w] = 1'b1;
    slot_name[lane][s][w] = h[37:3];
    slot_post[lane][s][w] = word;
    slot_bits[lane][s][w] = ~((256'd2 << last) - 256'd1);
    return OUT_STORED;
  end
  cpl_expect[lane].push_back('{{conn, msg, cookie, code}, op_seq, cycle});
  return code == CPL_REJECT_FULL ? OUT_FULL : OUT_REPOSTED;
endfunction

function automatic int model_header(logic [2:0] port, logic [127:0] word);
  logic [23:0] conn = word[23:0];
  logic [13:0] msg = word[37:24];
  logic [7:0] index = word[45:38];
  logic [23:0] key = word[69:46];
  logic [57:0] handle = word[127:70];
  logic [37:0] h = msg_hash(conn, msg);
  int lane = lane_of(conn, msg);
  int s = int'(h[9:4]);
  int w = find_way(h, lane);
  logic [95:0] record;
  logic [127:0] post;
  int outcome;
  op_seq++;
  if (w < 0 || slot_post[lane][s][w][69:46] != key) begin
    record = {handle, 34'd0, 4'b0100};
    outcome = OUT_MISS;
  end else if (slot_bits[lane][s][w][index]) begin
    record = {handle, 34'd0, 4'b0010};
    outcome = OUT_DUPLICATE;
  end else begin
    post = slot_post[lane][s][w];
    slot_bits[lane][s][w][index] = 1'b1;
    record = {handle, 34'(post[127:94] + 34'(index)), 4'b0001};
    outcome = OUT_PLACED;
    if (&slot_bits[lane][s][w]) begin
      record[3] = 1'b1;
      outcome = OUT_LAST;
      slot_valid[lane][s][w] = 1'b0;
      cpl_expect[lane].push_back('{{post[23:0], post[37:24], post[93:70], CPL_DONE}, op_seq, cycle});
    end
  end
  plc_expect[int'(port) * 2 + lane].push_back('{record, op_seq, cycle});
  return outcome;
endfunction

function automatic bit expectations_empty();
  for (int q = 0; q < 16; q++) if (plc_expect[q].size() != 0) return 0;
  for (int l = 0; l < 2; l++) if (cpl_expect[l].size() != 0) return 0;
  return 1;
endfunction

function automatic int expected_count();
  int n = 0;
  for (int q = 0; q < 16; q++) n += plc_expect[q].size();
  for (int l = 0; l < 2; l++) n += cpl_expect[l].size();
  return n;
endfunction

// slot lookups for the tests
function automatic bit is_posted(message_t m);
  return find_way(hash_of(m), lane_of_message(m)) >= 0;
endfunction

function automatic logic [255:0] bits_of(message_t m);
  logic [37:0] h = hash_of(m);
  int lane = lane_of_message(m);
  int w = find_way(h, lane);
  return w < 0 ? '1 : slot_bits[lane][int'(h[9:4])][w];
endfunction

function automatic logic [23:0] posted_key(message_t m);
  logic [37:0] h = hash_of(m);
  int lane = lane_of_message(m);
  int w = find_way(h, lane);
  return w < 0 ? m.key : slot_post[lane][int'(h[9:4])][w][69:46];
endfunction

function automatic string plc_text(logic [98:0] data);
  return $sformatf("port %0d handle %h address %h flags last=%0d miss=%0d duplicate=%0d placed=%0d",
                   data[98:96], data[95:38], data[37:4], data[3], data[2], data[1], data[0]);
endfunction

function automatic string cpl_text(logic [63:0] data);
  return $sformatf("conn %h msg %h cookie %h code %0d", data[63:40], data[39:26], data[25:2], data[1:0]);
endfunction

// stimulus queues
typedef struct packed {
  int at;
  int want;
  bit exact;
  logic [2:0] port;
  logic [127:0] word;
} item_t;

item_t hdr_pending [$];
item_t post_pending [$];

// case replay runs both inputs on one case clock
bit lockstep = 1'b0;
int case_time = 0;
int case_stalls = 0;

// credits held by the bench, and by the slice as the bench counts them
int hdr_credits = 6;
int post_credits = 6;
int plc_credits = 6;
int cpl_credits = 6;
int plc_owed = 0;
int cpl_owed = 0;

// credit return control
bit plc_hold = 1'b0;
bit cpl_hold = 1'b0;
int plc_return_permille = 1000;
int cpl_return_permille = 1000;

// observation
bit reset_seen = 1'b0;
bit prev_reset = 1'b0;
int hdr_sent = 0;
int post_sent = 0;
int hdr_returned = 0;
int post_returned = 0;
int plc_taken = 0;
int cpl_taken = 0;
int placed_by_lane [2] = '{0, 0};
int plc_latency = 0;
int plc_lane_log [$];
int cpl_lane_log [$];
logic [98:0] plc_seen [$];
logic [63:0] cpl_seen [$];
bit collect_seen = 1'b0;

// output events per cycle: hdr_credit, post_credit, plc_valid, cpl_valid
bit events_on = 1'b0;
logic [3:0] events [$];

function automatic void take_plc(logic [98:0] data);
  int port = int'(data[98:96]);
  int lane = -1;
  plc_expect_t head;
  string heads = "";
  for (int l = 0; l < LANES; l++) begin
    if (plc_expect[port * 2 + l].size() > 0 && plc_expect[port * 2 + l][0].record == data[95:0]) begin
      if (lane < 0 || plc_expect[port * 2 + l][0].seq < plc_expect[port * 2 + lane][0].seq) lane = l;
    end
  end
  if (lane < 0) begin
    for (int l = 0; l < LANES; l++) begin
      bit later = 1'b0;
      foreach (plc_expect[port * 2 + l][i]) if (plc_expect[port * 2 + l][i].record == data[95:0]) later = 1'b1;
      if (plc_expect[port * 2 + l].size() > 0)
        heads = {heads, $sformatf("; lane %0d expects %s%s", l, plc_text({data[98:96], plc_expect[port * 2 + l][0].record}),
                                  later ? " (record is further back: out of order)" : "")};
      else
        heads = {heads, $sformatf("; lane %0d expects nothing", l)};
    end
    fail({"unexpected placement record ", plc_text(data), heads});
    return;
  end
  head = plc_expect[port * 2 + lane].pop_front();
  plc_latency = cycle - head.sent;
  if (data[0]) placed_by_lane[lane]++;
  plc_lane_log.push_back(lane);
  if (collect_seen) plc_seen.push_back(data);
endfunction

function automatic void take_cpl(logic [63:0] data);
  int lane = lane_of(data[63:40], data[39:26]);
  bit later = 1'b0;
  if (cpl_expect[lane].size() == 0 || cpl_expect[lane][0].record != data) begin
    foreach (cpl_expect[lane][i]) if (cpl_expect[lane][i].record == data) later = 1'b1;
    if (cpl_expect[lane].size() > 0)
      fail($sformatf("unexpected completion %s; lane %0d expects %s%s", cpl_text(data), lane,
                     cpl_text(cpl_expect[lane][0].record), later ? " (record is further back: out of order)" : ""));
    else
      fail($sformatf("unexpected completion %s; lane %0d expects nothing", cpl_text(data), lane));
    return;
  end
  void'(cpl_expect[lane].pop_front());
  cpl_lane_log.push_back(lane);
  if (collect_seen) cpl_seen.push_back(data);
endfunction

function automatic void check_want(string what, int want, int outcome, logic [127:0] word);
  outcome_count[outcome]++;
  if (want != OUT_ANY && want != outcome)
    fail($sformatf("bench scenario: %s conn %h msg %h index %0d should be %s, the reference gives %s",
                   what, word[23:0], word[37:24], word[45:38], outcome_name(want), outcome_name(outcome)));
endfunction

function automatic bit item_due(item_t item);
  return lockstep ? item.at <= case_time : item.at <= cycle;
endfunction

// all bench activity is on the falling edge, so the slice samples stable inputs
always @(negedge clk) begin
  bit edge_reset;
  bit send_hdr;
  bit send_post;
  bit due_hdr;
  bit due_post;
  item_t hdr_item;
  item_t post_item;
  int outcome;

  cycle = cycle + 1;
  if (cycle > cycle_limit) fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
  edge_reset = rst_req;
  rst_n = !rst_req;
  if (events_on) events.push_back({hdr_credit, post_credit, plc_valid, cpl_valid});

  // credit returns
  plc_credit = 1'b0;
  cpl_credit = 1'b0;
  if (reset_seen && !edge_reset) begin
    if (plc_owed > 0 && !plc_hold && flow_chance(plc_return_permille)) begin
      plc_credit = 1'b1;
      plc_owed--;
      plc_credits++;
    end
    if (cpl_owed > 0 && !cpl_hold && flow_chance(cpl_return_permille)) begin
      cpl_credit = 1'b1;
      cpl_owed--;
      cpl_credits++;
    end
  end

  // slice outputs at this edge
  if (reset_seen) begin
    if (prev_reset) begin
      if (plc_valid !== 1'b0 || cpl_valid !== 1'b0 || hdr_credit !== 1'b0 || post_credit !== 1'b0)
        fail($sformatf("output active while in reset: plc_valid %b cpl_valid %b hdr_credit %b post_credit %b",
                       plc_valid, cpl_valid, hdr_credit, post_credit));
    end else begin
      if (plc_valid === 1'b1) begin
        if (plc_credits < 1) fail({"placement record sent without a credit: ", plc_text(plc_data)});
        plc_credits--;
        plc_owed++;
        plc_taken++;
        take_plc(plc_data);
      end else if (plc_valid !== 1'b0) begin
        fail("plc_valid unknown");
      end
      if (cpl_valid === 1'b1) begin
        if (cpl_credits < 1) fail({"completion sent without a credit: ", cpl_text(cpl_data)});
        cpl_credits--;
        cpl_owed++;
        cpl_taken++;
        take_cpl(cpl_data);
      end else if (cpl_valid !== 1'b0) begin
        fail("cpl_valid unknown");
      end
    end
  end

  // stimulus
  hdr_valid = 1'b0;
  post_valid = 1'b0;
  send_hdr = 1'b0;
  send_post = 1'b0;
  if (edge_reset) begin
    model_clear();
    hdr_credits = 6;
    post_credits = 6;
    plc_credits = 6;
    cpl_credits = 6;
    plc_owed = 0;
    cpl_owed = 0;
  end else if (reset_seen) begin
    if (lockstep) begin
      due_hdr = hdr_pending.size() > 0 && item_due(hdr_pending[0]);
      due_post = post_pending.size() > 0 && item_due(post_pending[0]);
      if ((due_hdr && hdr_credits == 0) || (due_post && post_credits == 0)) begin
        case_stalls++;
      end else begin
        send_hdr = due_hdr;
        send_post = due_post;
        case_time++;
      end
    end else begin
      send_hdr = hdr_pending.size() > 0 && item_due(hdr_pending[0]) && hdr_credits > 0;
      send_post = post_pending.size() > 0 && item_due(post_pending[0]) && post_credits > 0;
    end
    if (send_post) begin
      post_item = post_pending.pop_front();
      if (post_item.exact && post_item.at != cycle)
        fail($sformatf("bench: posting meant for cycle %0d could only go at %0d", post_item.at, cycle));
      post_valid = 1'b1;
      post_data = post_item.word;
      post_credits--;
      post_sent++;
      outcome = model_post(post_item.word);
      check_want("posting", post_item.want, outcome, post_item.word);
    end
    if (send_hdr) begin
      hdr_item = hdr_pending.pop_front();
      if (hdr_item.exact && hdr_item.at != cycle)
        fail($sformatf("bench: header meant for cycle %0d could only go at %0d", hdr_item.at, cycle));
      hdr_valid = 1'b1;
      hdr_data = {hdr_item.port, hdr_item.word};
      hdr_credits--;
      hdr_sent++;
      outcome = model_header(hdr_item.port, hdr_item.word);
      check_want("header", hdr_item.want, outcome, hdr_item.word);
    end

    // credits returned at this edge can be spent from the next one
    if (!prev_reset) begin
      if (hdr_credit === 1'b1) begin
        hdr_credits++;
        hdr_returned++;
        if (hdr_credits > 6) fail("hdr_credit returned a credit for an entry the bench never filled");
      end
      if (post_credit === 1'b1) begin
        post_credits++;
        post_returned++;
        if (post_credits > 6) fail("post_credit returned a credit for an entry the bench never filled");
      end
    end
  end

  prev_reset = edge_reset;
  if (edge_reset) reset_seen = 1'b1;
end

// test helpers, all called from the rising edge
task automatic step(int n = 1);
  repeat (n) @(posedge clk);
endtask

function automatic int next_cycle();
  return cycle + 1;
endfunction

int handle_count = 0;

function automatic logic [57:0] new_handle();
  handle_count++;
  return {26'(rnd64()), 32'(handle_count)};
endfunction

function automatic void push_header(message_t m, int index, logic [23:0] key, int at = 0, int want = OUT_ANY,
                                    bit exact = 1'b0, int port = -1);
  item_t item;
  item.at = at;
  item.want = want;
  item.exact = exact;
  item.port = port < 0 ? 3'(rnd(8)) : 3'(port);
  item.word = header_word(m, index, key, new_handle());
  hdr_pending.push_back(item);
endfunction

function automatic void hdr(message_t m, int index, int at = 0, int want = OUT_ANY);
  push_header(m, index, m.key, at, want, at != 0);
endfunction

function automatic void post(message_t m, int at = 0, int want = OUT_ANY);
  item_t item;
  item.at = at;
  item.want = want;
  item.exact = at != 0;
  item.port = 3'd0;
  item.word = posting_word(m, 24'(rnd64()), 34'(rnd64() % 64'h3_ffff_ff00));
  post_pending.push_back(item);
endfunction

function automatic bit idle();
  return hdr_pending.size() == 0 && post_pending.size() == 0 && hdr_credits == 6 && post_credits == 6
         && expectations_empty() && plc_owed == 0 && cpl_owed == 0;
endfunction

function automatic string state_text();
  return $sformatf("pending headers %0d postings %0d, bench credits hdr %0d post %0d, records outstanding %0d, owed plc %0d cpl %0d",
                   hdr_pending.size(), post_pending.size(), hdr_credits, post_credits, expected_count(),
                   plc_owed, cpl_owed);
endfunction

task automatic wait_idle(int limit = 3000);
  int start = cycle;
  while (!idle()) begin
    if (cycle - start > limit) fail({"slice did not drain: ", state_text()});
    step();
  end
  step(2);
endtask

// send every clear bit of a posted message
function automatic void complete(message_t m);
  logic [255:0] bits = bits_of(m);
  logic [23:0] key = posted_key(m);
  for (int i = 0; i < 256; i++) if (!bits[i]) push_header(m, i, key);
endfunction

// every outcome kind must have happened for a random run to count
function automatic void require_outcomes(int first, int final_outcome);
  for (int k = first; k <= final_outcome; k++)
    if (outcome_count[k] == 0) fail($sformatf("bench: the run produced no %s outcome", outcome_name(k)));
endfunction

task automatic apply_reset(int length);
  rst_req = 1'b1;
  step(length);
  rst_req = 1'b0;
endtask

task automatic finish_run();
  plc_hold = 1'b0;
  cpl_hold = 1'b0;
  plc_return_permille = 1000;
  cpl_return_permille = 1000;
  wait_idle(20000);
  step(30);
  if (!idle()) fail({"records after the drain: ", state_text()});
  $display("summary: %0d headers %0d postings, %0d placement records %0d completions, placed %0d last %0d duplicate %0d miss %0d stored %0d full %0d reposted %0d",
           hdr_sent, post_sent, plc_taken, cpl_taken, outcome_count[OUT_PLACED], outcome_count[OUT_LAST],
           outcome_count[OUT_DUPLICATE], outcome_count[OUT_MISS], outcome_count[OUT_STORED],
           outcome_count[OUT_FULL], outcome_count[OUT_REPOSTED]);
  if (failures == 0) $display("BENCH PASS");
  $finish;
endtask

`include "msr_slice_tb_tests.svh"

initial begin
  if (!$value$plusargs("test=%s", test_name)) test_name = default_test;
  if (!$value$plusargs("seed=%d", seed)) seed = 1;
  stim_state ^= 64'(seed) * 64'h2545f4914f6cdd1d;
  flow_state ^= 64'(seed) * 64'h9e3779b97f4a7c15;
  void'(rnd64());
  void'(next_state(flow_state));
  slice_id = 3'(rnd(8));
  model_clear();
  $display("test %s seed %0d lanes %0d period %0.3f ns slice %0d", test_name, seed, LANES, period_ns, slice_id);

  apply_reset(6);
  step(2);
  run_test(test_name);
  finish_run();
end
