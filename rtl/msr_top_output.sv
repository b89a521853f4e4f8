module msr_top_output #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             push;
  logic             pop;
  logic             read_slot;
  logic             write_slot;
  logic [1:0]       held;
  logic [1:0]       held_next;

  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;
  assign held_next = held + 2'(push) - 2'(pop);

  // The ready pin reaches only these five registers. The data stays in its
  // slot and the read pointer selects it, so no data register waits on the
  // pin, whose window is too short for a select across the whole word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      read_slot <= 1'b0;
      write_slot <= 1'b0;
      out_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      held <= held_next;
      read_slot <= read_slot ^ pop;
      write_slot <= write_slot ^ push;
      out_valid <= (held_next != 2'd0);
      in_ready <= (held_next != 2'd2);
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic             slot_clk;
    logic [WIDTH-1:0] slot_q;

    msr_icg u_gate (
      .clk         (clk),
      .enable      (push & (write_slot == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= in_data;
    end
  end

  assign out_data = read_slot ? g_slot[1].slot_q : g_slot[0].slot_q;

endmodule
