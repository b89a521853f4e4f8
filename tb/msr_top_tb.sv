`timescale 1ns / 1ps

module msr_top_tb;

  import msr_pkg::*;

  // clocks and resets
  real period_ns;
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  // header and placement ports
  logic [7:0] hdr_valid;
  logic [7:0] hdr_ready;
  logic [127:0] hdr_data [8];
  logic [7:0] plc_valid;
  logic [7:0] plc_ready;
  logic [95:0] plc_data [8];

  // posting, completion, spray, ring, scan
  logic post_valid;
  logic post_ready;
  logic [127:0] post_data;
  logic cpl_valid;
  logic cpl_ready;
  logic [63:0] cpl_data;
  logic spray_req_valid;
  logic spray_req_ready;
  logic [31:0] spray_req_data;
  logic spray_gnt_valid;
  logic spray_gnt_ready;
  logic [34:0] spray_gnt_data;
  logic [63:0] spray_weight;
  logic ring_in_valid;
  logic [63:0] ring_in_data;
  logic ring_out_valid;
  logic [63:0] ring_out_data;
  logic ring_out_live;
  logic scan_en;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  msr_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .hdr0_valid      (hdr_valid[0]),
    .hdr0_ready      (hdr_ready[0]),
    .hdr0_data       (hdr_data[0]),
    .plc0_valid      (plc_valid[0]),
    .plc0_ready      (plc_ready[0]),
    .plc0_data       (plc_data[0]),
    .hdr1_valid      (hdr_valid[1]),
    .hdr1_ready      (hdr_ready[1]),
    .hdr1_data       (hdr_data[1]),
    .plc1_valid      (plc_valid[1]),
    .plc1_ready      (plc_ready[1]),
    .plc1_data       (plc_data[1]),
    .hdr2_valid      (hdr_valid[2]),
    .hdr2_ready      (hdr_ready[2]),
    .hdr2_data       (hdr_data[2]),
    .plc2_valid      (plc_valid[2]),
    .plc2_ready      (plc_ready[2]),
    .plc2_data       (plc_data[2]),
    .hdr3_valid      (hdr_valid[3]),
    .hdr3_ready      (hdr_ready[3]),
    .hdr3_data       (hdr_data[3]),
    .plc3_valid      (plc_valid[3]),
    .plc3_ready      (plc_ready[3]),
    .plc3_data       (plc_data[3]),
    .hdr4_valid      (hdr_valid[4]),
    .hdr4_ready      (hdr_ready[4]),
    .hdr4_data       (hdr_data[4]),
    .plc4_valid      (plc_valid[4]),
    .plc4_ready      (plc_ready[4]),
    .plc4_data       (plc_data[4]),
    .hdr5_valid      (hdr_valid[5]),
    .hdr5_ready      (hdr_ready[5]),
    .hdr5_data       (hdr_data[5]),
    .plc5_valid      (plc_valid[5]),
    .plc5_ready      (plc_ready[5]),
    .plc5_data       (plc_data[5]),
    .hdr6_valid      (hdr_valid[6]),
    .hdr6_ready      (hdr_ready[6]),
    .hdr6_data       (hdr_data[6]),
    .plc6_valid      (plc_valid[6]),
    .plc6_ready      (plc_ready[6]),
    .plc6_data       (plc_data[6]),
    .hdr7_valid      (hdr_valid[7]),
    .hdr7_ready      (hdr_ready[7]),
    .hdr7_data       (hdr_data[7]),
    .plc7_valid      (plc_valid[7]),
    .plc7_ready      (plc_ready[7]),
    .plc7_data       (plc_data[7]),
    .post_valid      (post_valid),
    .post_ready      (post_ready),
    .post_data       (post_data),
    .cpl_valid       (cpl_valid),
    .cpl_ready       (cpl_ready),
    .cpl_data        (cpl_data),
    .spray_req_valid (spray_req_valid),
    .spray_req_ready (spray_req_ready),
    .spray_req_data  (spray_req_data),
    .spray_gnt_valid (spray_gnt_valid),
    .spray_gnt_ready (spray_gnt_ready),
    .spray_gnt_data  (spray_gnt_data),
    .spray_weight    (spray_weight),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_live   (ring_out_live),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  `include "msr_top_tb_util.svh"
  `include "msr_top_tb_core.svh"
  `include "msr_top_tb_ring.svh"
  `include "msr_top_tb_traffic.svh"
  `include "msr_top_tb_tests.svh"
  `include "msr_top_tb_cases.svh"

  // clocks
  initial begin
    period_ns = 0.64;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // the ring clock starts off the core clock's edges and never meets them at 0.64 ns
  initial begin
    ring_clk = 1'b0;
    #0.9;
    forever begin
      ring_clk = 1'b1;
      #2.0;
      ring_clk = 1'b0;
      #2.0;
    end
  end

  // watchdog
  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
  end

  initial begin : main
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_state = 64'h9e37_79b9_7f4a_7c15 ^ {32'h0, seed};
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    bench_init();
    case (test_name)
      "workload":        test_workload();
      "plc_hold":        test_plc_hold();
      "cpl_hold":        test_cpl_hold();
      "spray":           test_spray();
      "ring":            test_ring();
      "ring_core_reset": test_ring_core_reset();
      "resets":          test_resets();
      "random":          test_random();
      "cases":           test_cases();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase
    final_checks();
    $display("BENCH PASS");
    $finish;
  end

endmodule
