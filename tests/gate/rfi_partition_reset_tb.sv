// ============================================================================
// rfi_partition_reset_tb.sv : partition control outputs after reset
// ============================================================================
`timescale 1ns / 1ps

module tb;

  localparam real PERIOD    = 7.843;
  localparam real RESET_LOW = 160.0;
  localparam int  CYCLES    = 64;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        released = 1'b0;
  logic [63:0] smp_elem, smp_ref, inv_data;
  logic [5:0]  smp_channel, inv_channel;
  logic [9:0]  rbk_addr;
  logic [1:0]  scan_in;

  wire         out_valid, wgt_done, rbk_ack, sts_weight_sat, sts_out_sat;
  wire  [1:0]  scan_out;

  // Strobes rest low, data changes every cycle
  rfi_partition dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_valid      (1'b0),
    .smp_elem       (smp_elem),
    .smp_ref        (smp_ref),
    .smp_channel    (smp_channel),
    .smp_first      (1'b0),
    .smp_last       (1'b0),
    .smp_int_first  (1'b0),
    .smp_int_last   (1'b0),
    .inv_valid      (1'b0),
    .inv_channel    (inv_channel),
    .inv_data       (inv_data),
    .inv_ok         (1'b0),
    .wgt_done       (wgt_done),
    .rbk_req        (1'b0),
    .rbk_addr       (rbk_addr),
    .rbk_ack        (rbk_ack),
    .rbk_data       (),
    .cfg_bypass     (1'b0),
    .sts_weight_sat (sts_weight_sat),
    .sts_out_sat    (sts_out_sat),
    .out_valid      (out_valid),
    .out_data       (),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  reset_watch #(.NAME("out_valid"),      .CYCLES(CYCLES))           watch_out_valid (clk, released, out_valid);
  reset_watch #(.NAME("wgt_done"),       .CYCLES(CYCLES))           watch_wgt_done  (clk, released, wgt_done);
  reset_watch #(.NAME("rbk_ack"),        .CYCLES(CYCLES))           watch_rbk_ack   (clk, released, rbk_ack);
  reset_watch #(.NAME("sts_weight_sat"), .CYCLES(CYCLES))           watch_weight    (clk, released, sts_weight_sat);
  reset_watch #(.NAME("sts_out_sat"),    .CYCLES(CYCLES))           watch_out_sat   (clk, released, sts_out_sat);
  reset_watch #(.NAME("scan_out"),       .CYCLES(CYCLES), .WIDTH(2)) watch_scan_out  (clk, released, scan_out);

  always @(negedge clk) begin
    {smp_elem, smp_ref, inv_data} <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    {smp_channel, inv_channel, rbk_addr, scan_in} <= 24'($urandom);
  end

  // The clock starts at a random phase against the reset.
  initial begin
    #($urandom_range(0, 7843) / 1000.0);
    forever #(PERIOD / 2) clk = ~clk;
  end

  initial begin
    bit passed;
    #RESET_LOW rst_n = 1'b1;
    released = 1'b1;
    #(PERIOD * (CYCLES + 2));
    passed = watch_out_valid.report();
    passed &= watch_wgt_done.report();
    passed &= watch_rbk_ack.report();
    passed &= watch_weight.report();
    passed &= watch_out_sat.report();
    passed &= watch_scan_out.report();
    if (!passed) $error("control outputs unknown after reset");
    $finish;
  end

endmodule
