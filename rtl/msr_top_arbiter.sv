module msr_top_arbiter #(
  parameter int N = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  output logic [N-1:0] grant
);

  // requesters above the last grant go first
  logic [N-1:0] above_last;
  logic [N-1:0] masked;
  logic [N-1:0] below_masked;
  logic [N-1:0] below_any;
  logic         any_masked;

  assign masked = request & above_last;
  assign any_masked = |masked;

  // or of the requests below each position, flat so that the tree stays shallow
  always_comb begin
    for (int i = 0; i < N; i++) begin
      below_masked[i] = 1'b0;
      below_any[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        below_masked[i] = below_masked[i] | masked[j];
        below_any[i] = below_any[i] | request[j];
      end
    end
  end

  assign grant = any_masked ? (masked & ~below_masked) : (request & ~below_any);

  // the positions above the new grant are those with a request below them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= '0;
    end else if (|request) begin
      above_last <= any_masked ? below_masked : below_any;
    end
  end

endmodule
