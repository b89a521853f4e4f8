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

  // header input buffer
  msr_top_skid #(
    .WIDTH (msr_pkg::HDR_W)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .allow     (allow),
    .in_valid  (hdr_valid),
    .in_ready  (hdr_ready),
    .in_data   (hdr_data),
    .out_valid (head_valid),
    .out_data  (head_data),
    .out_pop   (head_pop)
  );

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
