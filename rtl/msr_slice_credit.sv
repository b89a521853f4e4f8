module msr_slice_credit #(
  parameter int CREDITS = msr_pkg::SLICE_QUEUE_DEPTH
) (
  input  logic clk,
  input  logic rst_n,
  input  logic spend,
  input  logic give_back,
  output logic available
);

  localparam int COUNT_W = $clog2(CREDITS + 1);

  logic [COUNT_W-1:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= COUNT_W'(CREDITS);
    end else if (spend != give_back) begin
      if (spend) begin
        count <= count - 1'b1;
      end else begin
        count <= count + 1'b1;
      end
    end
  end

  assign available = count != '0;

endmodule
