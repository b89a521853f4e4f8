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

  logic [7:0][7:0] weight;
  logic [7:0][7:0] credit;
  logic [7:0][7:0] credit_base;
  logic [7:0][7:0] credit_next;
  logic [2:0] last_port;
  logic [7:0] weight_live;
  logic [7:0] credit_live;
  logic [7:0] credit_live_next;
  logic [7:0] eligible;
  logic [7:0] candidate;
  logic [7:0] above_last;
  logic [7:0] search;
  logic [2:0] pick;
  logic reload;
  logic any_weight;
  logic accept;
  logic drain;
  logic skid_valid;
  logic skid_valid_next;
  logic gnt_valid_next;
  logic load_out;
  logic load_skid;
  logic data_clk;
  logic [34:0] grant;
  logic [34:0] skid_data;

  // weights as sampled at the accepting edge: the decision of that edge
  // reads the input itself, and the credits capture it when they reload
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      weight[p] = spray_weight[8*p +: 8];
      weight_live[p] = |spray_weight[8*p +: 8];
    end
  end

  assign any_weight = |spray_weight;
  assign eligible = weight_live & credit_live;

  // round robin from the port after the last grant
  assign reload = ~|eligible;
  assign candidate = reload ? weight_live : eligible;
  assign above_last = candidate & ~((8'd2 << last_port) - 8'd1);
  assign search = (|above_last) ? above_last : candidate;

  always_comb begin
    pick = 3'd0;
    for (int p = 7; p >= 0; p--) begin
      if (search[p]) begin
        pick = 3'(p);
      end
    end
  end

  // credits
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      credit_base[p] = reload ? weight[p] : credit[p];
      credit_next[p] = credit_base[p] - 8'(pick == 3'(p));
      if (pick == 3'(p)) begin
        credit_live_next[p] = |credit_base[p][7:1];
      end else begin
        credit_live_next[p] = reload ? weight_live[p] : credit_live[p];
      end
    end
  end

  assign accept = spray_req_valid & spray_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
      credit_live <= '0;
      last_port <= 3'd7;
    end else if (accept) begin
      credit <= credit_next;
      credit_live <= credit_live_next;
      last_port <= pick;
    end
  end

  // two-entry grant buffer
  assign grant = {pick, spray_req_data};
  assign drain = spray_gnt_valid & spray_gnt_ready;
  assign gnt_valid_next = skid_valid | accept | (spray_gnt_valid & ~drain);
  assign skid_valid_next = spray_gnt_valid & ~drain & (skid_valid | accept);
  assign load_out = (drain & skid_valid) | (accept & (~spray_gnt_valid | drain));
  assign load_skid = accept & spray_gnt_valid & ~drain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spray_gnt_valid <= 1'b0;
      skid_valid <= 1'b0;
      spray_req_ready <= 1'b0;
    end else begin
      spray_gnt_valid <= gnt_valid_next;
      skid_valid <= skid_valid_next;
      spray_req_ready <= enable & any_weight & ~skid_valid_next;
    end
  end

  msr_icg u_data_gate (
    .clk         (clk),
    .enable      (load_out | load_skid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (load_out) begin
      spray_gnt_data <= skid_valid ? skid_data : grant;
    end
    if (load_skid) begin
      skid_data <= grant;
    end
  end

endmodule
