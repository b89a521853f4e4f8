module msr_lane_bitmap #(
  parameter int unsigned PART = 0
) (
  input  logic       clk,
  input  logic       scan_en,

  input  logic       read,
  input  logic [6:0] read_slot,

  input  logic       merge_enable,
  input  logic       take_merge,
  input  logic       take_copy,
  input  logic       take_stored,
  input  logic       preset,
  input  logic       place,
  input  logic [7:0] index,
  output logic       duplicate,
  output logic       full,

  input  logic       copy_enable,
  input  logic       write,
  input  logic [6:0] write_slot
);

  logic [63:0] stored_row;
  logic [63:0] merge_row;
  logic [63:0] copy_row;
  logic [63:0] selected_row;
  logic [63:0] packet_bit;
  logic [63:0] set_bits;
  logic [63:0] merged_row;
  logic        merge_clk;
  logic        copy_clk;

  msr_bitmap_rf u_rf (
    .clk   (clk),
    .read  (read),
    .raddr (read_slot),
    .rdata (stored_row),
    .write (write),
    .waddr (write_slot),
    .wdata (merge_row)
  );

  // bits to set: the packet's own bit, or the posting's preset tail
  always_comb begin
    for (int b = 0; b < 64; b++) begin
      packet_bit[b] = index == 8'(PART * 64 + b);
      if (preset) begin
        set_bits[b] = {1'b0, index} < 9'(PART * 64 + b);
      end else begin
        set_bits[b] = place & packet_bit[b];
      end
    end
  end

  // merge recurrence
  assign selected_row = ({64{take_merge}} & merge_row) | ({64{take_copy}} & copy_row) | ({64{take_stored}} & stored_row);
  assign merged_row = selected_row | set_bits;

  msr_icg u_merge_gate (
    .clk         (clk),
    .enable      (merge_enable),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_row <= merged_row;
  end

  // row as written at the edge that closes stage W
  msr_icg u_copy_gate (
    .clk         (clk),
    .enable      (copy_enable),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_row <= merge_row;
  end

  // partial reductions, combined at W; the full test leaves out the late key
  // check, which W applies anyway because only a placed header completes
  always_ff @(posedge clk) begin
    duplicate <= selected_row[index[5:0]] & (index[7:6] == 2'(PART));
    full <= &(selected_row | packet_bit);
  end

endmodule
