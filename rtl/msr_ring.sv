module msr_ring (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        rst_n_pin,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,
  output logic        ring_out_live,
  input  logic [7:0]  plc_leave,
  input  logic [7:0]  plc_placed,
  input  logic [7:0]  plc_duplicate,
  input  logic [7:0]  plc_miss,
  input  logic        cpl_leave,
  input  logic [1:0]  cpl_code,
  output logic [3:0]  ctrl
);

  logic request_toggle;
  logic acknowledge_toggle;
  logic [3:0] ctrl_launch;
  logic [4:0][31:0] snapshot;

  msr_ring_node u_node (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .rst_n_pin          (rst_n_pin),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .ring_out_live      (ring_out_live),
    .request_toggle     (request_toggle),
    .ctrl_launch        (ctrl_launch),
    .acknowledge_toggle (acknowledge_toggle),
    .snapshot           (snapshot)
  );

  msr_ring_core u_core (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .ring_rst_n         (ring_rst_n),
    .scan_en            (scan_en),
    .plc_leave          (plc_leave),
    .plc_placed         (plc_placed),
    .plc_duplicate      (plc_duplicate),
    .plc_miss           (plc_miss),
    .cpl_leave          (cpl_leave),
    .cpl_code           (cpl_code),
    .ctrl               (ctrl),
    .request_toggle     (request_toggle),
    .ctrl_launch        (ctrl_launch),
    .acknowledge_toggle (acknowledge_toggle),
    .snapshot           (snapshot)
  );

endmodule
