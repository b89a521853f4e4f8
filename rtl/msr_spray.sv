module msr_spray (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        spray_req_valid,
  output logic        spray_req_ready,
  input  logic [31:0] spray_req_data,
  output logic        spray_gnt_valid,
  input  logic        spray_gnt_ready,
  output logic [34:0] spray_gnt_data,
  input  logic [63:0] spray_weight
);

  localparam int COUNT_W = $clog2(msr_pkg::GRANT_QUEUE_DEPTH + 1);

  logic               spray_req_ready_q;
  logic               spray_req_valid_q;
  logic [31:0]        spray_req_data_q;
  logic [63:0]        spray_weight_q;
  logic [7:0][7:0]    weight;
  logic [7:0][7:0]    credit;
  logic [7:0][7:0]    credit_base;
  logic [7:0][7:0]    ahead;
  logic [7:0]         last_port;
  logic [7:0]         weight_live;
  logic [7:0]         credit_live;
  logic [7:0]         eligible;
  logic [7:0]         candidate;
  logic [7:0]         pick;
  logic [2:0]         pick_port;
  logic               reload;
  logic               any_weight;
  logic               accept;
  logic [34:0]        grant;
  logic [COUNT_W-1:0] grants_held;
  logic [COUNT_W:0]   grants_ahead;

  // Input capture at the pins. A request is judged by the weights sampled at
  // the edge that takes it, which the weight register holds in the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spray_req_valid_q <= 1'b0;
    end else begin
      spray_req_valid_q <= spray_req_valid & spray_req_ready_q;
    end
    spray_req_data_q <= spray_req_data;
    spray_weight_q <= spray_weight;
  end

  assign accept = spray_req_valid_q;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      weight[p] = spray_weight_q[8*p +: 8];
      weight_live[p] = |weight[p];
      credit_live[p] = |credit[p];
    end
  end

  assign any_weight = |weight_live;

  // round robin order after the last grant: ahead[p][q] when q comes before p
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      for (int q = 0; q < 8; q++) begin
        ahead[p][q] = 1'b0;
        for (int l = 0; l < 8; l++) begin
          if (last_port[l] && ((q - l + 7) % 8) < ((p - l + 7) % 8)) begin
            ahead[p][q] = 1'b1;
          end
        end
      end
    end
  end

  // every credit reloads from its weight when no weighted port has credit left
  assign eligible = weight_live & credit_live;
  assign reload = ~|eligible;
  assign candidate = reload ? weight_live : eligible;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      credit_base[p] = reload ? weight[p] : credit[p];
      pick[p] = candidate[p] & ~|(candidate & ahead[p]);
    end
  end

  always_comb begin
    pick_port = 3'd0;
    for (int p = 0; p < 8; p++) begin
      if (pick[p]) begin
        pick_port = pick_port | 3'(p);
      end
    end
  end

  // with every weight zero no port is picked, the credits load zero and the last grant stays
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
      last_port <= 8'h80;
    end else if (accept) begin
      for (int p = 0; p < 8; p++) begin
        credit[p] <= credit_base[p] - 8'(pick[p]);
      end
      if (any_weight) begin
        last_port <= pick;
      end
    end
  end

  // grant queue, its head is the grant output register
  assign grant = {pick_port, spray_req_data_q};

  msr_top_port_queue #(
    .WIDTH (35),
    .DEPTH (msr_pkg::GRANT_QUEUE_DEPTH)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (accept),
    .push_data  (grant),
    .ready      (spray_gnt_ready),
    .head_valid (spray_gnt_valid),
    .head_data  (spray_gnt_data),
    .count      (grants_held)
  );

  // The request ready sees the queue's registers, not the grant ready pin. It
  // counts as granted the request that its own high value may bring at this edge
  // and the next one that it allows.
  assign grants_ahead = (COUNT_W + 1)'(grants_held) + (COUNT_W + 1)'(accept) + (COUNT_W + 1)'(spray_req_ready_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spray_req_ready_q <= 1'b0;
    end else begin
      spray_req_ready_q <= enable & any_weight & (grants_ahead < (COUNT_W + 1)'(msr_pkg::GRANT_QUEUE_DEPTH));
    end
  end

  assign spray_req_ready = spray_req_ready_q;

endmodule
