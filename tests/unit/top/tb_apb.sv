// ============================================================================
// tb_apb.sv : APB bridge, handshake and register file
// ============================================================================
`timescale 1ns / 1ps

module tb_apb;

  localparam real CLK_PERIOD  = 7.843;
  localparam real PCLK_PERIOD = 20.0;

  localparam logic [11:0] A_ID           = 12'h000;
  localparam logic [11:0] A_CTRL         = 12'h004;
  localparam logic [11:0] A_INT_FRAMES   = 12'h008;
  localparam logic [11:0] A_DIAG_LOAD    = 12'h00c;
  localparam logic [11:0] A_START_GAP    = 12'h010;
  localparam logic [11:0] A_STATUS       = 12'h014;
  localparam logic [11:0] A_SOLVE_FAIL   = 12'h018;
  localparam logic [11:0] A_SOLVE_MISS   = 12'h01c;
  localparam logic [11:0] A_WEIGHT_SAT   = 12'h020;
  localparam logic [11:0] A_OUT_SAT      = 12'h024;
  localparam logic [11:0] A_UPDATE_MAX   = 12'h028;
  localparam logic [11:0] A_INTEGRATIONS = 12'h02c;
  localparam logic [11:0] A_WEIGHT_ADDR  = 12'h030;
  localparam logic [11:0] A_WEIGHT_DATA  = 12'h034;

  logic clk  = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(PCLK_PERIOD / 2.0) pclk = ~pclk;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic        core_rst_n;
  logic        apb_rst_n;
  logic        req;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        core_ack;
  logic        core_busy;
  logic [31:0] core_rdata;
  logic        core_err;

  logic        cfg_enable;
  logic        cfg_bypass;
  logic [9:0]  cfg_int_frames;
  logic [31:0] cfg_diag_load;
  logic [15:0] cfg_start_gap;
  logic        ev_overrun;
  logic        ev_solve_fail;
  logic        ev_solve_miss;
  logic        ev_integration;
  logic        ev_update;
  logic [15:0] update_latency;
  logic [3:0]  sts_weight_sat;
  logic [3:0]  sts_out_sat;
  logic [3:0]  rbk_req;
  logic [9:0]  rbk_addr;
  logic [3:0]  rbk_ack;
  logic [3:0][23:0] rbk_data;

  rfi_reset_sync u_core_reset (.clk (clk), .rst_n_in (rst_n), .scan_mode (1'b0), .rst_n_out (core_rst_n));
  rfi_reset_sync u_apb_reset (.clk (pclk), .rst_n_in (presetn), .scan_mode (1'b0), .rst_n_out (apb_rst_n));

  rfi_apb_bridge u_bridge (
    .pclk (pclk), .presetn (apb_rst_n), .scan_en (1'b0),
    .apb_psel (psel), .apb_penable (penable), .apb_pwrite (pwrite), .apb_paddr (paddr),
    .apb_pwdata (pwdata), .apb_prdata (prdata), .apb_pready (pready), .apb_pslverr (pslverr),
    .req (req), .req_write (req_write), .req_addr (req_addr), .req_wdata (req_wdata),
    .core_ack (core_ack), .core_busy (core_busy), .core_rst_n (core_rst_n),
    .core_rdata (core_rdata), .core_err (core_err)
  );

  rfi_apb_regs u_regs (
    .clk (clk), .rst_n (core_rst_n), .scan_en (1'b0),
    .req (req), .req_write (req_write), .req_addr (req_addr), .req_wdata (req_wdata),
    .ack (core_ack), .busy (core_busy), .rdata (core_rdata), .err (core_err),
    .cfg_enable (cfg_enable), .cfg_bypass (cfg_bypass), .cfg_int_frames (cfg_int_frames),
    .cfg_diag_load (cfg_diag_load), .cfg_start_gap (cfg_start_gap),
    .sts_armed (1'b1), .sts_counting (1'b0), .sts_solver_busy (1'b1),
    .ev_overrun (ev_overrun), .ev_solve_fail (ev_solve_fail), .ev_solve_miss (ev_solve_miss),
    .ev_integration (ev_integration), .ev_update (ev_update), .update_latency (update_latency),
    .sts_weight_sat (sts_weight_sat), .sts_out_sat (sts_out_sat),
    .rbk_req (rbk_req), .rbk_addr (rbk_addr), .rbk_ack (rbk_ack), .rbk_data (rbk_data)
  );

  // ==========================================================================
  // Partition readback model
  // ==========================================================================
  int readback_delay;

  function automatic logic [23:0] weight_of(input int p, input logic [9:0] a);
    return {2'(p), 2'b01, a, ~a};
  endfunction

  for (genvar p = 0; p < 4; p++) begin : g_partition
    initial begin
      rbk_ack[p]  = 1'b0;
      rbk_data[p] = '0;
      forever begin
        @(posedge clk);
        if (rbk_req[p]) begin
          automatic logic [9:0] a = rbk_addr;
          repeat (readback_delay) @(posedge clk);
          #0.5;
          rbk_ack[p]  = 1'b1;
          rbk_data[p] = weight_of(p, a);
          @(posedge clk);
          #0.5;
          rbk_ack[p]  = 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  int errors;
  int checks;

  task automatic expect_equal(input string what, input logic [31:0] got, input logic [31:0] want);
    checks = checks + 1;
    if (got !== want) begin
      errors = errors + 1;
      $display("FAIL %s: got %h, expected %h at %0t", what, got, want, $time);
    end
  endtask

  // APB master
  // An access holds its access phase until PREADY, whatever the resets do.
  logic [31:0] last_rdata;
  logic        last_slverr;
  int          last_waits;

  task automatic apb(input logic write, input logic [11:0] addr, input logic [31:0] data);
    int cycles;
    @(posedge pclk);
    #1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    cycles  = 0;
    forever begin
      @(posedge pclk);
      if (pready) break;
      cycles = cycles + 1;
      if (cycles > 400) begin
        errors = errors + 1;
        $display("FAIL access to %h hangs at %0t", addr, $time);
        break;
      end
    end
    last_rdata  = prdata;
    last_slverr = pslverr;
    last_waits  = cycles;
    #1;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data);
    apb(1'b1, addr, data);
    expect_equal($sformatf("PSLVERR of write %h", addr), 32'(last_slverr), 32'd0);
    checks = checks + 1;
    if (last_waits < 1) begin
      errors = errors + 1;
      $display("FAIL write %h without wait state", addr);
    end
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] want);
    apb(1'b0, addr, 32'd0);
    expect_equal($sformatf("PSLVERR of read %h", addr), 32'(last_slverr), 32'd0);
    expect_equal($sformatf("read %h", addr), last_rdata, want);
    checks = checks + 1;
    if (last_waits < 1) begin
      errors = errors + 1;
      $display("FAIL read %h without wait state", addr);
    end
  endtask

  task automatic access_error(input logic write, input logic [11:0] addr, input string what);
    apb(write, addr, 32'hdead_beef);
    expect_equal({what, ": PSLVERR"}, 32'(last_slverr), 32'd1);
  endtask

  task automatic pulse(ref logic signal, input int count);
    repeat (count) begin
      @(posedge clk);
      #0.5;
      signal = 1'b1;
      @(posedge clk);
      #0.5;
      signal = 1'b0;
    end
  endtask

  task automatic reset_both();
    rst_n   = 1'b0;
    presetn = 1'b0;
    #200;
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (8) @(posedge pclk);
  endtask

  logic [31:0] value;

  initial begin
    errors         = 0;
    checks         = 0;
    readback_delay = 5;
    psel           = 1'b0;
    penable        = 1'b0;
    pwrite         = 1'b0;
    paddr          = '0;
    pwdata         = '0;
    ev_overrun     = 1'b0;
    ev_solve_fail  = 1'b0;
    ev_solve_miss  = 1'b0;
    ev_integration = 1'b0;
    ev_update      = 1'b0;
    update_latency = 16'd0;
    sts_weight_sat = 4'd0;
    sts_out_sat    = 4'd0;
    reset_both();

    // Reset values and plain transfers
    read_expect(A_ID, 32'h5246_4931);
    read_expect(A_CTRL, 32'd0);
    read_expect(A_INT_FRAMES, 32'd1);
    read_expect(A_DIAG_LOAD, 32'd0);
    read_expect(A_START_GAP, 32'd16);
    read_expect(A_STATUS, 32'h0000_000a);
    read_expect(A_WEIGHT_ADDR, 32'd0);
    write_ok(A_CTRL, 32'hffff_ffff);
    read_expect(A_CTRL, 32'd3);
    write_ok(A_INT_FRAMES, 32'h0000_fabc);
    read_expect(A_INT_FRAMES, 32'h0000_02bc);
    write_ok(A_DIAG_LOAD, 32'h3f80_0000);
    read_expect(A_DIAG_LOAD, 32'h3f80_0000);
    write_ok(A_START_GAP, 32'h1234_5678);
    read_expect(A_START_GAP, 32'h0000_5678);
    expect_equal("cfg_int_frames", 32'(cfg_int_frames), 32'h2bc);
    expect_equal("cfg_start_gap", 32'(cfg_start_gap), 32'h5678);
    write_ok(A_ID, 32'h0);
    read_expect(A_ID, 32'h5246_4931);

    // Errors change nothing
    access_error(1'b1, 12'h006, "unaligned write");
    access_error(1'b0, 12'h005, "unaligned read");
    access_error(1'b1, 12'h038, "write past the map");
    access_error(1'b0, 12'h03c, "read past the map");
    access_error(1'b1, 12'h404, "write with a high address bit");
    read_expect(A_CTRL, 32'd3);
    read_expect(A_DIAG_LOAD, 32'h3f80_0000);

    // Counters: saturating steps, clear by any write
    pulse(ev_solve_fail, 3);
    pulse(ev_solve_miss, 2);
    pulse(ev_integration, 5);
    sts_out_sat = 4'b1011;
    @(posedge clk);
    #0.5;
    sts_out_sat = 4'b0000;
    sts_weight_sat = 4'b1111;
    @(posedge clk);
    #0.5;
    sts_weight_sat = 4'b0000;
    update_latency = 16'd300;
    pulse(ev_update, 1);
    update_latency = 16'd200;
    pulse(ev_update, 1);
    pulse(ev_overrun, 1);
    repeat (4) @(posedge clk);
    read_expect(A_SOLVE_FAIL, 32'd3);
    read_expect(A_SOLVE_MISS, 32'd2);
    read_expect(A_INTEGRATIONS, 32'd5);
    read_expect(A_OUT_SAT, 32'd3);
    read_expect(A_WEIGHT_SAT, 32'd4);
    read_expect(A_UPDATE_MAX, 32'd300);
    read_expect(A_STATUS, 32'h0000_000b);
    write_ok(A_STATUS, 32'h0000_0000);
    read_expect(A_STATUS, 32'h0000_000b);
    write_ok(A_STATUS, 32'h0000_0001);
    read_expect(A_STATUS, 32'h0000_000a);
    write_ok(A_SOLVE_FAIL, 32'd7);
    read_expect(A_SOLVE_FAIL, 32'd0);
    write_ok(A_UPDATE_MAX, 32'd0);
    read_expect(A_UPDATE_MAX, 32'd0);

    // Readback of every partition
    for (int p = 0; p < 4; p++) begin
      value = 32'(p * 1024 + 37 * 16 + 2 * 4 + 3);
      write_ok(A_WEIGHT_ADDR, value);
      read_expect(A_WEIGHT_ADDR, value);
      read_expect(A_WEIGHT_DATA, {8'd0, weight_of(p, value[9:0])});
    end
    readback_delay = 40;
    read_expect(A_WEIGHT_DATA, {8'd0, weight_of(3, value[9:0])});
    readback_delay = 5;

    // ------------------------------------------------------------------------
    // presetn in each phase of a write
    // ------------------------------------------------------------------------
    // Whatever the phase, a later read shows the old or the new value whole,
    // and the bridge works again after the reset.
    for (int phase = 0; phase < 12; phase++) begin
      write_ok(A_DIAG_LOAD, 32'h1111_1111);
      fork
        apb(1'b1, A_DIAG_LOAD, 32'h2222_2222);
        begin
          repeat (phase) @(posedge pclk);
          #3;
          presetn = 1'b0;
          #200;
          presetn = 1'b1;
        end
      join
      repeat (4) @(posedge pclk);
      apb(1'b0, A_DIAG_LOAD, 32'd0);
      checks = checks + 1;
      if (last_slverr || (last_rdata !== 32'h1111_1111 && last_rdata !== 32'h2222_2222)) begin
        errors = errors + 1;
        $display("FAIL presetn in phase %0d: read %h, PSLVERR %b", phase, last_rdata, last_slverr);
      end
      write_ok(A_CTRL, 32'd2);
      read_expect(A_CTRL, 32'd2);
    end

    // An access whose setup phase falls inside presetn ends with PSLVERR
    presetn = 1'b0;
    #100;
    fork
      apb(1'b0, A_ID, 32'd0);
      begin
        @(posedge pclk);
        #5;
        presetn = 1'b1;
      end
    join
    expect_equal("setup inside presetn: PSLVERR", 32'(last_slverr), 32'd1);
    read_expect(A_ID, 32'h5246_4931);

    // PREADY stays low while presetn is low
    fork
      apb(1'b0, A_CTRL, 32'd0);
      begin
        @(posedge pclk);
        #3;
        presetn = 1'b0;
        repeat (10) begin
          @(posedge pclk);
          checks = checks + 1;
          if (pready !== 1'b0) begin
            errors = errors + 1;
            $display("FAIL PREADY high during presetn");
          end
        end
        presetn = 1'b1;
      end
    join

    // presetn during a slow readback: the next access must not take its
    // late acknowledge
    readback_delay = 40;
    write_ok(A_WEIGHT_ADDR, 32'h0000_0123);
    fork
      apb(1'b0, A_WEIGHT_DATA, 32'd0);
      begin
        repeat (6) @(posedge pclk);
        #3;
        presetn = 1'b0;
        #160;
        presetn = 1'b1;
      end
    join
    readback_delay = 5;
    write_ok(A_CTRL, 32'd1);
    read_expect(A_CTRL, 32'd1);
    read_expect(A_WEIGHT_DATA, {8'd0, weight_of(0, 10'h123)});

    // An access in the first cycle after presetn falls inside the bridge's
    // own reset, which ends two pclk edges later, and ends with PSLVERR
    presetn = 1'b0;
    #200;
    @(negedge pclk);
    presetn = 1'b1;
    apb(1'b0, A_CTRL, 32'd0);
    expect_equal("first access after presetn: PSLVERR", 32'(last_slverr), 32'd1);

    // An access just after that waits for the core and completes normally
    presetn = 1'b0;
    #200;
    @(negedge pclk);
    presetn = 1'b1;
    repeat (2) @(posedge pclk);
    read_expect(A_CTRL, 32'd1);

    // ------------------------------------------------------------------------
    // rst_n
    // ------------------------------------------------------------------------
    // An access while the core is in reset, or waiting for it when rst_n
    // falls, ends with PSLVERR and zero data.
    write_ok(A_DIAG_LOAD, 32'h5555_aaaa);
    rst_n = 1'b0;
    #100;
    apb(1'b0, A_ID, 32'd0);
    expect_equal("read in core reset: PSLVERR", 32'(last_slverr), 32'd1);
    expect_equal("read in core reset: data", last_rdata, 32'd0);
    apb(1'b1, A_DIAG_LOAD, 32'h7777_7777);
    expect_equal("write in core reset: PSLVERR", 32'(last_slverr), 32'd1);
    rst_n = 1'b1;
    #1;
    apb(1'b0, A_ID, 32'd0);
    expect_equal("first access after rst_n: PSLVERR", 32'(last_slverr), 32'd1);
    repeat (4) @(posedge pclk);
    read_expect(A_DIAG_LOAD, 32'd0);

    readback_delay = 40;
    write_ok(A_WEIGHT_ADDR, 32'h0000_0456);
    fork
      apb(1'b0, A_WEIGHT_DATA, 32'd0);
      begin
        repeat (5) @(posedge pclk);
        #3;
        rst_n = 1'b0;
        #200;
        rst_n = 1'b1;
      end
    join
    readback_delay = 5;
    expect_equal("rst_n mid-access: PSLVERR", 32'(last_slverr), 32'd1);
    expect_equal("rst_n mid-access: data", last_rdata, 32'd0);
    repeat (6) @(posedge pclk);
    read_expect(A_WEIGHT_ADDR, 32'd0);
    write_ok(A_CTRL, 32'd3);
    read_expect(A_CTRL, 32'd3);

    // A write caught by rst_n is not done
    for (int phase = 0; phase < 8; phase++) begin
      fork
        apb(1'b1, A_DIAG_LOAD, 32'h3333_3333);
        begin
          repeat (phase) @(posedge pclk);
          #3;
          rst_n = 1'b0;
          #200;
          rst_n = 1'b1;
        end
      join
      repeat (6) @(posedge pclk);
      apb(1'b0, A_DIAG_LOAD, 32'd0);
      checks = checks + 1;
      if (last_slverr || last_rdata !== 32'd0) begin
        errors = errors + 1;
        $display("FAIL rst_n in phase %0d: read %h, PSLVERR %b", phase, last_rdata, last_slverr);
      end
    end

    // Both resets together
    write_ok(A_CTRL, 32'd3);
    fork
      apb(1'b1, A_CTRL, 32'd0);
      begin
        repeat (2) @(posedge pclk);
        #3;
        reset_both();
      end
    join
    read_expect(A_CTRL, 32'd0);
    read_expect(A_ID, 32'h5246_4931);

    if (errors == 0 && checks > 150) begin
      $display("PASS tb_apb: %0d checks", checks);
    end else begin
      $display("FAIL tb_apb: %0d errors in %0d checks", errors, checks);
      $fatal(1, "tb_apb failed");
    end
    $finish;
  end

  initial begin
    #2_000_000;
    $display("FAIL tb_apb: time limit");
    $fatal(1, "tb_apb timed out");
  end

endmodule
