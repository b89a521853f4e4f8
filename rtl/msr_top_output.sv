module msr_top_output #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             push;
  logic             spare_kept;
  logic             spare_clk;

  assign push = in_valid & in_ready;

  // the spare holds a record while the output waits with a record of its own
  assign spare_kept = spare_valid | (push & out_valid);

  // The ready pin reaches only these three registers and the output data, which
  // all stand beside the pins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= out_ready ? (spare_valid | push) : (out_valid | push);
      spare_valid <= ~out_ready & spare_kept;
      in_ready <= out_ready | ~spare_kept;
    end
  end

  // The output register holds through a select on the plain clock. A clock gate
  // would take ready at its enable, against a clock that arrives early.
  always_ff @(posedge clk) begin
    if (out_ready | ~out_valid) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
  end

  // the spare is empty while in_ready is high, so it may take the input in every such cycle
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
