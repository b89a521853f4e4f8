module msr_hdr_xbar (
  input  logic                                  clk,
  input  logic [3:0]                            column_rst_n,
  input  logic                                  scan_en,
  input  logic [7:0]                            port_valid,
  input  logic [7:0][msr_pkg::HDR_W-1:0]        port_data,
  input  logic [7:0][7:0]                       port_target,
  output logic [7:0]                            port_pop,
  output logic [7:0]                            slice_valid,
  output logic [7:0][msr_pkg::SLICE_HDR_W-1:0]  slice_data,
  input  logic [7:0]                            slice_credit
);

  logic [7:0][7:0] grant;

  for (genvar s = 0; s < 8; s++) begin : g_slice
    logic                            rst_n;
    logic                            has_credit;
    logic [7:0]                      request;
    logic                            send;
    logic [msr_pkg::SLICE_HDR_W-1:0] chosen;
    logic                            data_clk;
    logic                            valid_q;
    logic [msr_pkg::SLICE_HDR_W-1:0] data_q;

    assign rst_n = column_rst_n[s % 4];

    msr_top_credit #(
      .CREDITS (msr_pkg::SLICE_QUEUE_DEPTH)
    ) u_credit (
      .clk       (clk),
      .rst_n     (rst_n),
      .spend     (send),
      .returned  (slice_credit[s]),
      .available (has_credit)
    );

    // round robin over the ports heading here
    for (genvar p = 0; p < 8; p++) begin : g_request
      assign request[p] = port_valid[p] & port_target[p][s] & has_credit;
    end

    msr_top_arbiter #(
      .N (8)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request),
      .grant   (grant[s])
    );

    assign send = |request;

    always_comb begin
      chosen = '0;
      for (int p = 0; p < 8; p++) begin
        chosen = chosen | ({msr_pkg::SLICE_HDR_W{grant[s][p]}} & {3'(p), port_data[p]});
      end
    end

    // X1 register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= send;
      end
    end

    msr_icg u_data_gate (
      .clk         (clk),
      .enable      (send),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= chosen;
    end

    assign slice_valid[s] = valid_q;
    assign slice_data[s] = data_q;
  end

  // a port asks one slice only, so it is granted at most once
  always_comb begin
    port_pop = '0;
    for (int s = 0; s < 8; s++) begin
      port_pop = port_pop | grant[s];
    end
  end

endmodule
