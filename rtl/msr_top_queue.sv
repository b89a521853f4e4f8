module msr_top_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 6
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

  // the head has a register of its own, so readers see a flop, and a push
  // into an empty queue goes straight to it
  localparam int BODY = DEPTH - 1;

  logic [BODY-1:0]  read_ptr;
  logic [BODY-1:0]  write_ptr;
  logic [BODY-1:0]  read_step;
  logic [BODY-1:0]  write_step;
  logic             body_empty;
  logic             one_left;
  logic             head_free;
  logic             head_load;
  logic             body_read;
  logic             body_write;
  logic [WIDTH-1:0] body_head;
  logic [WIDTH-1:0] body_data [BODY];

  // one-hot pointers
  assign read_step = (read_ptr << 1) | (read_ptr >> (BODY - 1));
  assign write_step = (write_ptr << 1) | (write_ptr >> (BODY - 1));
  assign one_left = ~body_empty & |(read_step & write_ptr);

  // pop and push come late in the cycle, so they only steer
  assign head_free = ~head_valid | pop;
  assign head_load = head_free & (~body_empty | push);
  assign body_read = head_free & ~body_empty;
  assign body_write = push & ~(head_free & body_empty);

  always_comb begin
    body_head = '0;
    for (int i = 0; i < BODY; i++) begin
      body_head = body_head | ({WIDTH{read_ptr[i]}} & body_data[i]);
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      body_empty <= 1'b1;
      read_ptr <= BODY'(1);
      write_ptr <= BODY'(1);
    end else begin
      head_valid <= ~head_free | ~body_empty | push;
      body_empty <= ~body_write & (body_empty | (body_read & one_left));
      if (body_read) begin
        read_ptr <= read_step;
      end
      if (body_write) begin
        write_ptr <= write_step;
      end
    end
  end

  // head register, on the plain clock because its load comes late
  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= body_empty ? push_data : body_head;
    end
  end

  // body entries; the entry at the write pointer takes every push, used or not,
  // which keeps the late pop out of the clock gate enable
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
