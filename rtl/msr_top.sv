module msr_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          hdr0_valid,
  output logic          hdr0_ready,
  input  logic [127:0]  hdr0_data,
  input  logic          hdr1_valid,
  output logic          hdr1_ready,
  input  logic [127:0]  hdr1_data,
  input  logic          hdr2_valid,
  output logic          hdr2_ready,
  input  logic [127:0]  hdr2_data,
  input  logic          hdr3_valid,
  output logic          hdr3_ready,
  input  logic [127:0]  hdr3_data,
  input  logic          hdr4_valid,
  output logic          hdr4_ready,
  input  logic [127:0]  hdr4_data,
  input  logic          hdr5_valid,
  output logic          hdr5_ready,
  input  logic [127:0]  hdr5_data,
  input  logic          hdr6_valid,
  output logic          hdr6_ready,
  input  logic [127:0]  hdr6_data,
  input  logic          hdr7_valid,
  output logic          hdr7_ready,
  input  logic [127:0]  hdr7_data,
  output logic          plc0_valid,
  input  logic          plc0_ready,
  output logic [95:0]   plc0_data,
  output logic          plc1_valid,
  input  logic          plc1_ready,
  output logic [95:0]   plc1_data,
  output logic          plc2_valid,
  input  logic          plc2_ready,
  output logic [95:0]   plc2_data,
  output logic          plc3_valid,
  input  logic          plc3_ready,
  output logic [95:0]   plc3_data,
  output logic          plc4_valid,
  input  logic          plc4_ready,
  output logic [95:0]   plc4_data,
  output logic          plc5_valid,
  input  logic          plc5_ready,
  output logic [95:0]   plc5_data,
  output logic          plc6_valid,
  input  logic          plc6_ready,
  output logic [95:0]   plc6_data,
  output logic          plc7_valid,
  input  logic          plc7_ready,
  output logic [95:0]   plc7_data,
  input  logic          post_valid,
  output logic          post_ready,
  input  logic [127:0]  post_data,
  output logic          cpl_valid,
  input  logic          cpl_ready,
  output logic [63:0]   cpl_data,
  input  logic          spray_req_valid,
  output logic          spray_req_ready,
  input  logic [31:0]   spray_req_data,
  output logic          spray_gnt_valid,
  input  logic          spray_gnt_ready,
  output logic [34:0]   spray_gnt_data,
  input  logic [63:0]   spray_weight,
  input  logic          ring_in_valid,
  input  logic [63:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [63:0]   ring_out_data,
  output logic          ring_out_live,
  input  logic          scan_en,
  input  logic [16:0]   scan_in,
  output logic [16:0]   scan_out
);

  logic [3:0]                            column_rst_n;
  logic [3:0]                            ctrl;

  logic [7:0]                            hdr_valid;
  logic [7:0]                            hdr_ready;
  logic [7:0][msr_pkg::HDR_W-1:0]        hdr_data;
  logic [7:0]                            plc_valid;
  logic [7:0]                            plc_ready;
  logic [7:0][msr_pkg::PLC_W-1:0]        plc_data;

  logic [7:0]                            head_valid;
  logic [7:0][msr_pkg::HDR_W-1:0]        head_data;
  logic [7:0][7:0]                       head_target;
  logic [7:0]                            head_pop;
  logic [7:0]                            record_push;
  logic [7:0][msr_pkg::PLC_W-1:0]        record_data;

  logic [7:0]                            slice_hdr_valid;
  logic [7:0][msr_pkg::SLICE_HDR_W-1:0]  slice_hdr_data;
  logic [7:0]                            slice_hdr_credit;
  logic [7:0]                            slice_plc_valid;
  logic [7:0][msr_pkg::SLICE_PLC_W-1:0]  slice_plc_data;
  logic [7:0]                            slice_plc_credit;
  logic [7:0]                            slice_post_valid;
  logic [msr_pkg::POST_W-1:0]            slice_post_data;
  logic [7:0]                            slice_post_credit;
  logic [7:0]                            slice_cpl_valid;
  logic [7:0][msr_pkg::CPL_W-1:0]        slice_cpl_data;
  logic [7:0]                            slice_cpl_credit;
  logic [7:0][1:0]                       slice_scan_out;

  logic [7:0]                            plc_leave;
  logic [7:0]                            plc_placed;
  logic [7:0]                            plc_duplicate;
  logic [7:0]                            plc_miss;
  logic                                  cpl_leave;
  logic [1:0]                            cpl_code;
  logic                                  unused_bits;

  // port bundles
  assign hdr_valid = {hdr7_valid, hdr6_valid, hdr5_valid, hdr4_valid, hdr3_valid, hdr2_valid, hdr1_valid, hdr0_valid};
  assign hdr_data = {hdr7_data, hdr6_data, hdr5_data, hdr4_data, hdr3_data, hdr2_data, hdr1_data, hdr0_data};
  assign {hdr7_ready, hdr6_ready, hdr5_ready, hdr4_ready, hdr3_ready, hdr2_ready, hdr1_ready, hdr0_ready} = hdr_ready;
  assign plc_ready = {plc7_ready, plc6_ready, plc5_ready, plc4_ready, plc3_ready, plc2_ready, plc1_ready, plc0_ready};
  assign {plc7_valid, plc6_valid, plc5_valid, plc4_valid, plc3_valid, plc2_valid, plc1_valid, plc0_valid} = plc_valid;
  assign {plc7_data, plc6_data, plc5_data, plc4_data, plc3_data, plc2_data, plc1_data, plc0_data} = plc_data;

  // reset tree
  msr_reset u_reset (
    .clk          (clk),
    .rst_n_pin    (rst_n),
    .column_rst_n (column_rst_n)
  );

  // port bays, two to a column
  for (genvar p = 0; p < 8; p++) begin : g_bay
    msr_bay u_bay (
      .clk           (clk),
      .rst_n         (column_rst_n[p / 2]),
      .scan_en       (scan_en),
      .enable        (ctrl[0]),
      .hdr_valid     (hdr_valid[p]),
      .hdr_ready     (hdr_ready[p]),
      .hdr_data      (hdr_data[p]),
      .head_valid    (head_valid[p]),
      .head_data     (head_data[p]),
      .head_target   (head_target[p]),
      .head_pop      (head_pop[p]),
      .record_push   (record_push[p]),
      .record_data   (record_data[p]),
      .plc_valid     (plc_valid[p]),
      .plc_ready     (plc_ready[p]),
      .plc_data      (plc_data[p]),
      .plc_left      (plc_leave[p]),
      .plc_left_code ({plc_miss[p], plc_duplicate[p], plc_placed[p]})
    );
  end

  // header crossbar
  msr_hdr_xbar u_hdr_xbar (
    .clk          (clk),
    .column_rst_n (column_rst_n),
    .scan_en      (scan_en),
    .port_valid   (head_valid),
    .port_data    (head_data),
    .port_target  (head_target),
    .port_pop     (head_pop),
    .slice_valid  (slice_hdr_valid),
    .slice_data   (slice_hdr_data),
    .slice_credit (slice_hdr_credit)
  );

  // slices, column s % 4
  msr_slice u_slice0 (
    .clk         (clk),
    .rst_n       (column_rst_n[0]),
    .hdr_valid   (slice_hdr_valid[0]),
    .hdr_data    (slice_hdr_data[0]),
    .hdr_credit  (slice_hdr_credit[0]),
    .plc_valid   (slice_plc_valid[0]),
    .plc_data    (slice_plc_data[0]),
    .plc_credit  (slice_plc_credit[0]),
    .post_valid  (slice_post_valid[0]),
    .post_data   (slice_post_data),
    .post_credit (slice_post_credit[0]),
    .cpl_valid   (slice_cpl_valid[0]),
    .cpl_data    (slice_cpl_data[0]),
    .cpl_credit  (slice_cpl_credit[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    (slice_scan_out[0])
  );

  msr_slice u_slice1 (
    .clk         (clk),
    .rst_n       (column_rst_n[1]),
    .hdr_valid   (slice_hdr_valid[1]),
    .hdr_data    (slice_hdr_data[1]),
    .hdr_credit  (slice_hdr_credit[1]),
    .plc_valid   (slice_plc_valid[1]),
    .plc_data    (slice_plc_data[1]),
    .plc_credit  (slice_plc_credit[1]),
    .post_valid  (slice_post_valid[1]),
    .post_data   (slice_post_data),
    .post_credit (slice_post_credit[1]),
    .cpl_valid   (slice_cpl_valid[1]),
    .cpl_data    (slice_cpl_data[1]),
    .cpl_credit  (slice_cpl_credit[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    (slice_scan_out[1])
  );

  msr_slice u_slice2 (
    .clk         (clk),
    .rst_n       (column_rst_n[2]),
    .hdr_valid   (slice_hdr_valid[2]),
    .hdr_data    (slice_hdr_data[2]),
    .hdr_credit  (slice_hdr_credit[2]),
    .plc_valid   (slice_plc_valid[2]),
    .plc_data    (slice_plc_data[2]),
    .plc_credit  (slice_plc_credit[2]),
    .post_valid  (slice_post_valid[2]),
    .post_data   (slice_post_data),
    .post_credit (slice_post_credit[2]),
    .cpl_valid   (slice_cpl_valid[2]),
    .cpl_data    (slice_cpl_data[2]),
    .cpl_credit  (slice_cpl_credit[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    (slice_scan_out[2])
  );

  msr_slice u_slice3 (
    .clk         (clk),
    .rst_n       (column_rst_n[3]),
    .hdr_valid   (slice_hdr_valid[3]),
    .hdr_data    (slice_hdr_data[3]),
    .hdr_credit  (slice_hdr_credit[3]),
    .plc_valid   (slice_plc_valid[3]),
    .plc_data    (slice_plc_data[3]),
    .plc_credit  (slice_plc_credit[3]),
    .post_valid  (slice_post_valid[3]),
    .post_data   (slice_post_data),
    .post_credit (slice_post_credit[3]),
    .cpl_valid   (slice_cpl_valid[3]),
    .cpl_data    (slice_cpl_data[3]),
    .cpl_credit  (slice_cpl_credit[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (slice_scan_out[3])
  );

  msr_slice u_slice4 (
    .clk         (clk),
    .rst_n       (column_rst_n[0]),
    .hdr_valid   (slice_hdr_valid[4]),
    .hdr_data    (slice_hdr_data[4]),
    .hdr_credit  (slice_hdr_credit[4]),
    .plc_valid   (slice_plc_valid[4]),
    .plc_data    (slice_plc_data[4]),
    .plc_credit  (slice_plc_credit[4]),
    .post_valid  (slice_post_valid[4]),
    .post_data   (slice_post_data),
    .post_credit (slice_post_credit[4]),
    .cpl_valid   (slice_cpl_valid[4]),
    .cpl_data    (slice_cpl_data[4]),
    .cpl_credit  (slice_cpl_credit[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[9:8]),
    .scan_out    (slice_scan_out[4])
  );

  msr_slice u_slice5 (
    .clk         (clk),
    .rst_n       (column_rst_n[1]),
    .hdr_valid   (slice_hdr_valid[5]),
    .hdr_data    (slice_hdr_data[5]),
    .hdr_credit  (slice_hdr_credit[5]),
    .plc_valid   (slice_plc_valid[5]),
    .plc_data    (slice_plc_data[5]),
    .plc_credit  (slice_plc_credit[5]),
    .post_valid  (slice_post_valid[5]),
    .post_data   (slice_post_data),
    .post_credit (slice_post_credit[5]),
    .cpl_valid   (slice_cpl_valid[5]),
    .cpl_data    (slice_cpl_data[5]),
    .cpl_credit  (slice_cpl_credit[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:10]),
    .scan_out    (slice_scan_out[5])
  );

  msr_slice u_slice6 (
    .clk         (clk),
    .rst_n       (column_rst_n[2]),
    .hdr_valid   (slice_hdr_valid[6]),
    .hdr_data    (slice_hdr_data[6]),
    .hdr_credit  (slice_hdr_credit[6]),
    .plc_valid   (slice_plc_valid[6]),
    .plc_data    (slice_plc_data[6]),
    .plc_credit  (slice_plc_credit[6]),
    .post_valid  (slice_post_valid[6]),
    .post_data   (slice_post_data),
    .post_credit (slice_post_credit[6]),
    .cpl_valid   (slice_cpl_valid[6]),
    .cpl_data    (slice_cpl_data[6]),
    .cpl_credit  (slice_cpl_credit[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[13:12]),
    .scan_out    (slice_scan_out[6])
  );

  msr_slice u_slice7 (
    .clk         (clk),
    .rst_n       (column_rst_n[3]),
    .hdr_valid   (slice_hdr_valid[7]),
    .hdr_data    (slice_hdr_data[7]),
    .hdr_credit  (slice_hdr_credit[7]),
    .plc_valid   (slice_plc_valid[7]),
    .plc_data    (slice_plc_data[7]),
    .plc_credit  (slice_plc_credit[7]),
    .post_valid  (slice_post_valid[7]),
    .post_data   (slice_post_data),
    .post_credit (slice_post_credit[7]),
    .cpl_valid   (slice_cpl_valid[7]),
    .cpl_data    (slice_cpl_data[7]),
    .cpl_credit  (slice_cpl_credit[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:14]),
    .scan_out    (slice_scan_out[7])
  );

  // placement crossbar
  msr_plc_xbar u_plc_xbar (
    .clk          (clk),
    .column_rst_n (column_rst_n),
    .scan_en      (scan_en),
    .slice_valid  (slice_plc_valid),
    .slice_data   (slice_plc_data),
    .slice_credit (slice_plc_credit),
    .port_push    (record_push),
    .port_data    (record_data)
  );

  // postings enter at the east end
  msr_post u_post (
    .clk          (clk),
    .rst_n        (column_rst_n[3]),
    .scan_en      (scan_en),
    .enable       (ctrl[1]),
    .post_valid   (post_valid),
    .post_ready   (post_ready),
    .post_data    (post_data),
    .slice_valid  (slice_post_valid),
    .slice_data   (slice_post_data),
    .slice_credit (slice_post_credit)
  );

  // completions
  msr_cpl u_cpl (
    .clk          (clk),
    .column_rst_n (column_rst_n),
    .scan_en      (scan_en),
    .slice_valid  (slice_cpl_valid),
    .slice_data   (slice_cpl_data),
    .slice_credit (slice_cpl_credit),
    .cpl_valid    (cpl_valid),
    .cpl_ready    (cpl_ready),
    .cpl_data     (cpl_data)
  );

  // spray selector
  msr_spray u_spray (
    .clk             (clk),
    .rst_n           (column_rst_n[3]),
    .scan_en         (scan_en),
    .enable          (ctrl[2]),
    .spray_req_valid (spray_req_valid),
    .spray_req_ready (spray_req_ready),
    .spray_req_data  (spray_req_data),
    .spray_gnt_valid (spray_gnt_valid),
    .spray_gnt_ready (spray_gnt_ready),
    .spray_gnt_data  (spray_gnt_data),
    .spray_weight    (spray_weight)
  );

  // The completion port is at the east edge and the counters at the ring node in the
  // north-west, so completions are counted one cycle late from a register at the port.
  always_ff @(posedge clk) begin
    if (!column_rst_n[3]) begin
      cpl_leave <= 1'b0;
    end else begin
      cpl_leave <= cpl_valid & cpl_ready;
    end
    cpl_code <= cpl_data[1:0];
  end

  // ring node and control register
  msr_ring u_ring (
    .clk            (clk),
    .core_rst_n     (column_rst_n[3]),
    .rst_n_pin      (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_live  (ring_out_live),
    .plc_leave      (plc_leave),
    .plc_placed     (plc_placed),
    .plc_duplicate  (plc_duplicate),
    .plc_miss       (plc_miss),
    .cpl_leave      (cpl_leave),
    .cpl_code       (cpl_code),
    .ctrl           (ctrl)
  );

  // scan chains are stitched after synthesis
  assign scan_out[15:0] = slice_scan_out;
  assign scan_out[16] = 1'b0;

  // the ring applies the counter enable itself
  assign unused_bits = scan_in[16] ^ ctrl[3];

endmodule
