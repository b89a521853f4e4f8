module msr_top_merge #(
  parameter int WIDTH = 8,
  parameter bit AT_PINS = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             a_valid,
  input  logic [WIDTH-1:0] a_data,
  output logic             a_pop,
  input  logic             b_valid,
  input  logic [WIDTH-1:0] b_data,
  output logic             b_pop,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  logic             ready;
  logic [1:0]       grant;
  logic [WIDTH-1:0] chosen;

  msr_top_arbiter #(
    .N (2)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request ({b_valid & ready, a_valid & ready}),
    .grant   (grant)
  );

  assign a_pop = grant[0];
  assign b_pop = grant[1];
  assign chosen = grant[1] ? b_data : a_data;

  // A merge that drives the block's outputs takes the ready pin into the output
  // stage only. Inside the block the skid's clock gate may take the pop.
  if (AT_PINS) begin : g_output

    msr_top_output #(
      .WIDTH (WIDTH)
    ) u_output (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (|grant),
      .in_ready  (ready),
      .in_data   (chosen),
      .out_valid (out_valid),
      .out_data  (out_data),
      .out_ready (out_pop)
    );

  end else begin : g_skid

    msr_top_skid #(
      .WIDTH (WIDTH)
    ) u_skid (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .allow     (1'b1),
      .in_valid  (|grant),
      .in_ready  (ready),
      .in_data   (chosen),
      .out_valid (out_valid),
      .out_data  (out_data),
      .out_pop   (out_pop)
    );

  end

endmodule
