module msr_plc_xbar (
  input  logic                                  clk,
  input  logic [3:0]                            column_rst_n,
  input  logic                                  scan_en,
  input  logic [7:0]                            slice_valid,
  input  logic [7:0][msr_pkg::SLICE_PLC_W-1:0]  slice_data,
  output logic [7:0]                            slice_credit,
  output logic [7:0]                            port_push,
  output logic [7:0][msr_pkg::PLC_W-1:0]        port_data
);

  logic [7:0]                           head_valid;
  logic [7:0][msr_pkg::PLC_W-1:0]       head_data;
  logic [7:0][7:0]                      head_target;
  logic [7:0][7:0]                      grant;
  logic [7:0]                           head_pop;

  // Y1 queue per slice, the port kept one-hot
  for (genvar s = 0; s < 8; s++) begin : g_slice
    logic       rst_n;
    logic       credit_q;
    logic [7:0] target;

    assign rst_n = column_rst_n[s % 4];
    assign target = 8'b1 << slice_data[s][msr_pkg::PLC_W +: 3];

    msr_top_queue #(
      .WIDTH (msr_pkg::PLC_W + 8),
      .DEPTH (msr_pkg::SLICE_QUEUE_DEPTH)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (slice_valid[s]),
      .push_data  ({target, slice_data[s][msr_pkg::PLC_W-1:0]}),
      .pop        (head_pop[s]),
      .head_valid (head_valid[s]),
      .head_data  ({head_target[s], head_data[s]})
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_q <= 1'b0;
      end else begin
        credit_q <= head_pop[s];
      end
    end

    assign slice_credit[s] = credit_q;
  end

  // Y2 round robin per port
  for (genvar p = 0; p < 8; p++) begin : g_port
    logic [7:0]                request;
    logic [msr_pkg::PLC_W-1:0] chosen;

    for (genvar s = 0; s < 8; s++) begin : g_request
      assign request[s] = head_valid[s] & head_target[s][p];
    end

    msr_top_arbiter #(
      .N (8)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (column_rst_n[p / 2]),
      .request (request),
      .grant   (grant[p])
    );

    assign port_push[p] = |request;

    always_comb begin
      chosen = '0;
      for (int s = 0; s < 8; s++) begin
        chosen = chosen | ({msr_pkg::PLC_W{grant[p][s]}} & head_data[s]);
      end
    end

    assign port_data[p] = chosen;
  end

  // a head goes to one port only
  always_comb begin
    head_pop = '0;
    for (int p = 0; p < 8; p++) begin
      head_pop = head_pop | grant[p];
    end
  end

endmodule
