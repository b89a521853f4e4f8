`timescale 1ns/1ps

module msr_slice_tb;

  localparam int LANES = 2;
  localparam string default_test = "random";

  `include "msr_slice_tb_common.svh"

  msr_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .hdr_valid   (hdr_valid),
    .hdr_data    (hdr_data),
    .hdr_credit  (hdr_credit),
    .plc_valid   (plc_valid),
    .plc_data    (plc_data),
    .plc_credit  (plc_credit),
    .post_valid  (post_valid),
    .post_data   (post_data),
    .post_credit (post_credit),
    .cpl_valid   (cpl_valid),
    .cpl_data    (cpl_data),
    .cpl_credit  (cpl_credit),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
