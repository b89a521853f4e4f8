module msr_top_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             allow,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             push;
  logic             head_free;
  logic             head_valid_if_pop;
  logic             head_valid_if_hold;
  logic             spare_valid_if_pop;
  logic             spare_valid_if_hold;
  logic             spare_clk;
  logic             head_clk;

  assign push = in_valid & in_ready;
  assign head_free = ~out_valid | out_pop;

  // The pop comes late from the arbiters, so each control register has its value
  // for either pop worked out ahead, and the pop only picks one.
  assign head_valid_if_pop = spare_valid | push;
  assign head_valid_if_hold = out_valid | spare_valid | push;
  assign spare_valid_if_pop = spare_valid & push;
  assign spare_valid_if_hold = (spare_valid & out_valid) | (push & (out_valid | spare_valid));

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= out_pop ? head_valid_if_pop : head_valid_if_hold;
      spare_valid <= out_pop ? spare_valid_if_pop : spare_valid_if_hold;
      in_ready <= allow & ~(out_pop ? spare_valid_if_pop : spare_valid_if_hold);
    end
  end

  // The head loads whenever it is popped or empty, so the late pop reaches it only
  // through the clock gate. An empty head has an empty spare, so the choice needs no pop.
  msr_icg u_head_gate (
    .clk         (clk),
    .enable      (head_free),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= spare_valid ? spare_data : in_data;
  end

  // The spare is empty whenever in_ready is high, so it may take the input in
  // every such cycle. This keeps the late pop out of the clock gate enable.
  msr_icg u_spare_gate (
    .clk         (clk),
    .enable      (in_ready & out_valid),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule
