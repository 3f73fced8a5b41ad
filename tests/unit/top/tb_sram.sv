// ============================================================================
// tb_sram.sv : read timing of the SRAM wrapper against the kit model
// ============================================================================
`timescale 1ns / 1ps

module tb_sram;

  localparam real PERIOD = 7.843;

  logic        clk = 1'b0;
  logic        ce;
  logic        we;
  logic [8:0]  addr;
  logic [63:0] wdata;
  logic [63:0] rdata;

  logic [63:0] memory [512];
  logic [63:0] expected;
  logic        expected_valid;
  logic [63:0] pending;
  logic        pending_valid;
  int          errors;
  int          reads;
  int          writes;
  int          seed;

  rfi_sram_512x64 dut (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  // Reference: a read at edge t gives its word from edge t + 1
  always @(posedge clk) begin
    if (pending_valid) begin
      expected       = pending;
      expected_valid = 1'b1;
    end
    pending_valid = 1'b0;
    if (ce && !we) begin
      pending       = memory[addr];
      pending_valid = 1'b1;
      reads         = reads + 1;
    end
    if (ce && we) begin
      memory[addr] = wdata;
      writes       = writes + 1;
    end
  end

  // Check early and late in every cycle
  task automatic check(input string where);
    if (expected_valid && rdata !== expected) begin
      errors = errors + 1;
      if (errors <= 10) begin
        $display("FAIL %s at %0t: rdata %h, expected %h", where, $time, rdata, expected);
      end
    end
  endtask

  always @(posedge clk) begin
    #0.2;
    check("early");
    #(PERIOD - 0.5);
    check("late");
  end

  // Stimulus, driven away from the edges
  task automatic drive(input logic c, input logic w, input logic [8:0] a, input logic [63:0] d);
    @(negedge clk);
    ce    = c;
    we    = w;
    addr  = a;
    wdata = d;
  endtask

  initial begin
    errors         = 0;
    reads          = 0;
    writes         = 0;
    expected_valid = 1'b0;
    pending_valid  = 1'b0;
    seed           = 7;
    ce             = 1'b0;
    we             = 1'b0;
    addr           = '0;
    wdata          = '0;
    repeat (3) @(negedge clk);

    // Fill every word
    for (int a = 0; a < 512; a++) begin
      drive(1'b1, 1'b1, a[8:0], {$urandom(seed), $urandom});
    end

    // Back-to-back reads
    for (int a = 0; a < 32; a++) begin
      drive(1'b1, 1'b0, a[8:0], '0);
    end

    // A read, then idle and writes, including the address just read
    drive(1'b1, 1'b0, 9'd100, '0);
    drive(1'b0, 1'b0, 9'd5, '0);
    drive(1'b1, 1'b1, 9'd100, 64'h0123_4567_89ab_cdef);
    drive(1'b0, 1'b0, 9'd0, '0);
    drive(1'b1, 1'b1, 9'd101, 64'hfedc_ba98_7654_3210);
    drive(1'b1, 1'b0, 9'd100, '0);
    drive(1'b1, 1'b1, 9'd100, 64'h1111_2222_3333_4444);
    drive(1'b1, 1'b0, 9'd100, '0);

    // Random mix
    for (int i = 0; i < 4000; i++) begin
      drive($urandom_range(0, 3) != 0, $urandom_range(0, 1) == 1, 9'($urandom_range(0, 63)),
            {$urandom, $urandom});
    end
    drive(1'b0, 1'b0, '0, '0);
    repeat (4) @(negedge clk);

    if (errors == 0 && reads > 1000 && writes > 1000) begin
      $display("PASS tb_sram: %0d reads, %0d writes", reads, writes);
    end else begin
      $display("FAIL tb_sram: %0d errors, %0d reads, %0d writes", errors, reads, writes);
      $fatal(1, "tb_sram failed");
    end
    $finish;
  end

endmodule
