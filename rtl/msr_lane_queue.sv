module msr_lane_queue #(
  parameter int unsigned WIDTH = 64,
  parameter int unsigned DEPTH = 8,
  parameter int unsigned POINTER_W = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             valid,
  output logic [WIDTH-1:0] data,
  input  logic             take
);

  logic [WIDTH-1:0]   entry [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   count;
  logic [POINTER_W:0]   count_next;
  logic                 pop;

  assign pop = valid & take;
  assign data = entry[read_pointer];

  // entry storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    msr_icg u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == POINTER_W'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry[i] = stored;
  end

  // pointers and occupancy
  always_comb begin
    count_next = count;
    if (push & !pop) begin
      count_next = count + 1'b1;
    end else if (pop & !push) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count_next;
      valid <= count_next != '0;
    end
  end

endmodule
