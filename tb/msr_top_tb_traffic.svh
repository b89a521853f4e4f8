  // Random message traffic whose outcomes are all decided. Each message has one port, so its headers reach
  // its lane in port order. Every stored posting is followed by a duplicate posting, whose reject proves the
  // first processed. A set takes no posting while a message in it may be completing, and a message may not
  // send the header that can complete it while another posting to its set is unanswered.
  bit gen_on = 0;
  bit gen_new = 0;
  int gen_max_active = 0;
  int gen_lanes [$];
  logic [7:0] gen_ports = '0;
  int gen_post_pct = 0;
  int gen_small_set_pct = 0;
  int gen_noise_pct = 0;
  int gen_dup_pct = 0;
  int gen_range_pct = 0;
  int gen_badkey_pct = 0;
  int gen_reuse_pct = 0;
  int gen_long_pct = 0;
  int gen_active [8][$];
  int set_count [16][64];
  int set_completing [16][64];
  int set_unresolved [16][64];
  int reuse_pool [$];
  logic [27:0] tag_counter = '0;
  logic [23:0] key_counter = '0;
  logic [31:0] handle_counter = '0;
  int gen_done = 0;
  int gen_full_rejects = 0;

  function automatic logic [23:0] fresh_key();
    key_counter++;
    return key_counter * 24'h9e_3779;
  endfunction

  function automatic logic [37:0] fresh_name(int lane, int set);
    tag_counter++;
    return name_for(lane, set, tag_counter * 28'h9e3_779b);
  endfunction

  function automatic logic [57:0] fresh_handle();
    logic [63:0] r;
    r = rand64();
    handle_counter++;
    return {r[25:0], handle_counter};
  endfunction

  function automatic logic [7:0] random_last();
    int r;
    r = below(100);
    if (r < 35) return 8'(below(4));
    if (r < 100 - gen_long_pct - 15) return 8'(4 + below(28));
    if (r < 100 - gen_long_pct) return 8'(32 + below(96));
    return 8'd255;
  endfunction

  function automatic logic [127:0] random_post(logic [37:0] name, logic [7:0] last);
    return make_post(name[37:14], name[13:0], last, fresh_key(), 24'(rand64()), 34'(rand64()));
  endfunction

  // a stored posting and its duplicate probe; the caller has checked the set
  function automatic int post_message(int lane, int set, int port, logic [7:0] last, bit multi, bit driven,
                                      logic [37:0] name);
    logic [127:0] post;
    post_item_t item;
    int id;
    inst_t x;
    post = random_post(name, last);
    id = new_instance(post, multi, driven, port);
    x = msgs[id];
    x.holds_way = 1'b1;
    x.unresolved = 1'b1;
    msgs[id] = x;
    set_count[lane][set]++;
    set_unresolved[lane][set]++;
    item.data = post;
    item.code = 2'd0;
    item.message = 32'(id + 1);
    post_q.push_back(item);
    item.data = random_post(name, random_last());
    item.code = CPL_REJECT_DUPLICATE;
    item.message = 32'(id + 1);
    post_q.push_back(item);
    set_unresolved[lane][set]++;
    if (driven) gen_active[port].push_back(id);
    return id;
  endfunction

  function automatic void post_reject_full(int lane, int set);
    post_item_t item;
    item.data = random_post(fresh_name(lane, set), random_last());
    item.code = CPL_REJECT_FULL;
    item.message = '0;
    post_q.push_back(item);
    set_unresolved[lane][set]++;
    gen_full_rejects++;
  endfunction

  function automatic void post_duplicate(int id);
    post_item_t item;
    inst_t x;
    x = msgs[id];
    item.data = random_post({x.conn, x.msg}, random_last());
    item.code = CPL_REJECT_DUPLICATE;
    item.message = 32'(id + 1);
    post_q.push_back(item);
    set_unresolved[x.lane][x.set]++;
  endfunction

  function automatic bit set_open(int lane, int set);
    return set_completing[lane][set] == 0;
  endfunction

  function automatic void gen_new_message();
    int lane;
    int set;
    int port;
    int pick;
    logic [37:0] name;
    port = below(8);
    if (!gen_ports[port] || gen_lanes.size() == 0) return;
    if (gen_reuse_pct > 0 && reuse_pool.size() > 0 && chance(gen_reuse_pct)) begin
      pick = below(reuse_pool.size());
      name = {msgs[reuse_pool[pick]].conn, msgs[reuse_pool[pick]].msg};
      lane = int'(msgs[reuse_pool[pick]].lane);
      set = int'(msgs[reuse_pool[pick]].set);
      if (!set_open(lane, set) || set_count[lane][set] >= 2 || gen_active[port].size() >= gen_max_active) return;
      reuse_pool.delete(pick);
    end else begin
      lane = gen_lanes[below(gen_lanes.size())];
      set = chance(gen_small_set_pct) ? below(3) : below(64);
      if (!set_open(lane, set)) return;
      if (set_count[lane][set] >= 2) begin
        post_reject_full(lane, set);
        return;
      end
      if (gen_active[port].size() >= gen_max_active) return;
      name = fresh_name(lane, set);
    end
    void'(post_message(lane, set, port, random_last(), 1'b0, 1'b1, name));
  endfunction

  function automatic void push_header(int port, logic [127:0] h, int owner);
    hdr_item_t item;
    item.data = h;
    item.owner = 32'(owner + 1);
    hdr_q[port].push_back(item);
  endfunction

  function automatic void gen_noise_header(int port);
    logic [37:0] name;
    hdr_item_t item;
    if (gen_lanes.size() == 0) return;
    name = fresh_name(gen_lanes[below(gen_lanes.size())], below(64));
    item.data = make_hdr(name[37:14], name[13:0], 8'(below(256)), 24'(rand64()), fresh_handle());
    item.owner = '0;
    hdr_q[port].push_back(item);
  endfunction

  function automatic bit covers_all(logic [255:0] sent, logic [7:0] last);
    for (int i = 0; i <= int'(last); i++) if (!sent[i]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void gen_header(int port);
    int id;
    int index;
    inst_t x;
    logic [255:0] trial;
    int others;
    logic [23:0] key;
    if (gen_active[port].size() == 0 || chance(gen_noise_pct)) begin
      if (gen_new && chance(30)) gen_noise_header(port);
      return;
    end
    id = gen_active[port][below(gen_active[port].size())];
    x = msgs[id];
    index = -1;
    key = x.key;
    if (chance(gen_badkey_pct)) begin
      // a wrong key never delivers its index
      x.inflight++;
      msgs[id] = x;
      push_header(port, make_hdr(x.conn, x.msg, 8'(below(256)), x.key ^ 24'h80_0001, fresh_handle()), id);
      return;
    end
    if (x.state == FREED) begin
      if (x.late == 0) return;
      index = below(int'(x.last) + 1);
      x.late--;
    end else if (x.resend != 0) begin
      for (int i = 255; i >= 0; i--) if (x.resend[i]) index = i;
      x.resend[index] = 1'b0;
    end else if (x.sent != 0 && chance(gen_dup_pct)) begin
      index = below(int'(x.last) + 1);
      if (!x.sent[index]) return;
    end else if (x.last != 8'd255 && chance(gen_range_pct)) begin
      index = int'(x.last) + 1 + below(255 - int'(x.last));
    end else if (int'(x.next) <= int'(x.last)) begin
      index = int'(x.next);
      trial = x.sent;
      trial[index] = 1'b1;
      if (!x.completing && covers_all(trial, x.last)) begin
        others = set_unresolved[x.lane][x.set] - int'(x.unresolved);
        if (others > 0) return;
        x.completing = 1'b1;
        set_completing[x.lane][x.set]++;
      end
      x.sent = trial;
      x.next++;
    end else begin
      return;
    end
    x.inflight++;
    msgs[id] = x;
    push_header(port, make_hdr(x.conn, x.msg, 8'(index), key, fresh_handle()), id);
  endfunction

  function automatic void gen_retire(int port);
    int keep [$];
    for (int i = 0; i < gen_active[port].size(); i++) begin
      inst_t x;
      x = msgs[gen_active[port][i]];
      if (x.state == FREED && x.late == 0 && x.inflight == 0) begin
        gen_done++;
        if (!x.multi) reuse_pool.push_back(gen_active[port][i]);
      end else begin
        keep.push_back(gen_active[port][i]);
      end
    end
    gen_active[port] = keep;
    if (reuse_pool.size() > 64) void'(reuse_pool.pop_front());
  endfunction

  function automatic void gen_step();
    if (!gen_on) return;
    if (gen_new && post_q.size() < 3 && chance(gen_post_pct)) gen_new_message();
    for (int p = 0; p < port_count; p++) begin
      if (gen_ports[p] && hdr_q[p].size() < 2) gen_header(p);
      gen_retire(p);
    end
  endfunction

  // feedback from the scoreboard
  function automatic void gen_record_done(int id);
    inst_t x;
    if (id < 0 || id >= msgs.size()) return;
    x = msgs[id];
    if (x.inflight > 0) x.inflight--;
    msgs[id] = x;
  endfunction

  function automatic void gen_premiss(int owner, int id, logic [7:0] index);
    inst_t x;
    if (owner != id) return;
    x = msgs[id];
    if (index <= x.last) x.resend[index] = 1'b1;
    msgs[id] = x;
  endfunction

  function automatic void gen_resolved(int id);
    inst_t x;
    x = msgs[id];
    if (!x.unresolved) return;
    x.unresolved = 1'b0;
    msgs[id] = x;
    set_unresolved[x.lane][x.set]--;
  endfunction

  function automatic void gen_reject_seen(int lane, int set);
    set_unresolved[lane][set]--;
  endfunction

  function automatic void gen_freed(int id);
    inst_t x;
    x = msgs[id];
    if (x.holds_way) begin
      x.holds_way = 1'b0;
      set_count[x.lane][x.set]--;
    end
    if (x.completing) begin
      x.completing = 1'b0;
      set_completing[x.lane][x.set]--;
    end
    x.late = 4'(below(3));
    msgs[id] = x;
  endfunction

  // after a core reset every slot is free; an offered posting will be the first of its set
  function automatic void gen_core_reset();
    post_item_t held;
    hdr_item_t hheld;
    int id;
    inst_t x;
    for (int l = 0; l < lane_count; l++)
      for (int s = 0; s < 64; s++) begin
        set_count[l][s] = 0;
        set_completing[l][s] = 0;
        set_unresolved[l][s] = 0;
      end
    for (int p = 0; p < port_count; p++) begin
      gen_active[p] = {};
      if (hdr_valid[p] && hdr_q[p].size() > 0) begin
        hheld = hdr_q[p][0];
        hheld.owner = '0;
        hdr_q[p] = {hheld};
      end else begin
        hdr_q[p] = {};
      end
    end
    reuse_pool = {};
    if (case_mode) return;
    if (post_valid && post_q.size() > 0) begin
      held = post_q[0];
      id = new_instance(held.data, 1'b0, 1'b0, 0);
      x = msgs[id];
      x.holds_way = 1'b1;
      msgs[id] = x;
      set_count[x.lane][x.set] = 1;
      held.code = 2'd0;
      held.message = 32'(id + 1);
      post_q = {held};
    end else begin
      post_q = {};
    end
  endfunction

  function automatic void gen_setup(int lanes_from, int lanes_to);
    gen_lanes = {};
    for (int l = lanes_from; l <= lanes_to; l++) gen_lanes.push_back(l);
    gen_ports = 8'hff;
    gen_max_active = 3;
    gen_post_pct = 20;
    gen_small_set_pct = 40;
    gen_noise_pct = 4;
    gen_dup_pct = 6;
    gen_range_pct = 4;
    gen_badkey_pct = 4;
    gen_reuse_pct = 20;
    gen_long_pct = 3;
    gen_new = 1'b1;
    gen_on = 1'b1;
  endfunction
