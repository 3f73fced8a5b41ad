// ============================================================================
// rfi_partition_scan_tb.sv : scan shift through the partition netlist
// ============================================================================
`timescale 1ns / 1ps

module tb;

  localparam real PERIOD = 40.0;

  logic       clk = 1'b0;
  logic [1:0] scan_in;
  wire  [1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // Shift mode, functional inputs at rest
  rfi_partition dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .smp_valid      (1'b0),
    .smp_elem       (64'd0),
    .smp_ref        (64'd0),
    .smp_channel    (6'd0),
    .smp_first      (1'b0),
    .smp_last       (1'b0),
    .smp_int_first  (1'b0),
    .smp_int_last   (1'b0),
    .inv_valid      (1'b0),
    .inv_channel    (6'd0),
    .inv_data       (64'd0),
    .inv_ok         (1'b0),
    .wgt_done       (),
    .rbk_req        (1'b0),
    .rbk_addr       (10'd0),
    .rbk_ack        (),
    .rbk_data       (),
    .cfg_bypass     (1'b0),
    .sts_weight_sat (),
    .sts_out_sat    (),
    .out_valid      (),
    .out_data       (),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scan_flush #(.CHAINS(2)) flush (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
