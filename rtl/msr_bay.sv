module msr_bay (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         enable,
  input  logic                         hdr_valid,
  output logic                         hdr_ready,
  input  logic [msr_pkg::HDR_W-1:0]    hdr_data,
  output logic                         head_valid,
  output logic [msr_pkg::HDR_W-1:0]    head_data,
  output logic [7:0]                   head_target,
  input  logic                         head_pop,
  input  logic                         record_push,
  input  logic [msr_pkg::PLC_W-1:0]    record_data,
  output logic                         plc_valid,
  input  logic                         plc_ready,
  output logic [msr_pkg::PLC_W-1:0]    plc_data
);

  localparam int RESERVE_W = $clog2(msr_pkg::PORT_QUEUE_DEPTH + 1);

  logic [2:0]           slice;
  logic [RESERVE_W-1:0] reserved;
  logic [RESERVE_W-1:0] accepted;
  logic [RESERVE_W-1:0] left;
  logic                 accept;
  logic                 leave;
  logic                 allow;
  logic                 below_last;
  logic                 at_last;
  logic                 at_full;

  // placement queue reservations
  assign accept = hdr_valid & hdr_ready;
  assign leave = plc_valid & plc_ready;

  // Accepts and leaves are counted apart, so each late strobe steps one counter of its
  // own, and the reservations are their difference, known early in the cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= '0;
      left <= '0;
    end else begin
      accepted <= accepted + RESERVE_W'(accept);
      left <= left + RESERVE_W'(leave);
    end
  end

  assign reserved = accepted - left;

  // room for one more after this cycle, with accept and leave kept at the end
  assign below_last = (reserved < RESERVE_W'(msr_pkg::PORT_QUEUE_DEPTH - 1));
  assign at_last = (reserved == RESERVE_W'(msr_pkg::PORT_QUEUE_DEPTH - 1));
  assign at_full = (reserved == RESERVE_W'(msr_pkg::PORT_QUEUE_DEPTH));
  assign allow = enable & (below_last | (at_last & (~accept | leave)) | (at_full & leave));

  // Header input buffer of three entries. The ready beside the pins counts entries
  // with pops seen one cycle late, so the pop from the arbiters never reaches it, and
  // the third entry covers that cycle at one header per cycle.
  logic [1:0] held;
  logic [1:0] held_base;
  logic       pop_seen;
  logic       ready_q;
  logic       ready_copy;
  logic       ready_next;

  assign held_base = held - 2'(pop_seen);
  assign ready_next = allow & (accept ? (held_base < 2'd2) : (held_base != 2'd3));

  // The copy of the ready is for the buffer's own accept next to the arbiters. It
  // keeps that AND apart from the one at the pins, so the long wire is the valid pin's.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      pop_seen <= 1'b0;
      ready_q <= 1'b0;
      ready_copy <= 1'b0;
    end else begin
      held <= held_base + 2'(accept);
      pop_seen <= head_pop;
      ready_q <= ready_next;
      ready_copy <= ready_next;
    end
  end

  assign hdr_ready = ready_q;

  // Buffer head and the two entries behind it, next to the arbiters. The head is
  // never empty with entries behind it. Each control register has its next value
  // for every pop and take worked out ahead, and those two only select.
  logic                          take;
  logic                          behind_valid;
  logic                          behind_full;
  logic                          read_slot;
  logic                          write_slot;
  logic [msr_pkg::HDR_W-1:0]     slot_data [2];
  logic [msr_pkg::HDR_W-1:0]     behind_head;
  logic                          head_clk;

  assign take = hdr_valid & ready_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      behind_valid <= 1'b0;
      behind_full <= 1'b0;
      read_slot <= 1'b0;
      write_slot <= 1'b0;
    end else begin
      case ({head_pop, take})
        2'b11: begin
          behind_valid <= behind_valid;
          behind_full <= behind_full;
          write_slot <= write_slot ^ behind_valid;
        end
        2'b10: begin
          behind_valid <= behind_full;
          behind_full <= 1'b0;
          write_slot <= write_slot;
        end
        2'b01: begin
          behind_valid <= behind_valid | head_valid;
          behind_full <= behind_full | behind_valid;
          write_slot <= write_slot ^ head_valid;
        end
        default: begin
          behind_valid <= behind_valid;
          behind_full <= behind_full;
          write_slot <= write_slot;
        end
      endcase
      head_valid <= (head_pop ? behind_valid : head_valid) | take;
      read_slot <= read_slot ^ (head_pop & behind_valid);
    end
  end

  // The head loads whenever it is popped or empty, so the pop reaches it only through
  // the clock gate. Its source depends on registers alone.
  msr_icg u_head_gate (
    .clk         (clk),
    .enable      (head_pop | ~head_valid),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  assign behind_head = read_slot ? slot_data[1] : slot_data[0];

  always_ff @(posedge head_clk) begin
    head_data <= behind_valid ? behind_head : hdr_data;
  end

  // The slot at the write pointer takes the input in every cycle in which it is
  // free, so its clock gate sees registers only: neither the pop nor the valid
  // pin, whose gate clock would arrive ahead of the mean that the pin budget
  // counts from. A take never finds both slots full, because it needs fewer
  // than three held, and the pointer moves only on a take.
  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic                      slot_clk;
    logic [msr_pkg::HDR_W-1:0] slot_q;

    msr_icg u_gate (
      .clk         (clk),
      .enable      (~behind_full & (write_slot == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= hdr_data;
    end

    assign slot_data[i] = slot_q;
  end

  // The slice is worked out behind the input buffer, because the hash does not fit
  // in the input budget of the header pins. The crossbar's X1 cycle takes it.
  assign slice = 3'(msr_pkg::msg_hash(head_data[msr_pkg::HDR_CONN_LSB +: msr_pkg::CONN_W], head_data[msr_pkg::HDR_MSG_LSB +: msr_pkg::MSG_W]));
  assign head_target = 8'b1 << slice;

  // placement queue, its head is the output register
  msr_top_port_queue #(
    .WIDTH (msr_pkg::PLC_W),
    .DEPTH (msr_pkg::PORT_QUEUE_DEPTH)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (record_push),
    .push_data  (record_data),
    .ready      (plc_ready),
    .head_valid (plc_valid),
    .head_data  (plc_data)
  );

endmodule
