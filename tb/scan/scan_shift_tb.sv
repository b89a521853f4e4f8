// Every SDFH stage inverts, and so does each inverter that repair put on the
// chain wires, so +invert_C gives the polarity of chain C beside its length.

`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int Chains = 17;
`else
  localparam int Chains = 2;
`endif
  localparam real HalfPeriod = 5.0;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  logic [Chains-1:0] scan_out;

  // Only the scan ports are driven. With scan_en high every flop takes SI and
  // every clock gate is open, so the other inputs do not matter.
`ifdef SCAN_TOP
  msr_top dut (
    .clk(clk),
    .ring_clk(clk),
    .rst_n(1'b0),
    .ring_rst_n(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  msr_slice dut (
    .clk(clk),
    .rst_n(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  always #(HalfPeriod) clk = ~clk;

  int length[Chains];
  int invert[Chains];
  // fixed arrays: arrays of queues lose entries in Verilator 5.046
  localparam int MaxCycles = 1 << 15;
  bit pattern[Chains][MaxCycles];
  bit observed[Chains][MaxCycles];
  logic [31:0] state[Chains];

  function automatic logic [31:0] lfsr_step(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  initial begin
    int longest;
    int cycles;
    int checked;
    int errors;
    longest = 0;
    checked = 0;
    errors = 0;

    // read through a scalar, which Verilator 5.046 needs as well
    for (int c = 0; c < Chains; c++) begin
      int value;
      if (!$value$plusargs($sformatf("length_%0d=%%d", c), value) || value < 1) begin
        $fatal(1, "no expected length for chain %0d", c);
      end
      length[c] = value;
      if (!$value$plusargs($sformatf("invert_%0d=%%d", c), value)) begin
        $fatal(1, "no polarity for chain %0d", c);
      end
      invert[c] = value;
      longest = length[c] > longest ? length[c] : longest;
      state[c] = 32'h1357_9bdf ^ (32'(c) * 32'h9e37_79b9);
    end
    // shift the pattern in, then out again behind a second one
    cycles = 2 * longest + 32;
    if (cycles > MaxCycles) $fatal(1, "chains of %0d flops need a larger MaxCycles", longest);

    // inputs change on the falling edge, outputs are read just before the
    // next rising edge
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int c = 0; c < Chains; c++) begin
        if (t > 0) observed[c][t - 1] = scan_out[c];
        state[c] = lfsr_step(state[c]);
        scan_in[c] = state[c][0];
        pattern[c][t] = state[c][0];
      end
    end
    @(negedge clk);
    for (int c = 0; c < Chains; c++) observed[c][cycles - 1] = scan_out[c];

    // observed[n] is the output after rising edge n, which carries the bit
    // taken at edge n - length + 1
    for (int c = 0; c < Chains; c++) begin
      int chain_errors;
      int chain_checked;
      chain_errors = 0;
      chain_checked = 0;
      for (int n = length[c] - 1; n < cycles; n++) begin
        bit expected;
        expected = pattern[c][n - length[c] + 1] ^ invert[c][0];
        chain_checked++;
        if (observed[c][n] !== expected) begin
          if (chain_errors < 4) begin
            $display("chain %0d: bit %0d out %b, expected %b", c, n - length[c] + 1, observed[c][n], expected);
          end
          chain_errors++;
        end
      end
      $display("scan_chain_%0d_length %0d", c, length[c]);
      $display("scan_chain_%0d_errors %0d", c, chain_errors);
      checked += chain_checked;
      errors += chain_errors;
    end
    $display("scan_bits_checked %0d", checked);
    $display("scan_bit_errors %0d", errors);
    if (errors != 0) $fatal(1, "scan shift failed");
    $finish;
  end

endmodule
