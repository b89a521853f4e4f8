module msr_lane
  import msr_pkg::*;
#(
  parameter bit ONE_LANE = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   op_valid,
  input  logic                   op_is_post,
  input  logic [HDR_W-1:0]       op_data,
  input  logic [PORT_W-1:0]      op_port,
  output logic                   hdr_can_enter,
  output logic                   post_can_enter,

  output logic                   plc_valid,
  output logic [SLICE_PLC_W-1:0] plc_data,
  input  logic                   plc_take,

  output logic                   cpl_valid,
  output logic [CPL_W-1:0]       cpl_data,
  input  logic                   cpl_take
);

  localparam int unsigned QUEUE_COUNT_W = 4;

  logic                   c_valid;
  logic                   c_post;
  logic [HDR_W-1:0]       c_record;
  logic [PORT_W-1:0]      c_port;

  logic                   r_valid;
  logic                   r_post;
  logic [1:0]             r_match;
  logic [1:0]             r_occupied;
  logic [HDR_W-1:0]       r_record;
  logic [PORT_W-1:0]      r_port;

  logic                   m_valid;
  logic                   m_post;
  logic                   m_owned;
  logic [6:0]             m_slot;
  logic [1:0]             m_code;
  logic                   m_take_merge;
  logic                   m_take_copy;
  logic                   m_take_stored;
  logic [HDR_W-1:0]       m_record;
  logic [PORT_W-1:0]      m_port;

  logic                   w_valid;
  logic                   w_post;
  logic                   w_owned;
  logic [6:0]             w_slot;
  logic [1:0]             w_code;
  logic                   w_place;
  logic [HDR_W-1:0]       w_record;
  logic [PORT_W-1:0]      w_port;
  logic [BASE_W-1:0]      w_base;
  logic [COOKIE_W-1:0]    w_cookie;

  logic [127:0]           slot_valid;
  logic [127:0]           slot_lane;

  logic [37:0]            r_hash;
  logic [5:0]             r_set;
  logic                   r_accept;
  logic                   r_hit;
  logic                   r_way;
  logic [6:0]             r_slot;

  logic                   w_complete;

  // stage T: tag read, or the tag write of the posting at R
  logic [37:0]            t_hash;
  logic                   tag_write;
  logic [5:0]             tag_addr;
  logic [TAG_W-1:0]       tag_rdata [2];

  assign t_hash = msg_hash(op_data[HDR_CONN_LSB +: CONN_W], op_data[HDR_MSG_LSB +: MSG_W]);
  assign tag_write = r_valid & r_post;
  assign tag_addr = tag_write ? r_set : t_hash[9:4];

  for (genvar way = 0; way < 2; way++) begin : g_tag
    logic tag_enable;

    assign tag_enable = tag_write ? r_accept & (r_way == 1'(way)) : op_valid;

    msr_tag_ram u_tag (
      .clk   (clk),
      .enable (tag_enable),
      .write (tag_write),
      .addr  (tag_addr),
      .wdata (r_hash[37:10]),
      .rdata (tag_rdata[way])
    );
  end

  // T to C
  logic c_clk;

  msr_icg u_c_gate (
    .clk         (clk),
    .enable      (op_valid),
    .test_enable (scan_en),
    .gated_clk   (c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_record <= op_data;
    c_port <= op_port;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_post <= 1'b0;
    end else begin
      c_valid <= op_valid;
      c_post <= op_is_post;
    end
  end

  // stage C: compare both ways
  logic [37:0]      c_hash;
  logic [5:0]       c_set;
  logic [1:0]       c_occupied;
  logic [1:0]       c_match;
  logic             c_same_as_posted;

  assign c_hash = msg_hash(c_record[HDR_CONN_LSB +: CONN_W], c_record[HDR_MSG_LSB +: MSG_W]);
  assign c_set = c_hash[9:4];
  assign c_same_as_posted = r_hash[37:3] == c_hash[37:3];

  // the posting now at R writes its tag after this operation read the array,
  // and the header now at W frees its slot only at the closing edge, so both
  // are applied here
  for (genvar way = 0; way < 2; way++) begin : g_compare
    logic stored;
    logic lane_equal;
    logic freed;
    logic posted;

    assign stored = slot_valid[{c_set, 1'(way)}];
    assign lane_equal = !ONE_LANE || (slot_lane[{c_set, 1'(way)}] == c_hash[3]);
    assign freed = w_complete & (w_slot == {c_set, 1'(way)});
    assign posted = r_accept & (r_way == 1'(way)) & (r_set == c_set);
    assign c_occupied[way] = posted | (stored & !freed);
    assign c_match[way] = posted ? c_same_as_posted : stored & !freed & lane_equal & (tag_rdata[way] == c_hash[37:10]);
  end

  // C to R
  logic r_clk;

  msr_icg u_r_gate (
    .clk         (clk),
    .enable      (c_valid),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_record <= c_record;
    r_port <= c_port;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      r_post <= 1'b0;
    end else begin
      r_valid <= c_valid;
      r_post <= c_post;
    end
  end

  always_ff @(posedge clk) begin
    r_match <= c_match;
    r_occupied <= c_occupied;
  end

  // stage R: posting decision, context and bitmap read
  logic [1:0] r_match_live;
  logic [1:0] r_occupied_live;
  logic       r_found;
  logic       r_full;
  logic       r_owned;
  logic       r_take_merge;
  logic       r_take_copy;
  logic       m_owned_next;

  assign r_hash = msg_hash(r_record[HDR_CONN_LSB +: CONN_W], r_record[HDR_MSG_LSB +: MSG_W]);
  assign r_set = r_hash[9:4];

  // a posting picks its way here and not at C, to see a slot freed by the
  // header two ahead (now at W); the header one ahead would still be at M,
  // so admission keeps a posting from entering right behind a header
  for (genvar way = 0; way < 2; way++) begin : g_live
    logic freed;

    assign freed = w_complete & (w_slot == {r_set, 1'(way)});
    assign r_match_live[way] = r_match[way] & !freed;
    assign r_occupied_live[way] = r_occupied[way] & !freed;
  end

  assign r_found = |r_match_live;
  assign r_full = &r_occupied_live;
  assign r_accept = r_valid & r_post & !r_found & !r_full;
  assign r_hit = r_valid & !r_post & r_found;
  assign r_way = r_post ? r_occupied_live[0] : r_match[1];
  assign r_slot = {r_set, r_way};
  assign r_owned = r_accept | r_hit;

  // bypass selects for the merge at M
  assign r_take_merge = r_hit & m_owned_next & (m_slot == r_slot);
  assign r_take_copy = r_hit & !r_take_merge & w_owned & (w_slot == r_slot);

  // context store
  logic [POST_W-1:0] ctx_rdata;

  for (genvar half = 0; half < 2; half++) begin : g_ctx
    msr_ctx_ram u_ctx (
      .clk    (clk),
      .enable (r_accept | r_hit),
      .write  (r_post),
      .addr   (r_slot),
      .wdata  (r_record[64*half +: 64]),
      .rdata  (ctx_rdata[64*half +: 64])
    );
  end

  // R to M
  logic m_clk;

  msr_icg u_m_gate (
    .clk         (clk),
    .enable      (r_valid),
    .test_enable (scan_en),
    .gated_clk   (m_clk)
  );

  always_ff @(posedge m_clk) begin
    m_record <= r_record;
    m_port <= r_port;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
      m_post <= 1'b0;
      m_owned <= 1'b0;
    end else begin
      m_valid <= r_valid;
      m_post <= r_post;
      m_owned <= r_owned;
    end
  end

  always_ff @(posedge clk) begin
    m_slot <= r_slot;
    m_code <= r_found ? CPL_REJECT_DUPLICATE : CPL_REJECT_FULL;
    m_take_merge <= r_take_merge;
    m_take_copy <= r_take_copy;
    m_take_stored <= r_hit & !r_take_merge & !r_take_copy;
  end

  // stage M: key check and merge
  logic       m_key_equal;
  logic       m_freed;
  logic       m_merge;
  logic       m_place;
  logic [3:0] part_duplicate;
  logic [3:0] part_full;
  logic       bitmap_write;

  assign m_key_equal = ctx_rdata[POST_KEY_LSB +: KEY_W] == m_record[HDR_KEY_LSB +: KEY_W];
  assign m_freed = w_complete & (w_slot == m_slot);
  assign m_owned_next = m_owned & !m_freed;
  assign m_place = m_merge & !m_freed;

  // a header whose slot W frees in this cycle still merges its bit, which
  // keeps W off the onehot path; the row is neither written nor taken by the
  // bypass, because the header no longer owns the slot
  assign m_merge = !m_post & m_owned & m_key_equal;

  for (genvar part = 0; part < 4; part++) begin : g_bitmap
    msr_lane_bitmap #(
      .PART (part)
    ) u_bitmap (
      .clk          (clk),
      .scan_en      (scan_en),
      .read         (r_hit),
      .read_slot    (r_slot),
      .merge_enable (m_valid),
      .take_merge   (m_take_merge),
      .take_copy    (m_take_copy),
      .take_stored  (m_take_stored),
      .preset       (m_post),
      .place        (m_merge),
      .index        (m_record[HDR_INDEX_LSB +: INDEX_W]),
      .duplicate    (part_duplicate[part]),
      .full         (part_full[part]),
      .copy_enable  (w_valid),
      .write        (bitmap_write),
      .write_slot   (w_slot)
    );
  end

  // M to W
  logic w_clk;

  msr_icg u_w_gate (
    .clk         (clk),
    .enable      (m_valid),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_record <= m_record;
    w_port <= m_port;
    w_base <= ctx_rdata[POST_BASE_LSB +: BASE_W];
    w_cookie <= ctx_rdata[POST_COOKIE_LSB +: COOKIE_W];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
      w_post <= 1'b0;
      w_owned <= 1'b0;
      w_place <= 1'b0;
    end else begin
      w_valid <= m_valid;
      w_post <= m_post;
      w_owned <= m_owned_next;
      w_place <= m_valid & m_place;
    end
  end

  always_ff @(posedge clk) begin
    w_slot <= m_slot;
    w_code <= m_code;
  end

  // stage W: outcome, bitmap write, slot free, records
  logic                   w_duplicate;
  logic                   w_placed;
  logic [BASE_W-1:0]      w_address;
  logic                   plc_push;
  logic [SLICE_PLC_W-1:0] plc_record;
  logic                   cpl_push;
  logic [CPL_W-1:0]       cpl_record;

  assign w_duplicate = |part_duplicate;
  assign w_placed = w_place & !w_duplicate;
  assign w_complete = w_placed & (&part_full);
  assign bitmap_write = w_owned & (w_post | w_place);
  assign w_address = w_base + BASE_W'(w_record[HDR_INDEX_LSB +: INDEX_W]);

  assign plc_push = w_valid & !w_post;
  assign plc_record[PLC_PLACED] = w_placed;
  assign plc_record[PLC_DUPLICATE] = w_place & w_duplicate;
  assign plc_record[PLC_MISS] = !w_place;
  assign plc_record[PLC_LAST] = w_complete;
  assign plc_record[PLC_ADDR_LSB +: BASE_W] = w_placed ? w_address : '0;
  assign plc_record[PLC_HANDLE_LSB +: HANDLE_W] = w_record[HDR_HANDLE_LSB +: HANDLE_W];
  assign plc_record[PLC_W +: PORT_W] = w_port;

  // a completing header takes the cookie from the context, a rejected posting its own
  assign cpl_push = w_complete | (w_valid & w_post & !w_owned);
  assign cpl_record[1:0] = w_post ? w_code : CPL_DONE;
  assign cpl_record[CPL_COOKIE_LSB +: COOKIE_W] = w_post ? w_record[POST_COOKIE_LSB +: COOKIE_W] : w_cookie;
  assign cpl_record[CPL_MSG_LSB +: MSG_W] = w_record[HDR_MSG_LSB +: MSG_W];
  assign cpl_record[CPL_CONN_LSB +: CONN_W] = w_record[HDR_CONN_LSB +: CONN_W];

  // slot valid bits; a posting may refill the slot that W frees in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      if (w_complete) begin
        slot_valid[w_slot] <= 1'b0;
      end
      if (r_accept) begin
        slot_valid[r_slot] <= 1'b1;
      end
    end
  end

  // with one lane per slice the tag leaves H[3] out, so it is kept per slot
  if (ONE_LANE) begin : g_lane_bit
    always_ff @(posedge clk) begin
      if (r_accept) begin
        slot_lane[r_slot] <= r_hash[3];
      end
    end
  end else begin : g_no_lane_bit
    assign slot_lane = '0;
  end

  // stage O: lane queues
  msr_lane_queue #(
    .WIDTH (SLICE_PLC_W),
    .DEPTH (LANE_QUEUE_DEPTH)
  ) u_plc_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (plc_push),
    .push_data (plc_record),
    .valid     (plc_valid),
    .data      (plc_data),
    .take      (plc_take)
  );

  msr_lane_queue #(
    .WIDTH (CPL_W),
    .DEPTH (LANE_QUEUE_DEPTH)
  ) u_cpl_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (cpl_push),
    .push_data (cpl_record),
    .valid     (cpl_valid),
    .data      (cpl_data),
    .take      (cpl_take)
  );

  // admission: queue entries are claimed at T and returned on pop, or at W when unused
  logic [QUEUE_COUNT_W-1:0] plc_claimed;
  logic [QUEUE_COUNT_W-1:0] cpl_claimed;
  logic [QUEUE_COUNT_W-1:0] plc_claimed_next;
  logic [QUEUE_COUNT_W-1:0] cpl_claimed_next;
  logic                     hdr_enter;
  logic                     cpl_unused;
  logic                     tag_port_busy;

  assign hdr_enter = op_valid & !op_is_post;
  assign cpl_unused = w_valid & !cpl_push;
  assign plc_claimed_next = plc_claimed + QUEUE_COUNT_W'(hdr_enter) - QUEUE_COUNT_W'(plc_valid & plc_take);
  assign cpl_claimed_next = cpl_claimed + QUEUE_COUNT_W'(op_valid) - QUEUE_COUNT_W'(cpl_valid & cpl_take) - QUEUE_COUNT_W'(cpl_unused);

  // the posting now at C writes its tag two cycles after it entered
  assign tag_port_busy = c_valid & c_post;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plc_claimed <= '0;
      cpl_claimed <= '0;
      hdr_can_enter <= 1'b0;
      post_can_enter <= 1'b0;
    end else begin
      plc_claimed <= plc_claimed_next;
      cpl_claimed <= cpl_claimed_next;
      hdr_can_enter <= (plc_claimed_next < QUEUE_COUNT_W'(LANE_QUEUE_DEPTH)) & (cpl_claimed_next < QUEUE_COUNT_W'(LANE_QUEUE_DEPTH)) & !tag_port_busy;
      post_can_enter <= (cpl_claimed_next < QUEUE_COUNT_W'(LANE_QUEUE_DEPTH)) & !tag_port_busy & !hdr_enter;
    end
  end

  logic unused_record;

  assign unused_record = ^{w_record[HDR_KEY_LSB +: KEY_W], ctx_rdata[POST_CONN_LSB +: CONN_W + MSG_W + INDEX_W], t_hash[37:10], t_hash[3:0], r_hash[2:0], c_hash[2:0]};

endmodule
