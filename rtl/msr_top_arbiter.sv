module msr_top_arbiter #(
  parameter int N = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  output logic [N-1:0] grant
);

  // Round robin from the requester after the last grant, as a priority matrix:
  // ahead[p][q] is set when q comes before p. The matrix depends on the last
  // grant alone, so a request passes one AND-OR level to its grant.
  logic [N-1:0]        last;
  logic [N-1:0][N-1:0] ahead;

  always_comb begin
    for (int p = 0; p < N; p++) begin
      for (int q = 0; q < N; q++) begin
        ahead[p][q] = 1'b0;
        for (int l = 0; l < N; l++) begin
          if (last[l] && ((q - l + N - 1) % N) < ((p - l + N - 1) % N)) begin
            ahead[p][q] = 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < N; p++) begin
      grant[p] = request[p] & ~|(request & ahead[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= N'(1) << (N - 1);
    end else if (|request) begin
      last <= grant;
    end
  end

endmodule
