// ============================================================================
// vsetin_rfi_scan_tb.sv : scan shift through the top netlist
// ============================================================================
`timescale 1ns / 1ps

module tb;

  localparam real PERIOD = 40.0;

  logic       clk = 1'b0;
  logic [8:0] scan_in;
  wire  [8:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // Both clocks shift at 25 MHz. No chain mixes them, so they run in phase.
  vsetin_rfi dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .fb_valid    (1'b0),
    .fb_data     (320'd0),
    .bf_valid    (),
    .bf_data     (),
    .pclk        (clk),
    .presetn     (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_flush #(.CHAINS(9)) flush (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
