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
  logic [7:0][7:0] credit_now;
  logic [7:0][7:0] pending_weight;
  logic [7:0] pending_pick;
  logic pending_reload;
  logic pending;
  logic [7:0][7:0] ahead;
  logic [7:0] last_port;
  logic [7:0] weight_live;
  logic [7:0] weight_many;
  logic [7:0] weight_plenty;
  logic [7:0] credit_live;
  logic [7:0] credit_many;
  logic [7:0] credit_plenty;
  logic [7:0] credit_live_next;
  logic [7:0] credit_many_next;
  logic [7:0] eligible;
  logic [7:0] pick_kept;
  logic [7:0] pick_reload;
  logic [7:0] pick;
  logic [2:0] pick_port;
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

  // The grant of an accepting edge uses the weights sampled at that edge, so the
  // weight pins reach the credits in one cycle. Everything that depends on the
  // registers alone is worked out ahead, and the weights only mask and select.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      weight[p] = spray_weight[8*p +: 8];
      weight_live[p] = |weight[p];
      weight_many[p] = |weight[p][7:1];
      weight_plenty[p] = |weight[p][7:2] | (&weight[p][1:0]);
    end
  end

  assign any_weight = |spray_weight;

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

  // Both round-robin picks are made side by side, one among the eligible ports and
  // one among all weighted ports for a reload, and the reload only selects at the end.
  assign eligible = weight_live & credit_live;
  assign reload = ~|eligible;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      pick_kept[p] = eligible[p] & ~|(eligible & ahead[p]);
      pick_reload[p] = weight_live[p] & ~|(weight_live & ahead[p]);
    end
  end

  assign pick = reload ? pick_reload : pick_kept;

  always_comb begin
    pick_port = 3'd0;
    for (int p = 0; p < 8; p++) begin
      if (pick[p]) begin
        pick_port = pick_port | 3'(p);
      end
    end
  end

  // Only the flags of each credit (live above zero, many above one, plenty above
  // two) are decided in the accepting cycle. The count itself takes the update a
  // cycle later from the registered pick, so the weight pins never reach its adder.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      credit_live_next[p] = reload ? (pick_reload[p] ? weight_many[p] : weight_live[p])
                                   : (pick_kept[p] ? credit_many[p] : credit_live[p]);
      credit_many_next[p] = reload ? (pick_reload[p] ? weight_plenty[p] : weight_many[p])
                                   : (pick_kept[p] ? credit_plenty[p] : credit_many[p]);
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      if (!pending) begin
        credit_now[p] = credit[p];
      end else if (pending_reload) begin
        credit_now[p] = pending_weight[p] - 8'(pending_pick[p]);
      end else begin
        credit_now[p] = credit[p] - 8'(pending_pick[p]);
      end
      credit_plenty[p] = |credit_now[p][7:2] | (&credit_now[p][1:0]);
    end
  end

  assign accept = spray_req_valid & spray_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
      credit_live <= '0;
      credit_many <= '0;
      last_port <= 8'h80;
      pending <= 1'b0;
    end else begin
      credit <= credit_now;
      pending <= accept;
      if (accept) begin
        credit_live <= credit_live_next;
        credit_many <= credit_many_next;
        if (any_weight) begin
          last_port <= pick;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      pending_weight <= weight;
      pending_pick <= pick;
      pending_reload <= reload;
    end
  end

  // two-entry grant buffer
  assign grant = {pick_port, spray_req_data};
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
