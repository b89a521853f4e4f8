module msr_post (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         enable,
  input  logic                         post_valid,
  output logic                         post_ready,
  input  logic [msr_pkg::POST_W-1:0]   post_data,
  output logic [7:0]                   slice_valid,
  output logic [msr_pkg::POST_W-1:0]   slice_data,
  input  logic [7:0]                   slice_credit
);

  localparam int HELD_W = $clog2(msr_pkg::POST_BUFFER_DEPTH + 1);

  logic [2:0]                 slice;
  logic                       post_ready_q;
  logic                       post_valid_q;
  logic [msr_pkg::POST_W-1:0] post_data_q;
  logic [HELD_W-1:0]          held;
  logic [HELD_W:0]            held_ahead;
  logic                       head_valid;
  logic [msr_pkg::POST_W-1:0] head_data;
  logic [7:0]                 head_target;
  logic [7:0]                 has_credit;
  logic                       send;
  logic [7:0]                 spend;
  logic                       bus_clk;

  // input capture at the pins, the valid qualified by the registered ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_valid_q <= 1'b0;
    end else begin
      post_valid_q <= post_valid & post_ready_q;
    end
    post_data_q <= post_data;
  end

  // The ready counts the buffer's entries, and as taken the transfer that its own
  // high value may bring at this edge and the next one that it allows.
  assign held_ahead = (HELD_W + 1)'(held) + (HELD_W + 1)'(post_valid_q) - (HELD_W + 1)'(send)
                    + (HELD_W + 1)'(post_ready_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      post_ready_q <= 1'b0;
    end else begin
      held <= held + HELD_W'(post_valid_q) - HELD_W'(send);
      post_ready_q <= enable & (held_ahead < (HELD_W + 1)'(msr_pkg::POST_BUFFER_DEPTH));
    end
  end

  assign post_ready = post_ready_q;

  // posting input buffer
  msr_top_input_buffer #(
    .WIDTH (msr_pkg::POST_W),
    .DEPTH (msr_pkg::POST_BUFFER_DEPTH)
  ) u_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .take       (post_valid_q),
    .take_data  (post_data_q),
    .pop        (send),
    .head_valid (head_valid),
    .head_data  (head_data)
  );

  // slice of the head, worked out behind the buffer to keep the hash off the input pins
  assign slice = 3'(msr_pkg::msg_hash(head_data[msr_pkg::POST_CONN_LSB +: msr_pkg::CONN_W], head_data[msr_pkg::POST_MSG_LSB +: msr_pkg::MSG_W]));
  assign head_target = 8'b1 << slice;

  // the head waits for a credit of its own slice
  assign send = head_valid & |(head_target & has_credit);
  assign spend = {8{send}} & head_target;

  for (genvar s = 0; s < 8; s++) begin : g_credit
    msr_top_credit #(
      .CREDITS (msr_pkg::SLICE_QUEUE_DEPTH)
    ) u_credit (
      .clk       (clk),
      .rst_n     (rst_n),
      .spend     (spend[s]),
      .returned  (slice_credit[s]),
      .available (has_credit[s])
    );
  end

  // broadcast bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= '0;
    end else begin
      slice_valid <= spend;
    end
  end

  msr_icg u_bus_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    slice_data <= head_data;
  end

endmodule
