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

  logic [2:0]                 slice;
  logic                       head_valid;
  logic [msr_pkg::POST_W-1:0] head_data;
  logic [7:0]                 head_target;
  logic [7:0]                 has_credit;
  logic                       send;
  logic [7:0]                 spend;
  logic                       bus_clk;

  // posting input buffer
  msr_top_skid #(
    .WIDTH (msr_pkg::POST_W)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .allow     (enable),
    .in_valid  (post_valid),
    .in_ready  (post_ready),
    .in_data   (post_data),
    .out_valid (head_valid),
    .out_data  (head_data),
    .out_pop   (send)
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
