module msr_slice #(
  parameter int LANES = 2
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             hdr_valid,
  input  logic [msr_pkg::SLICE_HDR_W-1:0]  hdr_data,
  output logic                             hdr_credit,
  output logic                             plc_valid,
  output logic [msr_pkg::SLICE_PLC_W-1:0]  plc_data,
  input  logic                             plc_credit,
  input  logic                             post_valid,
  input  logic [msr_pkg::POST_W-1:0]       post_data,
  output logic                             post_credit,
  output logic                             cpl_valid,
  output logic [msr_pkg::CPL_W-1:0]        cpl_data,
  input  logic                             cpl_credit,
  input  logic                             scan_en,
  input  logic [1:0]                       scan_in,
  output logic [1:0]                       scan_out
);

  import msr_pkg::*;

  localparam int STAMP_W = $clog2(SLICE_QUEUE_DEPTH + 1);

  // boundary registers
  // The reset is registered here too, so the logic behind it resets one cycle after the pin.
  // The boundary and output flops take the pin reset to keep the ports' reset timing.
  logic core_rst_n;
  logic hdr_in_valid;
  logic post_in_valid;
  logic [SLICE_HDR_W-1:0] hdr_in_data;
  logic [POST_W-1:0] post_in_data;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_in_valid <= 1'b0;
      post_in_valid <= 1'b0;
    end else begin
      hdr_in_valid <= hdr_valid;
      post_in_valid <= post_valid;
    end
  end

  // The input data registers take the spine every cycle and are read only with
  // their valid. A clock gate enabled by an input pin would see that pin against
  // its own early clock, about 140 ps ahead of the mean arrival that the port
  // budget counts from.
  always_ff @(posedge clk) begin
    hdr_in_data <= hdr_data;
    post_in_data <= post_data;
  end

  logic hdr_pop;
  logic post_pop;
  logic hdr_queued;
  logic post_queued;
  logic hdr_head_valid;
  logic post_head_valid;
  logic [SLICE_HDR_W-1:0] hdr_queue_head;
  logic [POST_W-1:0] post_queue_head;
  logic [SLICE_HDR_W-1:0] hdr_head;
  logic [POST_W-1:0] post_head;
  logic [LANES-1:0][STAMP_W-1:0] hdr_queue_stamp;
  logic [LANES-1:0][STAMP_W-1:0] post_queue_stamp;

  // lane of each arrival and of each head
  logic hdr_in_lane;
  logic post_in_lane;
  logic hdr_lane;
  logic post_lane;

  if (LANES == 1) begin : g_steer_one
    assign hdr_in_lane = 1'b0;
    assign post_in_lane = 1'b0;
    assign hdr_lane = 1'b0;
    assign post_lane = 1'b0;
  end else begin : g_steer_two
    // H[3]
    assign hdr_in_lane = 1'(msg_hash(hdr_in_data[HDR_CONN_LSB +: CONN_W], hdr_in_data[HDR_MSG_LSB +: MSG_W]) >> 3);
    assign post_in_lane = 1'(msg_hash(post_in_data[POST_CONN_LSB +: CONN_W], post_in_data[POST_MSG_LSB +: MSG_W]) >> 3);
    assign hdr_lane = 1'(msg_hash(hdr_head[HDR_CONN_LSB +: CONN_W], hdr_head[HDR_MSG_LSB +: MSG_W]) >> 3);
    assign post_lane = 1'(msg_hash(post_head[POST_CONN_LSB +: CONN_W], post_head[POST_MSG_LSB +: MSG_W]) >> 3);
  end

  // arrival order per lane
  // Each arrival carries, per lane, the count of that lane's operations that had reached the other
  // queue before it, modulo 8, as at most six wait. A head enters its lane only once that many have
  // left, so it never passes an older operation of its lane held behind the other queue's head.
  // Counts for both lanes are stored to keep the arrival's own lane off the input path.
  logic [LANES-1:0][STAMP_W-1:0] hdr_arrived;
  logic [LANES-1:0][STAMP_W-1:0] post_arrived;
  logic [LANES-1:0][STAMP_W-1:0] hdr_left;
  logic [LANES-1:0][STAMP_W-1:0] post_left;
  logic [LANES-1:0][STAMP_W-1:0] hdr_push_stamp;
  logic [LANES-1:0] hdr_clear_in;
  logic [LANES-1:0] post_clear_in;
  logic [LANES-1:0] hdr_leaves;
  logic [LANES-1:0] post_leaves;
  logic hdr_clear;
  logic post_clear;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_order

    logic hdr_beside;
    logic post_beside;
    logic hdr_bypass_clear;
    logic post_bypass_clear;

    assign hdr_beside = hdr_in_valid & (hdr_in_lane == 1'(lane));
    assign post_beside = post_in_valid & (post_in_lane == 1'(lane));

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        hdr_arrived[lane] <= '0;
        post_arrived[lane] <= '0;
        hdr_left[lane] <= '0;
        post_left[lane] <= '0;
      end else begin
        hdr_arrived[lane] <= hdr_arrived[lane] + STAMP_W'(hdr_beside);
        post_arrived[lane] <= post_arrived[lane] + STAMP_W'(post_beside);
        hdr_left[lane] <= hdr_left[lane] + STAMP_W'(hdr_leaves[lane]);
        post_left[lane] <= post_left[lane] + STAMP_W'(post_leaves[lane]);
      end
    end

    // a posting of the same cycle counts as older than the header
    assign hdr_push_stamp[lane] = post_arrived[lane] + STAMP_W'(post_beside);

    // An arrival that finds its queue empty goes on from the boundary register. Its stamp is
    // the count above, and as arrived - left never exceeds six the sum cannot wrap onto left.
    assign hdr_bypass_clear = (post_arrived[lane] == post_left[lane]) & !post_beside;
    assign post_bypass_clear = hdr_arrived[lane] == hdr_left[lane];

    assign hdr_clear_in[lane] = hdr_queued ? hdr_queue_stamp[lane] == post_left[lane] : hdr_bypass_clear;
    assign post_clear_in[lane] = post_queued ? post_queue_stamp[lane] == hdr_left[lane] : post_bypass_clear;

  end

  if (LANES == 1) begin : g_clear_one
    assign hdr_clear = hdr_clear_in[0];
    assign post_clear = post_clear_in[0];
  end else begin : g_clear_two
    assign hdr_clear = hdr_clear_in[hdr_lane];
    assign post_clear = post_clear_in[post_lane];
  end

  // input queues behind the boundary registers
  // The boundary register is a pipeline stage that always empties into the lane or the queue,
  // so the queue alone holds the 6 credits' worth. A push and pop into an empty queue pass
  // the boundary register straight on.
  msr_slice_queue #(
    .WIDTH (LANES * STAMP_W + SLICE_HDR_W)
  ) u_hdr_queue (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .push       (hdr_in_valid),
    .push_data  ({hdr_push_stamp, hdr_in_data}),
    .pop        (hdr_pop),
    .head_valid (hdr_queued),
    .head_data  ({hdr_queue_stamp, hdr_queue_head})
  );

  msr_slice_queue #(
    .WIDTH (LANES * STAMP_W + POST_W)
  ) u_post_queue (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .push       (post_in_valid),
    .push_data  ({hdr_arrived, post_in_data}),
    .pop        (post_pop),
    .head_valid (post_queued),
    .head_data  ({post_queue_stamp, post_queue_head})
  );

  assign hdr_head_valid = hdr_queued | hdr_in_valid;
  assign post_head_valid = post_queued | post_in_valid;
  assign hdr_head = hdr_queued ? hdr_queue_head : hdr_in_data;
  assign post_head = post_queued ? post_queue_head : post_in_data;

  // dispatch and lanes
  logic [LANES-1:0] post_first;
  logic [LANES-1:0] op_valid;
  logic [LANES-1:0] hdr_can_enter;
  logic [LANES-1:0] post_can_enter;
  logic [LANES-1:0] lane_plc_valid;
  logic [LANES-1:0] lane_plc_take;
  logic [LANES-1:0][SLICE_PLC_W-1:0] lane_plc_data;
  logic [LANES-1:0] lane_cpl_valid;
  logic [LANES-1:0] lane_cpl_take;
  logic [LANES-1:0][CPL_W-1:0] lane_cpl_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    logic hdr_ready;
    logic [HDR_W-1:0] op_data;

    // When both heads want this lane, only the older one is clear.
    assign hdr_ready = hdr_head_valid & (hdr_lane == 1'(lane)) & hdr_clear;
    assign post_first[lane] = post_head_valid & (post_lane == 1'(lane)) & post_clear;
    assign op_valid[lane] = post_first[lane] ? post_can_enter[lane] : hdr_ready & hdr_can_enter[lane];
    assign op_data = post_first[lane] ? post_head : hdr_head[HDR_W-1:0];

    msr_lane #(
      .ONE_LANE (LANES == 1)
    ) u_lane (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .op_valid       (op_valid[lane]),
      .op_is_post     (post_first[lane]),
      .op_data        (op_data),
      .op_port        (hdr_head[HDR_W +: PORT_W]),
      .hdr_can_enter  (hdr_can_enter[lane]),
      .post_can_enter (post_can_enter[lane]),
      .plc_valid      (lane_plc_valid[lane]),
      .plc_data       (lane_plc_data[lane]),
      .plc_take       (lane_plc_take[lane]),
      .cpl_valid      (lane_cpl_valid[lane]),
      .cpl_data       (lane_cpl_data[lane]),
      .cpl_take       (lane_cpl_take[lane])
    );

  end

  assign hdr_leaves = op_valid & ~post_first;
  assign post_leaves = op_valid & post_first;
  assign hdr_pop = |hdr_leaves;
  assign post_pop = |post_leaves;

  // input credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_credit <= 1'b0;
      post_credit <= 1'b0;
    end else begin
      hdr_credit <= hdr_pop;
      post_credit <= post_pop;
    end
  end

  // outputs
  msr_slice_output #(
    .LANES (LANES),
    .WIDTH (SLICE_PLC_W)
  ) u_plc_output (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .out_rst_n  (rst_n),
    .scan_en    (scan_en),
    .lane_valid (lane_plc_valid),
    .lane_data  (lane_plc_data),
    .lane_take  (lane_plc_take),
    .out_valid  (plc_valid),
    .out_data   (plc_data),
    .out_credit (plc_credit)
  );

  msr_slice_output #(
    .LANES (LANES),
    .WIDTH (CPL_W)
  ) u_cpl_output (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .out_rst_n  (rst_n),
    .scan_en    (scan_en),
    .lane_valid (lane_cpl_valid),
    .lane_data  (lane_cpl_data),
    .lane_take  (lane_cpl_take),
    .out_valid  (cpl_valid),
    .out_data   (cpl_data),
    .out_credit (cpl_credit)
  );

  // scan chains are stitched after synthesis
  logic unused_scan;
  assign unused_scan = ^scan_in;
  assign scan_out = '0;

endmodule
