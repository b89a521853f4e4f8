module msr_ring_node (
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             rst_n_pin,
  input  logic             ring_in_valid,
  input  logic [63:0]      ring_in_data,
  output logic             ring_out_valid,
  output logic [63:0]      ring_out_data,
  output logic             ring_out_live,
  output logic             request_toggle,
  output logic [3:0]       ctrl_launch,
  input  logic             acknowledge_toggle,
  input  logic [4:0][31:0] snapshot
);

  localparam logic [31:0] ID_VALUE = 32'h4D535201;
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_PLACED = 16'h0010;
  localparam logic [15:0] ADDR_DUPLICATE = 16'h0011;
  localparam logic [15:0] ADDR_MISS = 16'h0012;
  localparam logic [15:0] ADDR_COMPLETE = 16'h0013;
  localparam logic [15:0] ADDR_REJECT = 16'h0014;

  logic node_rst_n;
  logic core_running;
  logic acknowledge_seen;
  logic [3:0] ctrl;
  logic [4:0][31:0] counter;
  logic round_valid;
  logic round_done;
  logic frame_valid;
  logic [1:0] op;
  logic [3:0] hop;
  logic [15:0] address;
  logic answer;
  logic write;
  logic ctrl_write;
  logic decoded;
  logic [31:0] read_data;
  logic error;
  logic [63:0] response;
  logic [63:0] frame_next;

  // synchronisers
  msr_sync u_reset_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (node_rst_n)
  );

  msr_sync u_core_reset_sync (
    .clk (ring_clk),
    .d   (rst_n_pin),
    .q   (core_running)
  );

  msr_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge_toggle),
    .q   (acknowledge_seen)
  );

  // frame fields
  assign frame_valid = ring_in_valid & ring_out_live;
  assign op = ring_in_data[1:0];
  assign hop = ring_in_data[7:4];
  assign address = ring_in_data[31:16];
  assign answer = ~op[1] & (hop == 4'd0);
  assign write = op[0];
  assign ctrl_write = frame_valid & answer & write & (address == ADDR_CTRL);

  // register read
  always_comb begin
    decoded = 1'b1;
    read_data = '0;
    case (address)
      ADDR_ID: read_data = ID_VALUE;
      ADDR_CTRL: read_data = {28'd0, ctrl};
      ADDR_PLACED: read_data = counter[0];
      ADDR_DUPLICATE: read_data = counter[1];
      ADDR_MISS: read_data = counter[2];
      ADDR_COMPLETE: read_data = counter[3];
      ADDR_REJECT: read_data = counter[4];
      default: decoded = 1'b0;
    endcase
  end

  assign error = write ? (address != ADDR_CTRL) : ~decoded;

  always_comb begin
    response = ring_in_data;
    response[1] = 1'b1;
    response[2] = error;
    response[3] = ~core_running;
    if (!write) begin
      response[63:32] = read_data;
    end
  end

  always_comb begin
    frame_next = ring_in_data;
    if (answer) begin
      frame_next = response;
    end else if (!op[1]) begin
      frame_next[7:4] = hop - 4'd1;
    end
  end

  // frame register
  always_ff @(posedge ring_clk) begin
    ring_out_data <= frame_next;
  end

  always_ff @(posedge ring_clk) begin
    if (!node_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_live <= 1'b0;
      ctrl <= 4'hF;
    end else begin
      ring_out_valid <= frame_valid;
      ring_out_live <= 1'b1;
      if (ctrl_write) begin
        ctrl <= ring_in_data[35:32];
      end
    end
  end

  // handshake with the core
  // A round counts only if it was launched while the core was out of reset, so
  // a snapshot that the core never wrote (after power-up) is never copied.
  assign round_done = acknowledge_seen == request_toggle;

  always_ff @(posedge ring_clk) begin
    if (!node_rst_n) begin
      request_toggle <= 1'b0;
      ctrl_launch <= 4'hF;
      round_valid <= 1'b0;
      counter <= '0;
    end else if (round_done) begin
      request_toggle <= ~request_toggle;
      ctrl_launch <= ctrl;
      round_valid <= core_running;
      if (round_valid) begin
        counter <= snapshot;
      end
    end
  end

endmodule
