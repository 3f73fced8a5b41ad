// ============================================================================
// vsetin_rfi_reset_tb.sv : top control outputs after both resets
// ============================================================================
`timescale 1ns / 1ps

module tb;

  localparam real CLK_PERIOD  = 7.843;
  localparam real PCLK_PERIOD = 20.0;
  localparam real RESET_LOW   = 160.0;
  localparam int  CYCLES      = 64;
  localparam int  PCLK_CYCLES = 26;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         released = 1'b0;
  logic [319:0] fb_data;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [8:0]   scan_in;

  wire          bf_valid, apb_pready, apb_pslverr;
  wire  [8:0]   scan_out;

  // Strobes and selects rest low, data changes every cycle
  vsetin_rfi dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .fb_valid    (1'b0),
    .fb_data     (fb_data),
    .bf_valid    (bf_valid),
    .bf_data     (),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  reset_watch #(.NAME("bf_valid"),    .CYCLES(CYCLES))            watch_bf_valid (clk,  released, bf_valid);
  reset_watch #(.NAME("apb_pready"),  .CYCLES(PCLK_CYCLES))       watch_pready   (pclk, released, apb_pready);
  reset_watch #(.NAME("apb_pslverr"), .CYCLES(PCLK_CYCLES))       watch_pslverr  (pclk, released, apb_pslverr);
  reset_watch #(.NAME("scan_out"),    .CYCLES(CYCLES), .WIDTH(9)) watch_scan_out (clk,  released, scan_out);

  always @(negedge clk) begin
    for (int i = 0; i < 10; i++) fb_data[32 * i +: 32] <= $urandom;
    scan_in <= 9'($urandom);
  end

  always @(negedge pclk) begin
    {apb_pwrite, apb_paddr} <= 13'($urandom);
    apb_pwdata <= $urandom;
  end

  // The clocks are asynchronous, so each starts at a random phase.
  initial begin
    #($urandom_range(0, 7843) / 1000.0);
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    #($urandom_range(0, 20000) / 1000.0);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  initial begin
    bit passed;
    #RESET_LOW;
    rst_n    = 1'b1;
    presetn  = 1'b1;
    released = 1'b1;
    #(CLK_PERIOD * (CYCLES + 2));
    passed = watch_bf_valid.report();
    passed &= watch_pready.report();
    passed &= watch_pslverr.report();
    passed &= watch_scan_out.report();
    if (!passed) $error("control outputs unknown after reset");
    $finish;
  end

endmodule
