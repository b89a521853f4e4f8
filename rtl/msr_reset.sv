module msr_reset (
  input  logic       clk,
  input  logic       rst_n_pin,
  output logic [3:0] column_rst_n
);

  logic synced_rst_n;
  logic bay_rst_n;

  msr_sync u_sync (
    .clk (clk),
    .d   (rst_n_pin),
    .q   (synced_rst_n)
  );

  // one flop at the bay, then one per column
  always_ff @(posedge clk) begin
    bay_rst_n <= synced_rst_n;
    column_rst_n <= {4{bay_rst_n}};
  end

endmodule
