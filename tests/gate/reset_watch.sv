// ============================================================================
// reset_watch.sv : control outputs checked for unknown values
// ============================================================================
`timescale 1ns / 1ps

module reset_watch #(
  parameter string NAME   = "out",
  parameter int    WIDTH  = 1,
  parameter int    CYCLES = 64
) (
  input  logic             clk,
  input  logic             start,
  input  logic [WIDTH-1:0] value
);

  int checked = 0;
  int unknown = 0;
  string first = "";

  // Sampled at the falling edge of the output's own clock, from the end of
  // reset on.
  always @(negedge clk) begin
    if (start && checked < CYCLES) begin
      checked++;
      if ($isunknown(value)) begin
        if (unknown == 0) first = $sformatf(", first %b at %0.1f ns", value, $realtime);
        unknown++;
      end
    end
  end

  function automatic bit report();
    $display("RESET %s checked %0d unknown %0d%s", NAME, checked, unknown, first);
    return checked == CYCLES && unknown == 0;
  endfunction

endmodule
