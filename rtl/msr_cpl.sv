module msr_cpl (
  input  logic                            clk,
  input  logic [3:0]                      column_rst_n,
  input  logic                            scan_en,
  input  logic [7:0]                      slice_valid,
  input  logic [7:0][msr_pkg::CPL_W-1:0]  slice_data,
  output logic [7:0]                      slice_credit,
  output logic                            cpl_valid,
  input  logic                            cpl_ready,
  output logic [msr_pkg::CPL_W-1:0]       cpl_data
);

  logic [7:0]                      head_valid;
  logic [7:0][msr_pkg::CPL_W-1:0]  head_data;
  logic [7:0]                      head_pop;
  logic [3:0]                      column_valid;
  logic [3:0][msr_pkg::CPL_W-1:0]  column_data;
  logic [3:0]                      column_pop;
  logic [3:0]                      chain_valid;
  logic [3:0][msr_pkg::CPL_W-1:0]  chain_data;
  logic [3:0]                      chain_pop;

  // completion queue per slice
  for (genvar s = 0; s < 8; s++) begin : g_slice
    logic credit_q;

    msr_top_queue #(
      .WIDTH (msr_pkg::CPL_W),
      .DEPTH (msr_pkg::SLICE_QUEUE_DEPTH)
    ) u_queue (
      .clk        (clk),
      .rst_n      (column_rst_n[s % 4]),
      .scan_en    (scan_en),
      .push       (slice_valid[s]),
      .push_data  (slice_data[s]),
      .pop        (head_pop[s]),
      .head_valid (head_valid[s]),
      .head_data  (head_data[s])
    );

    always_ff @(posedge clk) begin
      if (!column_rst_n[s % 4]) begin
        credit_q <= 1'b0;
      end else begin
        credit_q <= head_pop[s];
      end
    end

    assign slice_credit[s] = credit_q;
  end

  // slices c and c + 4 share column c
  for (genvar c = 0; c < 4; c++) begin : g_column
    logic                      pop_a;
    logic                      pop_b;
    logic                      out_valid;
    logic [msr_pkg::CPL_W-1:0] out_data;

    msr_top_merge #(
      .WIDTH (msr_pkg::CPL_W)
    ) u_merge (
      .clk       (clk),
      .rst_n     (column_rst_n[c]),
      .scan_en   (scan_en),
      .a_valid   (head_valid[c]),
      .a_data    (head_data[c]),
      .a_pop     (pop_a),
      .b_valid   (head_valid[c + 4]),
      .b_data    (head_data[c + 4]),
      .b_pop     (pop_b),
      .out_valid (out_valid),
      .out_data  (out_data),
      .out_pop   (column_pop[c])
    );

    assign head_pop[c] = pop_a;
    assign head_pop[c + 4] = pop_b;
    assign column_valid[c] = out_valid;
    assign column_data[c] = out_data;
  end

  // merge chain from west to east, column 0 starts it
  assign chain_valid[0] = column_valid[0];
  assign chain_data[0] = column_data[0];
  assign column_pop[0] = chain_pop[0];

  for (genvar c = 1; c < 4; c++) begin : g_chain
    logic                      pop_west;
    logic                      pop_column;
    logic                      out_valid;
    logic [msr_pkg::CPL_W-1:0] out_data;

    msr_top_merge #(
      .WIDTH   (msr_pkg::CPL_W),
      .AT_PINS (c == 3)
    ) u_merge (
      .clk       (clk),
      .rst_n     (column_rst_n[c]),
      .scan_en   (scan_en),
      .a_valid   (chain_valid[c - 1]),
      .a_data    (chain_data[c - 1]),
      .a_pop     (pop_west),
      .b_valid   (column_valid[c]),
      .b_data    (column_data[c]),
      .b_pop     (pop_column),
      .out_valid (out_valid),
      .out_data  (out_data),
      .out_pop   (chain_pop[c])
    );

    assign chain_pop[c - 1] = pop_west;
    assign column_pop[c] = pop_column;
    assign chain_valid[c] = out_valid;
    assign chain_data[c] = out_data;
  end

  // The last chain stage ends in the output stage, whose output register is the
  // port's, and cpl_ready reaches nothing else.
  assign cpl_valid = chain_valid[3];
  assign cpl_data = chain_data[3];
  assign chain_pop[3] = cpl_ready;

endmodule
