// ============================================================================
// tb_solver.sv : solver against the reference model, results and timing
// ============================================================================
module tb_solver;

  localparam int DEPTH      = 4096;
  localparam int WIDTH      = 1068;
  localparam int LAST_BEAT  = 195;
  localparam int BUSY_LIMIT = 210;

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  logic [WIDTH-1:0] cases [DEPTH];

  logic        r_valid;
  logic [63:0] r_word;
  logic [5:0]  r_channel;
  logic [31:0] diag_load;
  logic        busy;
  logic        inv_valid;
  logic [5:0]  inv_channel;
  logic [63:0] inv_data;
  logic        inv_ok;
  logic        solve_fail;

  rfi_solver dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .r_valid     (r_valid),
    .r_word      (r_word),
    .r_channel   (r_channel),
    .diag_load   (diag_load),
    .busy        (busy),
    .inv_valid   (inv_valid),
    .inv_channel (inv_channel),
    .inv_data    (inv_data),
    .inv_ok      (inv_ok),
    .solve_fail  (solve_fail)
  );

  int cycle;
  int passed;
  int failed;
  int solves_done;
  int start_cycle;
  int current;
  int count;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    failed++;
    if (failed < 20) begin
      $display("FAIL case %0d cycle %0d: %s", current, cycle, message);
    end
  endtask

  // ==========================================================================
  // Monitor: beats, values, flags and timing of each solve
  // ==========================================================================

  int beat;
  int beat_cycle;
  int last_beat;
  int busy_time;

  initial begin
    forever begin
      @(posedge clk);
      #1;
      if (count > 0) begin
        monitor();
      end
    end
  end

  task automatic monitor();
    if (inv_valid) begin
      logic [WIDTH-1:0] entry;
      logic [31:0]      expected_low;
      logic [31:0]      expected_high;
      logic             ok;
      entry         = cases[current];
      ok            = entry[1064];
      expected_low  = entry[64 * beat +: 32];
      expected_high = entry[64 * beat + 32 +: 32];
      if (beat == 0 && solve_fail !== !ok) begin
        fail($sformatf("solve_fail %0b on the first beat, expected %0b", solve_fail, !ok));
      end
      if (beat > 0 && cycle != beat_cycle + 1) begin
        fail("broadcast beats not consecutive");
      end
      if (inv_ok !== ok) begin
        fail($sformatf("inv_ok %0b, expected %0b", inv_ok, ok));
      end
      if (inv_channel !== entry[1061:1056]) begin
        fail("inv_channel");
      end
      if (beat > 0 && solve_fail !== 1'b0) begin
        fail("solve_fail outside the first beat");
      end
      // Failed solves are compared as well, since the units follow the
      // FP32 rules for zeros and infinities and the seed takes any fields
      if (inv_data !== {expected_high, expected_low}) begin
        fail($sformatf("beat %0d: %016x, expected %08x%08x", beat, inv_data,
                       expected_high, expected_low));
      end else begin
        passed++;
      end
      beat_cycle = cycle;
      beat++;
      if (beat == 8) begin
        last_beat = (cycle - start_cycle > last_beat) ? cycle - start_cycle : last_beat;
        if (cycle - start_cycle > LAST_BEAT) begin
          fail($sformatf("last beat %0d cycles after the first r_valid", cycle - start_cycle));
        end
        beat = 0;
        solves_done++;
      end
    end else if (solve_fail) begin
      fail("solve_fail without a broadcast beat");
    end
  endtask

  // ==========================================================================
  // Driver: eight refcov beats whenever busy is low
  // ==========================================================================

  string directory;
  int    gap;

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/solver_unit";
    end
    $readmemh({directory, "/solver.hex"}, cases);
    count       = int'(cases[0]);
    cycle       = 0;
    passed      = 0;
    failed      = 0;
    solves_done = 0;
    beat        = 0;
    last_beat   = 0;
    busy_time   = 0;
    current     = 1;
    rst_n       = 1'b0;
    r_valid     = 1'b0;
    r_word      = 64'd0;
    r_channel   = 6'd0;
    diag_load   = 32'd0;
    if (count <= 0) begin
      $fatal(1, "no solver cases in %s", directory);
    end
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    for (int n = 1; n <= count; n++) begin
      #1;
      while (busy) begin
        @(posedge clk);
        #1;
      end
      // every fourth solve starts in the first cycle that busy is low
      gap = (n % 4 == 0) ? 0 : (n * 7) % 13;
      repeat (gap) @(posedge clk);
      #1;
      current     = n;
      start_cycle = cycle;
      diag_load   = cases[n][1055:1024];
      r_channel   = cases[n][1061:1056];
      for (int w = 0; w < 8; w++) begin
        r_valid = 1'b1;
        r_word  = cases[n][512 + 64 * w +: 64];
        @(posedge clk);
        #1;
        if (!busy) begin
          fail("busy low during the refcov beats");
        end
      end
      r_valid = 1'b0;
      r_word  = 64'hx;
      while (busy) begin
        if (cycle - start_cycle > BUSY_LIMIT) begin
          fail("busy beyond the limit");
          break;
        end
        @(posedge clk);
        #1;
      end
      busy_time = (cycle - start_cycle > busy_time) ? cycle - start_cycle : busy_time;
      if (solves_done != n) begin
        fail("no broadcast before busy fell");
        solves_done = n;
      end
    end
    repeat (4) @(posedge clk);
    $display("last beat %0d cycles and busy low %0d cycles after the first r_valid",
             last_beat, busy_time);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "solver unit test failed");
    end
    $finish;
  end

endmodule
