module msr_top_port_queue #(
  parameter int WIDTH = 96,
  parameter int DEPTH = 14
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             push,
  input  logic [WIDTH-1:0]                 push_data,
  input  logic                             ready,
  output logic                             head_valid,
  output logic [WIDTH-1:0]                 head_data,
  output logic [$clog2(DEPTH + 1)-1:0]     count
);

  // a body of DEPTH - 2 entries in front of the two-entry output stage
  localparam int BODY = DEPTH - 2;
  localparam int BODY_W = $clog2(BODY + 1);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [BODY_W-1:0] body_count;
  logic              body_empty;
  logic [BODY-1:0]   read_ptr;
  logic [BODY-1:0]   write_ptr;
  logic [BODY-1:0]   read_step;
  logic [BODY-1:0]   write_step;
  logic              body_read;
  logic              body_write;
  logic [WIDTH-1:0]  body_head;
  logic [WIDTH-1:0]  body_data [BODY];
  logic              room;
  logic              stage_push;
  logic [WIDTH-1:0]  stage_data;

  // one-hot pointers
  assign read_step = (read_ptr << 1) | (read_ptr >> (BODY - 1));
  assign write_step = (write_ptr << 1) | (write_ptr >> (BODY - 1));

  always_comb begin
    body_head = '0;
    for (int i = 0; i < BODY; i++) begin
      body_head = body_head | ({WIDTH{read_ptr[i]}} & body_data[i]);
    end
  end

  // A push passes the empty body straight into the output stage, so the stage
  // costs no cycle. The stage's room is a register, so ready stops at the stage.
  assign body_empty = (body_count == '0);
  assign body_read = room & ~body_empty;
  assign body_write = push & ~(room & body_empty);
  assign stage_push = room & (~body_empty | push);
  assign stage_data = body_empty ? push_data : body_head;

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      body_count <= '0;
      read_ptr <= BODY'(1);
      write_ptr <= BODY'(1);
    end else begin
      body_count <= body_count + BODY_W'(body_write) - BODY_W'(body_read);
      if (body_read) begin
        read_ptr <= read_step;
      end
      if (body_write) begin
        write_ptr <= write_step;
      end
    end
  end

  // body entries; the entry at the write pointer takes every push, used or not,
  // and is free whenever a push comes because the sender reserves every entry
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

  // output stage, its output register is the head
  msr_top_output #(
    .WIDTH (WIDTH)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (stage_push),
    .in_ready  (room),
    .in_data   (stage_data),
    .out_valid (head_valid),
    .out_data  (head_data),
    .out_ready (ready)
  );

  // entries held; the stage's spare is full exactly when its head waits without room
  logic spare_full;

  assign spare_full = head_valid & ~room;
  assign count = COUNT_W'(body_count) + COUNT_W'(head_valid) + COUNT_W'(spare_full);

endmodule
