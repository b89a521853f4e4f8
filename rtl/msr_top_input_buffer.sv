module msr_top_input_buffer #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             take,
  input  logic [WIDTH-1:0] take_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  // The head and DEPTH - 1 slots behind it. The sender counts the entries and
  // never takes into a full buffer, and the head is never empty with slots in use.
  localparam int SLOTS = DEPTH - 1;

  logic [SLOTS-1:0] behind;
  logic [SLOTS-1:0] behind_up;
  logic [SLOTS-1:0] behind_down;
  logic             behind_any;
  logic             behind_full;
  logic [SLOTS-1:0] read_ptr;
  logic [SLOTS-1:0] write_ptr;
  logic [SLOTS-1:0] read_step;
  logic [SLOTS-1:0] write_step;
  logic [WIDTH-1:0] slot_data [SLOTS];
  logic [WIDTH-1:0] behind_head;
  logic             head_clk;

  // slots in use as a thermometer, and one-hot pointers
  assign behind_any = behind[0];
  assign behind_full = behind[SLOTS-1];
  assign behind_up = (behind << 1) | SLOTS'(1);
  assign behind_down = behind >> 1;
  assign read_step = (read_ptr << 1) | (read_ptr >> (SLOTS - 1));
  assign write_step = (write_ptr << 1) | (write_ptr >> (SLOTS - 1));

  logic             head_valid_if_pop;
  logic             head_valid_if_hold;
  logic [SLOTS-1:0] behind_if_pop;
  logic [SLOTS-1:0] behind_if_hold;
  logic [SLOTS-1:0] read_ptr_if_pop;
  logic [SLOTS-1:0] write_ptr_if_pop;
  logic [SLOTS-1:0] write_ptr_if_hold;

  // The pop comes late from the arbiters, so each control register has its value
  // for either pop worked out ahead, and the pop only picks one.
  assign head_valid_if_pop = behind_any | take;
  assign head_valid_if_hold = head_valid | take;
  assign behind_if_pop = (behind_any & ~take) ? behind_down : behind;
  assign behind_if_hold = (head_valid & take) ? behind_up : behind;
  assign read_ptr_if_pop = behind_any ? read_step : read_ptr;
  assign write_ptr_if_pop = (behind_any & take) ? write_step : write_ptr;
  assign write_ptr_if_hold = (head_valid & take) ? write_step : write_ptr;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      behind <= '0;
      read_ptr <= SLOTS'(1);
      write_ptr <= SLOTS'(1);
    end else begin
      head_valid <= pop ? head_valid_if_pop : head_valid_if_hold;
      behind <= pop ? behind_if_pop : behind_if_hold;
      read_ptr <= pop ? read_ptr_if_pop : read_ptr;
      write_ptr <= pop ? write_ptr_if_pop : write_ptr_if_hold;
    end
  end

  always_comb begin
    behind_head = '0;
    for (int i = 0; i < SLOTS; i++) begin
      behind_head = behind_head | ({WIDTH{read_ptr[i]}} & slot_data[i]);
    end
  end

  // The head loads whenever it is popped or empty, so the pop reaches it only through
  // the clock gate. Its source depends on registers alone.
  msr_icg u_head_gate (
    .clk         (clk),
    .enable      (pop | ~head_valid),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= behind_any ? behind_head : take_data;
  end

  // The slot at the write pointer takes the input in every cycle in which a slot
  // is free, so its clock gate sees registers only and neither the pop nor the take.
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic             slot_clk;
    logic [WIDTH-1:0] slot_q;

    msr_icg u_gate (
      .clk         (clk),
      .enable      (~behind_full & write_ptr[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= take_data;
    end

    assign slot_data[i] = slot_q;
  end

endmodule
