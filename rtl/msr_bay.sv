module msr_bay (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         enable,
  input  logic                         hdr_valid,
  output logic                         hdr_ready,
  input  logic [msr_pkg::HDR_W-1:0]    hdr_data,
  output logic                         head_valid,
  output logic [msr_pkg::HDR_W-1:0]    head_data,
  output logic [7:0]                   head_target,
  input  logic                         head_pop,
  input  logic                         record_push,
  input  logic [msr_pkg::PLC_W-1:0]    record_data,
  output logic                         plc_valid,
  input  logic                         plc_ready,
  output logic [msr_pkg::PLC_W-1:0]    plc_data,
  output logic                         plc_left,
  output logic [2:0]                   plc_left_code
);

  localparam int RESERVE_W = $clog2(msr_pkg::PORT_QUEUE_DEPTH + 1);
  localparam int HELD_W = $clog2(msr_pkg::HDR_BUFFER_DEPTH + 1);

  logic [2:0]                slice;
  logic                      hdr_ready_q;
  logic                      hdr_valid_q;
  logic [msr_pkg::HDR_W-1:0] hdr_data_q;
  logic                      plc_leave_q;
  logic [2:0]                plc_code_q;
  logic [RESERVE_W-1:0]      reserved;
  logic [HELD_W-1:0]         held;
  logic                      pop_seen;
  logic [RESERVE_W:0]        reserved_ahead;
  logic [HELD_W:0]           held_ahead;
  logic                      ready_next;

  // Input capture at the pins, ahead of any logic. The valid is qualified by
  // the registered ready, so it marks a transfer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_valid_q <= 1'b0;
    end else begin
      hdr_valid_q <= hdr_valid & hdr_ready_q;
    end
    hdr_data_q <= hdr_data;
  end

  // Leave strobe at the pins, for the reservations and the counters. The record's
  // code is taken with it, because the output register moves on at the same edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plc_leave_q <= 1'b0;
    end else begin
      plc_leave_q <= plc_valid & plc_ready;
    end
    plc_code_q <= plc_data[msr_pkg::PLC_MISS:msr_pkg::PLC_PLACED];
  end

  assign plc_left = plc_leave_q;
  assign plc_left_code = plc_code_q;

  // The ready beside the pins sees registers only: transfers a cycle late from the
  // capture register, leaves a cycle late from the strobe, and buffer pops a cycle
  // late from pop_seen. It counts as taken the transfer that its own high value may
  // bring at this edge, and the next one that it allows.
  assign reserved_ahead = (RESERVE_W + 1)'(reserved) + (RESERVE_W + 1)'(hdr_valid_q) - (RESERVE_W + 1)'(plc_leave_q)
                        + (RESERVE_W + 1)'(hdr_ready_q);
  assign held_ahead = (HELD_W + 1)'(held) - (HELD_W + 1)'(pop_seen) + (HELD_W + 1)'(hdr_valid_q)
                    + (HELD_W + 1)'(hdr_ready_q);
  assign ready_next = enable & (reserved_ahead < (RESERVE_W + 1)'(msr_pkg::PORT_QUEUE_DEPTH))
                    & (held_ahead < (HELD_W + 1)'(msr_pkg::HDR_BUFFER_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      held <= '0;
      pop_seen <= 1'b0;
      hdr_ready_q <= 1'b0;
    end else begin
      reserved <= reserved + RESERVE_W'(hdr_valid_q) - RESERVE_W'(plc_leave_q);
      held <= held - HELD_W'(pop_seen) + HELD_W'(hdr_valid_q);
      pop_seen <= head_pop;
      hdr_ready_q <= ready_next;
    end
  end

  assign hdr_ready = hdr_ready_q;

  // header buffer next to the X1 arbiters
  msr_top_input_buffer #(
    .WIDTH (msr_pkg::HDR_W),
    .DEPTH (msr_pkg::HDR_BUFFER_DEPTH)
  ) u_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .take       (hdr_valid_q),
    .take_data  (hdr_data_q),
    .pop        (head_pop),
    .head_valid (head_valid),
    .head_data  (head_data)
  );

  // slice of the buffer head, worked out in the crossbar's X1 cycle
  assign slice = 3'(msr_pkg::msg_hash(head_data[msr_pkg::HDR_CONN_LSB +: msr_pkg::CONN_W], head_data[msr_pkg::HDR_MSG_LSB +: msr_pkg::MSG_W]));
  assign head_target = 8'b1 << slice;

  // placement queue, its head is the output register
  logic [RESERVE_W-1:0] plc_held;
  logic                 unused_held;

  msr_top_port_queue #(
    .WIDTH (msr_pkg::PLC_W),
    .DEPTH (msr_pkg::PORT_QUEUE_DEPTH)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (record_push),
    .push_data  (record_data),
    .ready      (plc_ready),
    .head_valid (plc_valid),
    .head_data  (plc_data),
    .count      (plc_held)
  );

  // the reservations bound the queue, so its own count is not needed
  assign unused_held = ^plc_held;

endmodule
