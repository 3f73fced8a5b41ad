// ============================================================================
// tb_clock_gate.sv : clock gate against the kit cell model
// ============================================================================
`timescale 1ns / 1ps

module tb_clock_gate;

  localparam real PERIOD = 7.843;

  logic clk = 1'b0;
  logic enable;
  logic test_enable;
  logic gated_clk;
  int   pulses;
  int   expected_pulses;
  int   errors;
  logic open_now;

  rfi_clock_gate dut (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  always @(posedge gated_clk) begin
    pulses = pulses + 1;
  end

  // The gate must follow the enable sampled before each rising edge, and stay
  // low through the high phase when closed
  always @(posedge clk) begin
    open_now = enable | test_enable;
    if (open_now) begin
      expected_pulses = expected_pulses + 1;
    end
    #1.0;
    if (gated_clk !== open_now) begin
      errors = errors + 1;
      $display("FAIL at %0t: gated_clk %b, expected %b", $time, gated_clk, open_now);
    end
  end

  // Enable changes during the high phase must not reach the gated clock
  always @(posedge clk) begin
    #2.0;
    enable      = ~enable;
    #0.5;
    enable      = ~enable;
  end

  initial begin
    pulses          = 0;
    expected_pulses = 0;
    errors          = 0;
    enable          = 1'b0;
    test_enable     = 1'b0;
    for (int i = 0; i < 400; i++) begin
      @(negedge clk);
      #0.5;
      enable      = $urandom_range(0, 1) == 1;
      test_enable = (i > 300) && ($urandom_range(0, 1) == 1);
    end
    @(negedge clk);
    if (errors == 0 && pulses == expected_pulses && pulses > 100) begin
      $display("PASS tb_clock_gate: %0d pulses", pulses);
    end else begin
      $display("FAIL tb_clock_gate: %0d errors, %0d pulses, %0d expected", errors, pulses,
               expected_pulses);
      $fatal(1, "tb_clock_gate failed");
    end
    $finish;
  end

endmodule
