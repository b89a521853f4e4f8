module msr_top_credit #(
  parameter int CREDITS = 6
) (
  input  logic clk,
  input  logic rst_n,
  input  logic spend,
  input  logic returned,
  output logic available
);

  localparam int COUNT_W = $clog2(CREDITS + 1);

  logic               returned_q;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] total;

  // a returned credit is usable in the cycle after it is registered
  assign total = count + {{(COUNT_W - 1){1'b0}}, returned_q};

  // spend is late, so both outcomes are worked out ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned_q <= 1'b0;
      count <= COUNT_W'(CREDITS);
      available <= 1'b1;
    end else begin
      returned_q <= returned;
      count <= total - {{(COUNT_W - 1){1'b0}}, spend};
      available <= (spend ? (total > COUNT_W'(1)) : (total != '0)) | returned;
    end
  end

endmodule
