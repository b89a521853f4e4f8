  // committed cases, replayed through the top's ports at the cycles they give
  typedef struct packed {
    logic [31:0] at;
    logic is_post;
    logic [2:0] port;
    logic [127:0] data;
  } case_item_t;

  case_item_t case_sched [$];
  longint case_start = 0;
  bit case_running = 0;
  int cases_run = 0;

  function automatic void case_step();
    case_item_t c;
    hdr_item_t h;
    post_item_t p;
    if (!case_running) return;
    while (case_sched.size() > 0 && longint'(case_sched[0].at) <= cycle - case_start) begin
      c = case_sched.pop_front();
      if (c.is_post) begin
        p.data = c.data;
        p.code = 2'd0;
        p.message = '0;
        post_q.push_back(p);
      end else begin
        h.data = c.data;
        h.owner = '0;
        hdr_q[c.port].push_back(h);
      end
    end
  endfunction

  // characters by code: some simulators read "\r" in a literal as a plain r
  localparam byte HASH = 8'd35;
  localparam byte NEWLINE = 8'd10;
  localparam byte RETURN = 8'd13;
  localparam byte SPACE = 8'd32;
  localparam byte TAB = 8'd9;

  function automatic string strip_comment(string line);
    for (int i = 0; i < line.len(); i++)
      if (line[i] == HASH || line[i] == NEWLINE || line[i] == RETURN) return line.substr(0, i - 1);
    return line;
  endfunction

  function automatic bit blank(string line);
    for (int i = 0; i < line.len(); i++) if (line[i] != SPACE && line[i] != TAB) return 1'b0;
    return 1'b1;
  endfunction

  function automatic int case_lane(int port, logic [57:0] handle, case_item_t items [$]);
    foreach (items[i])
      if (!items[i].is_post && int'(items[i].port) == port && f_handle(items[i].data) == handle)
        return lane_of(f_conn(items[i].data), f_msg(items[i].data));
    return 16;
  endfunction

  task automatic run_case(string name, case_item_t items [$], logic [95:0] want_plc [8][$], logic [63:0] want_cpl [$]);
    case_item_t sorted [$];
    logic [95:0] got_seq [$];
    logic [95:0] want_seq [$];
    logic [63:0] got_c [$];
    logic [63:0] want_c [$];
    int headers;
    int n;
    bit busy;
    headers = 0;
    foreach (items[i]) if (!items[i].is_post) headers++;
    n = 0;
    foreach (want_plc[p]) n += want_plc[p].size();
    if (n != headers) fail($sformatf("case %s: %0d headers but %0d expected records", name, headers, n));

    // a fresh block for every case
    core_reset(4);
    while (core_high_age < 12) @(posedge clk);
    for (int p = 0; p < port_count; p++) case_plc[p] = {};
    case_cpl = {};
    case_mode = 1'b1;
    sorted = items;
    sorted.sort(x) with (x.at);
    @(posedge clk);
    case_sched = sorted;
    case_start = cycle;
    case_running = 1'b1;

    n = 0;
    busy = 1'b1;
    while (busy) begin
      busy = case_sched.size() != 0 || post_q.size() != 0 || case_cpl.size() < want_cpl.size();
      for (int p = 0; p < port_count; p++) if (hdr_q[p].size() != 0 || outstanding[p] != 0) busy = 1'b1;
      if (busy) @(posedge clk);
      n++;
      if (n > 5000) begin
        fail($sformatf("case %s: outputs missing after 5000 cycles (%0d of %0d completions)", name, case_cpl.size(),
                       want_cpl.size()));
        return;
      end
    end
    clocks(80);
    case_running = 1'b0;

    // per port and lane in order, which also compares them as multisets
    for (int p = 0; p < port_count; p++)
      for (int l = 0; l <= lane_count; l++) begin
        got_seq = {};
        want_seq = {};
        for (int i = 0; i < case_plc[p].size(); i++) if (case_lane(p, case_plc[p][i][95:38], items) == l) got_seq.push_back(case_plc[p][i]);
        for (int i = 0; i < want_plc[p].size(); i++) if (case_lane(p, want_plc[p][i][95:38], items) == l) want_seq.push_back(want_plc[p][i]);
        if (got_seq.size() != want_seq.size())
          fail($sformatf("case %s port %0d lane %0d: %0d records, expected %0d", name, p, l, got_seq.size(),
                         want_seq.size()));
        foreach (want_seq[i])
          if (i < got_seq.size() && got_seq[i] != want_seq[i])
            fail($sformatf("case %s port %0d lane %0d record %0d: got %s, expected %s", name, p, l, i,
                           plc_text(got_seq[i]), plc_text(want_seq[i])));
      end
    for (int l = 0; l < lane_count; l++) begin
      got_c = {};
      want_c = {};
      foreach (case_cpl[i]) if (lane_of(case_cpl[i][63:40], case_cpl[i][39:26]) == l) got_c.push_back(case_cpl[i]);
      foreach (want_cpl[i]) if (lane_of(want_cpl[i][63:40], want_cpl[i][39:26]) == l) want_c.push_back(want_cpl[i]);
      if (got_c.size() != want_c.size())
        fail($sformatf("case %s lane %0d: %0d completions, expected %0d", name, l, got_c.size(), want_c.size()));
      foreach (want_c[i])
        if (i < got_c.size() && got_c[i] != want_c[i])
          fail($sformatf("case %s lane %0d completion %0d: got %s, expected %s", name, l, i, cpl_text(got_c[i]),
                         cpl_text(want_c[i])));
    end
    case_mode = 1'b0;
    cases_run++;
  endtask

  task automatic run_case_file(string path);
    int fd;
    string line;
    string word;
    int got;
    int at;
    int port;
    logic [23:0] conn;
    logic [13:0] msg;
    logic [7:0] index;
    logic [23:0] key;
    logic [23:0] cookie;
    logic [33:0] base;
    logic [57:0] handle;
    logic [95:0] rec;
    logic [63:0] crec;
    case_item_t c;
    case_item_t items [$];
    logic [95:0] want_plc [8][$];
    logic [63:0] want_cpl [$];
    int line_no;
    int in_file;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open case file %s", path));
      return;
    end
    line_no = 0;
    in_file = 0;
    while ($fgets(line, fd) != 0) begin
      line_no++;
      line = strip_comment(line);
      word = "";
      if (!blank(line)) got = $sscanf(line, "%s", word);
      c = '0;
      if (word == "") begin
      end else if (word == "post") begin
        got = $sscanf(line, "%s %d %h %h %h %h %h %h", word, at, conn, msg, index, key, cookie, base);
        if (got != 8) fail($sformatf("%s:%0d: bad post line", path, line_no));
        c.at = 32'(at);
        c.is_post = 1'b1;
        c.data = make_post(conn, msg, index, key, cookie, base);
        items.push_back(c);
      end else if (word == "hdr") begin
        got = $sscanf(line, "%s %d %d %h %h %h %h %h", word, at, port, conn, msg, index, key, handle);
        if (got != 8 || port < 0 || port > 7) fail($sformatf("%s:%0d: bad hdr line", path, line_no));
        c.at = 32'(at);
        c.port = 3'(port);
        c.data = make_hdr(conn, msg, index, key, handle);
        items.push_back(c);
      end else if (word == "expect_plc") begin
        got = $sscanf(line, "%s %d %h", word, port, rec);
        if (got != 3 || port < 0 || port > 7) fail($sformatf("%s:%0d: bad expect_plc line", path, line_no));
        want_plc[port].push_back(rec);
      end else if (word == "expect_cpl") begin
        got = $sscanf(line, "%s %h", word, crec);
        if (got != 2) fail($sformatf("%s:%0d: bad expect_cpl line", path, line_no));
        want_cpl.push_back(crec);
      end else if (word == "end") begin
        run_case($sformatf("%s:%0d", path, line_no), items, want_plc, want_cpl);
        items = {};
        for (int p = 0; p < port_count; p++) want_plc[p] = {};
        want_cpl = {};
        in_file++;
      end else begin
        fail($sformatf("%s:%0d: unknown item %s", path, line_no, word));
      end
    end
    $fclose(fd);
    if (items.size() != 0 || want_cpl.size() != 0) fail($sformatf("%s: items after the last end", path));
    if (in_file == 0) fail($sformatf("%s: no case", path));
  endtask

  task automatic test_cases();
    int fd;
    string line;
    string path;
    watchdog_ns = 30000.0;
    power_up();
    fd = $fopen("tests/cases/index.txt", "r");
    if (fd == 0) begin
      fail("cannot open tests/cases/index.txt");
      return;
    end
    while ($fgets(line, fd) != 0) begin
      line = strip_comment(line);
      if (!blank(line)) begin
        void'($sscanf(line, "%s", path));
        if (path.substr(0, 5) != "tests/") path = {"tests/cases/", path};
        run_case_file(path);
      end
    end
    $fclose(fd);
    if (cases_run == 0) fail("no case in tests/cases/index.txt");
    $display("cases: %0d replayed", cases_run);
  endtask
