module msr_top_port_queue #(
  parameter int WIDTH = 96,
  parameter int DEPTH = 12
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             ready,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  // The head is the output register and the entry behind it waits in a register of its
  // own. Both take their next value from registers or the push alone, and ready reaches
  // them only through their clock gates, so it sees no fanout and no select logic.
  localparam int BODY = DEPTH - 2;

  logic             next_valid;
  logic [WIDTH-1:0] next_data;
  logic [BODY-1:0]  read_ptr;
  logic [BODY-1:0]  write_ptr;
  logic [BODY-1:0]  read_step;
  logic [BODY-1:0]  write_step;
  logic             body_empty;
  logic             one_left;
  logic [WIDTH-1:0] body_head;
  logic [WIDTH-1:0] body_data [BODY];
  logic             head_clk;
  logic             next_clk;

  // one-hot pointers
  assign read_step = (read_ptr << 1) | (read_ptr >> (BODY - 1));
  assign write_step = (write_ptr << 1) | (write_ptr >> (BODY - 1));
  assign one_left = ~body_empty & |(read_step & write_ptr);

  // body head
  always_comb begin
    body_head = '0;
    for (int i = 0; i < BODY; i++) begin
      body_head = body_head | ({WIDTH{read_ptr[i]}} & body_data[i]);
    end
  end

  logic            head_valid_if_ready;
  logic            head_valid_if_wait;
  logic            next_valid_if_ready;
  logic            next_valid_if_wait;
  logic            body_empty_if_ready;
  logic            body_empty_if_wait;
  logic [BODY-1:0] read_ptr_if_ready;
  logic [BODY-1:0] write_ptr_if_ready;
  logic [BODY-1:0] write_ptr_if_wait;

  // The body is used only behind a full head and next entry. Each control register has
  // its value for either ready worked out ahead, and ready only picks one.
  assign head_valid_if_ready = next_valid | push;
  assign head_valid_if_wait = head_valid | push;
  assign next_valid_if_ready = next_valid & (~body_empty | push);
  assign next_valid_if_wait = next_valid | (head_valid & push);
  assign body_empty_if_ready = ~(push & next_valid & ~body_empty) & (body_empty | (next_valid & one_left));
  assign body_empty_if_wait = ~(push & next_valid) & body_empty;
  assign read_ptr_if_ready = (next_valid & ~body_empty) ? read_step : read_ptr;
  assign write_ptr_if_ready = (push & next_valid & ~body_empty) ? write_step : write_ptr;
  assign write_ptr_if_wait = (push & next_valid) ? write_step : write_ptr;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      body_empty <= 1'b1;
      read_ptr <= BODY'(1);
      write_ptr <= BODY'(1);
    end else begin
      head_valid <= ready ? head_valid_if_ready : head_valid_if_wait;
      next_valid <= ready ? next_valid_if_ready : next_valid_if_wait;
      body_empty <= ready ? body_empty_if_ready : body_empty_if_wait;
      read_ptr <= ready ? read_ptr_if_ready : read_ptr;
      write_ptr <= ready ? write_ptr_if_ready : write_ptr_if_wait;
    end
  end

  // The head loads whenever it leaves or is empty, and the next entry likewise, since
  // loads into an empty register are harmless. Behind an empty next entry the body is
  // empty too, so neither choice depends on ready.
  msr_icg u_head_gate (
    .clk         (clk),
    .enable      (ready | ~head_valid),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= next_valid ? next_data : push_data;
  end

  msr_icg u_next_gate (
    .clk         (clk),
    .enable      (ready | ~next_valid),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_data <= body_empty ? push_data : body_head;
  end

  // body entries; the entry at the write pointer takes every push, which keeps ready
  // out of their clock gates, and is free whenever a push comes because the header
  // input reserves every entry
  for (genvar i = 0; i < BODY; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    msr_icg u_gate (
      .clk         (clk),
      .enable      (push & write_ptr[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_data;
    end

    assign body_data[i] = entry_q;
  end

endmodule
