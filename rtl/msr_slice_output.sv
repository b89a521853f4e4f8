module msr_slice_output #(
  parameter int LANES = 2,
  parameter int WIDTH = 64
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        out_rst_n,
  input  logic                        scan_en,
  input  logic [LANES-1:0]            lane_valid,
  input  logic [LANES-1:0][WIDTH-1:0] lane_data,
  output logic [LANES-1:0]            lane_take,
  output logic                        out_valid,
  output logic [WIDTH-1:0]            out_data,
  input  logic                        out_credit
);

  logic available;
  logic send;
  logic [WIDTH-1:0] selected;
  logic data_clk;

  msr_slice_credit u_credit (
    .clk       (clk),
    .rst_n     (rst_n),
    .spend     (send),
    .give_back (out_credit),
    .available (available)
  );

  // round robin between the lanes
  if (LANES == 1) begin : g_one

    assign lane_take = lane_valid & available;
    assign selected = lane_data[0];

  end else begin : g_two

    logic last;
    logic pick;

    assign pick = lane_valid[1] & (!lane_valid[0] | !last);
    assign lane_take[0] = available & lane_valid[0] & !pick;
    assign lane_take[1] = available & pick;
    assign selected = pick ? lane_data[1] : lane_data[0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last <= 1'b0;
      end else if (send) begin
        last <= pick;
      end
    end

  end

  assign send = |lane_take;

  // output register
  always_ff @(posedge clk) begin
    if (!out_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= send;
    end
  end

  msr_icg u_data_icg (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= selected;
  end

endmodule
