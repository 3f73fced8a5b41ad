// ============================================================================
// scan_flush.sv : pattern shifted through scan chains and compared
// ============================================================================
`timescale 1ns / 1ps

module scan_flush #(
  parameter int CHAINS = 1
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int   length   [CHAINS];
  int   compared [CHAINS];
  int   errors   [CHAINS];
  logic sent     [CHAINS][$];
  int   pattern_bits;
  int   cycles;

  initial begin
    string first_error [CHAINS];
    logic  expected;
    logic  bit_in;

    scan_in = '0;
    if (!$value$plusargs("pattern_bits=%d", pattern_bits)) $fatal(1, "no +pattern_bits");
    cycles = 0;
    // A chain without a length could not be traced and is not shifted.
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c])) length[c] = -1;
      if (length[c] + pattern_bits > cycles) cycles = length[c] + pattern_bits;
      compared[c] = 0;
      errors[c]   = 0;
      first_error[c] = "";
    end

    // Scan inputs change at the falling edge. The bit driven at falling
    // edge m is captured at the next rising edge and shows at scan_out at
    // falling edge m + length.
    for (int m = 1; m <= cycles; m++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (length[c] >= 0 && m > length[c] && m <= length[c] + pattern_bits) begin
          expected = sent[c][m - length[c] - 1];
          compared[c]++;
          if (scan_out[c] !== expected) begin
            if (errors[c] == 0)
              first_error[c] = $sformatf(", first at cycle %0d (%b for %b)", m, scan_out[c], expected);
            errors[c]++;
          end
        end
        bit_in = (m <= pattern_bits) ? 1'($urandom) : 1'b0;
        scan_in[c] = bit_in;
        sent[c].push_back(bit_in);
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] < 0) continue;
      $display("SCAN chain %0d length %0d compared %0d errors %0d%s",
               c, length[c], compared[c], errors[c], first_error[c]);
      if (errors[c] != 0) $error("chain %0d: %0d bits wrong", c, errors[c]);
    end
    $finish;
  end

endmodule
