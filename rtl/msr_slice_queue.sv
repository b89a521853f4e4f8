module msr_slice_queue #(
  parameter int WIDTH = 128,
  parameter int DEPTH = msr_pkg::SLICE_QUEUE_DEPTH
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] valid_above;
  logic [WIDTH-1:0] data [DEPTH];

  assign valid_above = {1'b0, valid[DEPTH-1:1]};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry

    logic below;
    logic fill;
    logic load;
    logic entry_clk;
    logic [WIDTH-1:0] entry;

    if (i == 0) begin : g_head
      assign below = 1'b1;
    end else begin : g_body
      assign below = valid[i-1];
    end

    // on a pop every entry takes the one above it, and the tail takes the arrival
    assign fill = push & (pop ? valid[i] & !valid_above[i] : !valid[i] & below);
    assign load = (pop & valid_above[i]) | fill;

    msr_icg u_icg (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    if (i == DEPTH - 1) begin : g_tail
      always_ff @(posedge entry_clk) begin
        entry <= push_data;
      end
    end else begin : g_shift
      always_ff @(posedge entry_clk) begin
        entry <= valid_above[i] ? data[i+1] : push_data;
      end
    end

    assign data[i] = entry;

  end

  // occupancy, kept as a thermometer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (push & !pop) begin
      valid <= {valid[DEPTH-2:0], 1'b1};
    end else if (pop & !push) begin
      valid <= valid_above;
    end
  end

  assign head_valid = valid[0];
  assign head_data = data[0];

endmodule
