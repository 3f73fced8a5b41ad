// ============================================================================
// tb_partition.sv : partition testbench driven by generated stimulus
// ============================================================================
`timescale 1ns/1ps

module tb_partition;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic [63:0] smp_elem = '0;
  logic [63:0] smp_ref = '0;
  logic [5:0]  smp_channel = 6'd63;
  logic        smp_first = 1'b0;
  logic        smp_last = 1'b0;
  logic        smp_int_first = 1'b0;
  logic        smp_int_last = 1'b0;
  logic        inv_valid = 1'b0;
  logic [5:0]  inv_channel = '0;
  logic [63:0] inv_data = '0;
  logic        inv_ok = 1'b0;
  logic        wgt_done;
  logic        rbk_req = 1'b0;
  logic [9:0]  rbk_addr = '0;
  logic        rbk_ack;
  logic [23:0] rbk_data;
  logic        cfg_bypass = 1'b0;
  logic        sts_weight_sat;
  logic        sts_out_sat;
  logic        out_valid;
  logic [95:0] out_data;
  logic [1:0]  scan_out;

  rfi_partition dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_valid      (smp_valid),
    .smp_elem       (smp_elem),
    .smp_ref        (smp_ref),
    .smp_channel    (smp_channel),
    .smp_first      (smp_first),
    .smp_last       (smp_last),
    .smp_int_first  (smp_int_first),
    .smp_int_last   (smp_int_last),
    .inv_valid      (inv_valid),
    .inv_channel    (inv_channel),
    .inv_data       (inv_data),
    .inv_ok         (inv_ok),
    .wgt_done       (wgt_done),
    .rbk_req        (rbk_req),
    .rbk_addr       (rbk_addr),
    .rbk_ack        (rbk_ack),
    .rbk_data       (rbk_data),
    .cfg_bypass     (cfg_bypass),
    .sts_weight_sat (sts_weight_sat),
    .sts_out_sat    (sts_out_sat),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (2'b00),
    .scan_out       (scan_out)
  );

  always #5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  // Line k is applied after edge k and taken by the input registers at
  // edge k + 1; events are logged with the number of the edge after which
  // they are seen.
  int    stim;
  int    log;
  int    cycle;
  int    fields;
  string path;
  logic [63:0] v [14];

  initial begin
    if (!$value$plusargs("dir=%s", path)) begin
      $display("FAIL no +dir");
      $finish;
    end
    cfg_bypass = $test$plusargs("bypass");
    stim = $fopen({path, "/stimulus.txt"}, "r");
    log  = $fopen({path, "/observed.txt"}, "w");
    if (stim == 0 || log == 0) begin
      $display("FAIL cannot open files in %s", path);
      $finish;
    end
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    cycle = 0;
    forever begin
      fields = $fscanf(stim, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                       v[0], v[1], v[2], v[3], v[4], v[5], v[6], v[7], v[8], v[9],
                       v[10], v[11], v[12], v[13]);
      if (fields != 14) begin
        repeat (300) @(posedge clk);
        $fdisplay(log, "E %0d", cycle);
        $fclose(log);
        $display("DONE %0d cycles", cycle);
        $finish;
      end
      smp_valid     = v[0][0];
      smp_elem      = v[1];
      smp_ref       = v[2];
      smp_channel   = v[3][5:0];
      smp_first     = v[4][0];
      smp_last      = v[5][0];
      smp_int_first = v[6][0];
      smp_int_last  = v[7][0];
      inv_valid     = v[8][0];
      inv_channel   = v[9][5:0];
      inv_data      = v[10];
      inv_ok        = v[11][0];
      rbk_req       = v[12][0];
      rbk_addr      = v[13][9:0];
      @(negedge clk);
    end
  end

  // --------------------------------------------------------------------------
  // Observation
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (rst_n) begin
      #1;
      cycle = cycle + 1;
      if (out_valid) begin
        $fdisplay(log, "O %0d %024h %0d", cycle, out_data, sts_out_sat);
      end else if (sts_out_sat) begin
        $fdisplay(log, "Q %0d", cycle);
      end
      if (wgt_done) begin
        $fdisplay(log, "D %0d", cycle);
      end
      if (sts_weight_sat) begin
        $fdisplay(log, "S %0d", cycle);
      end
      if (rbk_ack) begin
        $fdisplay(log, "A %0d %06h", cycle, rbk_data);
      end
      if (dut.xcov_ce[0] && dut.xcov_we[0]) begin
        $fdisplay(log, "X %0d 0 %03h %016h", cycle, dut.xcov_addr[8:0], dut.xcov_wdata[63:0]);
      end
      if (dut.xcov_ce[1] && dut.xcov_we[1]) begin
        $fdisplay(log, "X %0d 1 %03h %016h", cycle, dut.xcov_addr[17:9], dut.xcov_wdata[127:64]);
      end
      if (dut.weight_ce && dut.weight_we) begin
        $fdisplay(log, "W %0d %03h %016h", cycle, dut.weight_addr, dut.weight_wdata);
      end
    end
  end

endmodule
