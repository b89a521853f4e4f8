`timescale 1ps/1ps
module msr_xcheck_tb;

  localparam int CLK_HALF_PS = 320;
  localparam int RING_HALF_PS = 2000;
  localparam int SETTLE_RING_CYCLES = 8;
  localparam int IDLE_CLK_CYCLES = 400;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic [7:0] hdr_valid = '0;
  logic [7:0] hdr_ready;
  logic [7:0] plc_valid;
  logic [7:0] plc_ready = '1;
  logic [7:0][95:0] plc_data;
  logic post_ready;
  logic cpl_valid;
  logic [63:0] cpl_data;
  logic spray_req_ready;
  logic spray_gnt_valid;
  logic [34:0] spray_gnt_data;
  logic ring_out_valid;
  logic [63:0] ring_out_data;
  logic ring_out_live;
  logic [16:0] scan_out;

  int failures = 0;
  int checks = 0;

  always #(CLK_HALF_PS) clk = ~clk;

  initial begin
    #(RING_HALF_PS / 3);
    forever #(RING_HALF_PS) ring_clk = ~ring_clk;
  end

  // idle stimulus: every input known, nothing offered
  msr_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .hdr0_valid      (hdr_valid[0]),
    .hdr0_ready      (hdr_ready[0]),
    .hdr0_data       ('0),
    .hdr1_valid      (hdr_valid[1]),
    .hdr1_ready      (hdr_ready[1]),
    .hdr1_data       ('0),
    .hdr2_valid      (hdr_valid[2]),
    .hdr2_ready      (hdr_ready[2]),
    .hdr2_data       ('0),
    .hdr3_valid      (hdr_valid[3]),
    .hdr3_ready      (hdr_ready[3]),
    .hdr3_data       ('0),
    .hdr4_valid      (hdr_valid[4]),
    .hdr4_ready      (hdr_ready[4]),
    .hdr4_data       ('0),
    .hdr5_valid      (hdr_valid[5]),
    .hdr5_ready      (hdr_ready[5]),
    .hdr5_data       ('0),
    .hdr6_valid      (hdr_valid[6]),
    .hdr6_ready      (hdr_ready[6]),
    .hdr6_data       ('0),
    .hdr7_valid      (hdr_valid[7]),
    .hdr7_ready      (hdr_ready[7]),
    .hdr7_data       ('0),
    .plc0_valid      (plc_valid[0]),
    .plc0_ready      (plc_ready[0]),
    .plc0_data       (plc_data[0]),
    .plc1_valid      (plc_valid[1]),
    .plc1_ready      (plc_ready[1]),
    .plc1_data       (plc_data[1]),
    .plc2_valid      (plc_valid[2]),
    .plc2_ready      (plc_ready[2]),
    .plc2_data       (plc_data[2]),
    .plc3_valid      (plc_valid[3]),
    .plc3_ready      (plc_ready[3]),
    .plc3_data       (plc_data[3]),
    .plc4_valid      (plc_valid[4]),
    .plc4_ready      (plc_ready[4]),
    .plc4_data       (plc_data[4]),
    .plc5_valid      (plc_valid[5]),
    .plc5_ready      (plc_ready[5]),
    .plc5_data       (plc_data[5]),
    .plc6_valid      (plc_valid[6]),
    .plc6_ready      (plc_ready[6]),
    .plc6_data       (plc_data[6]),
    .plc7_valid      (plc_valid[7]),
    .plc7_ready      (plc_ready[7]),
    .plc7_data       (plc_data[7]),
    .post_valid      (1'b0),
    .post_ready      (post_ready),
    .post_data       ('0),
    .cpl_valid       (cpl_valid),
    .cpl_ready       (1'b1),
    .cpl_data        (cpl_data),
    .spray_req_valid (1'b0),
    .spray_req_ready (spray_req_ready),
    .spray_req_data  ('0),
    .spray_gnt_valid (spray_gnt_valid),
    .spray_gnt_ready (1'b1),
    .spray_gnt_data  (spray_gnt_data),
    .spray_weight    ({8{8'd1}}),
    .ring_in_valid   (1'b0),
    .ring_in_data    ('0),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_live   (ring_out_live),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // control outputs, and status bits where their valid is high
  task automatic check_known(string when);
    logic [3:0] plc_status;
    checks++;
    if ($isunknown({hdr_ready, plc_valid, post_ready, cpl_valid, spray_req_ready, spray_gnt_valid, ring_out_valid, ring_out_live})) begin
      $error("%s at %0t ps: unknown control output: hdr_ready %b plc_valid %b post_ready %b cpl_valid %b spray_req_ready %b spray_gnt_valid %b ring_out_valid %b ring_out_live %b",
             when, $time, hdr_ready, plc_valid, post_ready, cpl_valid, spray_req_ready, spray_gnt_valid, ring_out_valid, ring_out_live);
      failures++;
    end
    for (int p = 0; p < 8; p++) begin
      plc_status = plc_data[p][3:0];
      if (plc_valid[p] !== 1'b0 && $isunknown(plc_status)) begin
        $error("%s at %0t ps: plc%0d status %b unknown while valid", when, $time, p, plc_status);
        failures++;
      end
    end
    if (cpl_valid !== 1'b0 && $isunknown(cpl_data[1:0])) begin
      $error("%s at %0t ps: cpl code %b unknown while valid", when, $time, cpl_data[1:0]);
      failures++;
    end
    if (ring_out_valid !== 1'b0 && $isunknown(ring_out_data[3:0])) begin
      $error("%s at %0t ps: ring frame status %b unknown while valid", when, $time, ring_out_data[3:0]);
      failures++;
    end
  endtask

  initial begin
    // both resets from time zero, each for its minimum length
    fork
      begin
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
      end
      begin
        repeat (4) @(posedge ring_clk);
        ring_rst_n <= 1'b1;
      end
    join

    // readies and ring_out_live rise within 8 cycles of their clock
    repeat (SETTLE_RING_CYCLES) @(posedge ring_clk);
    @(negedge clk);
    check_known("after reset");

    // idle burst
    repeat (IDLE_CLK_CYCLES) begin
      @(negedge clk);
      check_known("idle");
    end

    if (failures == 0 && checks == IDLE_CLK_CYCLES + 1) begin
      $display("XCHECK PASS: %0d checks, no unknown control output", checks);
    end else begin
      $error("XCHECK FAIL: %0d of %0d checks found unknown control outputs", failures, checks);
    end
    $finish;
  end

  initial begin
    #(2_000_000);
    $fatal(1, "XCHECK FAIL: watchdog");
  end

endmodule
