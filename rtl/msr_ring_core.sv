module msr_ring_core (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             ring_rst_n,
  input  logic             scan_en,
  input  logic [7:0]       plc_leave,
  input  logic [7:0]       plc_placed,
  input  logic [7:0]       plc_duplicate,
  input  logic [7:0]       plc_miss,
  input  logic             cpl_leave,
  input  logic [1:0]       cpl_code,
  output logic [3:0]       ctrl,
  input  logic             request_toggle,
  input  logic [3:0]       ctrl_launch,
  output logic             acknowledge_toggle,
  output logic [4:0][31:0] snapshot
);

  logic ring_running;
  logic request_seen;
  logic capture;
  logic snapshot_clk;
  logic [7:0] placed_strobe;
  logic [7:0] duplicate_strobe;
  logic [7:0] miss_strobe;
  logic complete_strobe;
  logic reject_strobe;
  logic [3:0] placed_count;
  logic [3:0] duplicate_count;
  logic [3:0] miss_count;
  logic [4:0][31:0] counter;

  function automatic logic [3:0] ones(input logic [7:0] bits);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < 8; i++) begin
      total = total + 4'(bits[i]);
    end
    return total;
  endfunction

  // leave strobes, registered before counting
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      placed_strobe <= '0;
      duplicate_strobe <= '0;
      miss_strobe <= '0;
      complete_strobe <= 1'b0;
      reject_strobe <= 1'b0;
    end else begin
      placed_strobe <= plc_leave & plc_placed & {8{ctrl[3]}};
      duplicate_strobe <= plc_leave & plc_duplicate & {8{ctrl[3]}};
      miss_strobe <= plc_leave & plc_miss & {8{ctrl[3]}};
      complete_strobe <= cpl_leave & (cpl_code == 2'd0) & ctrl[3];
      reject_strobe <= cpl_leave & (cpl_code == 2'd1 || cpl_code == 2'd2) & ctrl[3];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      placed_count <= '0;
      duplicate_count <= '0;
      miss_count <= '0;
    end else begin
      placed_count <= ones(placed_strobe);
      duplicate_count <= ones(duplicate_strobe);
      miss_count <= ones(miss_strobe);
    end
  end

  // counters: placed, duplicate, miss, complete, reject
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      counter <= '0;
    end else begin
      counter[0] <= counter[0] + 32'(placed_count);
      counter[1] <= counter[1] + 32'(duplicate_count);
      counter[2] <= counter[2] + 32'(miss_count);
      counter[3] <= counter[3] + 32'(complete_strobe);
      counter[4] <= counter[4] + 32'(reject_strobe);
    end
  end

  // handshake with the ring node
  msr_sync u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_seen)
  );

  msr_sync u_ring_reset_sync (
    .clk (clk),
    .d   (ring_rst_n),
    .q   (ring_running)
  );

  // The acknowledge follows the request also during either reset, so the ring
  // side never waits on the core. Nothing is captured while either side is in
  // reset: the ring side's launch register is unknown until its first reset.
  assign capture = (request_seen ^ acknowledge_toggle) & core_rst_n & ring_running;

  always_ff @(posedge clk) begin
    acknowledge_toggle <= request_seen;
  end

  // written as a select so that an unknown capture stays visible in simulation
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ctrl <= 4'hF;
    end else begin
      ctrl <= capture ? ctrl_launch : ctrl;
    end
  end

  // The snapshot has no reset, so a core reset cannot change it while the ring
  // side copies it.
  msr_icg u_snapshot_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= counter;
  end

endmodule
