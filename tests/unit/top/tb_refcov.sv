// ============================================================================
// tb_refcov.sv : reference covariance against the products and sums rule
// ============================================================================
`timescale 1ns / 1ps

module tb_refcov;

  localparam real PERIOD = 7.843;

  logic clk = 1'b0;
  logic rst_n;

  always #(PERIOD / 2.0) clk = ~clk;

  logic        smp_valid;
  logic        smp_first;
  logic        smp_last;
  logic [63:0] smp_ref;
  logic [5:0]  smp_channel;
  logic        smp_int_first;
  logic        smp_int_last;
  logic        solver_busy;
  logic        r_valid;
  logic [63:0] r_word;
  logic [5:0]  r_channel;
  logic [31:0] r_diag_load;
  logic        handover;
  logic        ev_solve_miss;

  rfi_refcov dut (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .smp_valid (smp_valid), .smp_first (smp_first), .smp_last (smp_last), .smp_ref (smp_ref),
    .smp_channel (smp_channel), .smp_int_first (smp_int_first), .smp_int_last (smp_int_last),
    .int_diag_load (32'h4000_0000 + 32'(smp_channel)), .solver_busy (solver_busy),
    .r_valid (r_valid), .r_word (r_word), .r_channel (r_channel), .r_diag_load (r_diag_load),
    .handover (handover), .ev_solve_miss (ev_solve_miss)
  );

  // ==========================================================================
  // Reference: R over the integrated beats of each channel
  // ==========================================================================
  // R_kk = sum re^2 + im^2, R_ij = sum r_i conj(r_j) for i > j, 32 + 32 bit.
  int signed expected [64][16];

  function automatic int signed part(input logic [63:0] refs, input int k, input bit imag);
    return int'($signed(refs[16*k + (imag ? 8 : 0) +: 8]));
  endfunction

  task automatic accumulate(input int c, input logic [63:0] refs);
    int pair;
    for (int k = 0; k < 4; k++) begin
      expected[c][k] += part(refs, k, 0) * part(refs, k, 0) + part(refs, k, 1) * part(refs, k, 1);
    end
    pair = 0;
    for (int i = 1; i < 4; i++) begin
      for (int j = 0; j < i; j++) begin
        expected[c][4 + 2*pair]     += part(refs, i, 0) * part(refs, j, 0) + part(refs, i, 1) * part(refs, j, 1);
        expected[c][4 + 2*pair + 1] += part(refs, i, 1) * part(refs, j, 0) - part(refs, i, 0) * part(refs, j, 1);
        pair++;
      end
    end
  endtask

  // Word w of the map, as section 5 orders the pairs (R10, R20, R30, R21, R31, R32)
  function automatic logic [63:0] map_word(input int c, input int w);
    int lo;
    int hi;
    case (w)
      0: begin lo = expected[c][0]; hi = expected[c][1]; end
      1: begin lo = expected[c][2]; hi = expected[c][3]; end
      2: begin lo = expected[c][4]; hi = expected[c][5]; end
      3: begin lo = expected[c][6]; hi = expected[c][7]; end
      4: begin lo = expected[c][10]; hi = expected[c][11]; end
      5: begin lo = expected[c][8]; hi = expected[c][9]; end
      6: begin lo = expected[c][12]; hi = expected[c][13]; end
      default: begin lo = expected[c][14]; hi = expected[c][15]; end
    endcase
    return {32'(hi), 32'(lo)};
  endfunction

  // ==========================================================================
  // Hand-over check
  // ==========================================================================
  int errors;
  int words;
  int handovers;
  int misses;
  int expect_channel;
  int beat;
  int channel_queue [$];

  always @(posedge clk) begin
    if (ev_solve_miss) begin
      misses++;
    end
    if (r_valid) begin
      if (beat == 0) begin
        handovers++;
        if (channel_queue.size() == 0 || r_channel != 6'(channel_queue.pop_front())) begin
          errors++;
          $display("FAIL hand-over of channel %0d not expected at %0t", r_channel, $time);
        end
      end
      if (r_word !== map_word(r_channel, beat)) begin
        errors++;
        if (errors < 10) begin
          $display("FAIL channel %0d word %0d: got %h, expected %h", r_channel, beat, r_word,
                   map_word(r_channel, beat));
        end
      end
      words++;
      beat = (beat + 1) % 8;
    end else if (beat != 0) begin
      errors++;
      $display("FAIL hand-over beats not consecutive at %0t", $time);
      beat = 0;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // A burst of 64 beats, integrated every fourth cycle, or with a few beats
  // closer than that and not integrated.
  task automatic burst(input int c, input bit int_first, input bit int_last, input bit dense);
    for (int s = 0; s < 64; s++) begin
      logic [63:0] refs;
      int          spacing;
      bit          integrated;
      refs = {$urandom, $urandom};
      if (s % 9 == 4) begin
        refs = {8'h80, 8'h80, 8'h80, 8'h80, 8'h80, 8'h80, 8'h80, 8'h80};
      end
      integrated = !(dense && (s % 5 == 2));
      if (s == 63 && int_last && !solver_busy) begin
        channel_queue.push_back(c);
      end
      @(negedge clk);
      smp_first     = s == 0;
      smp_last      = s == 63;
      smp_valid     = integrated;
      smp_ref       = refs;
      smp_channel   = 6'(c);
      smp_int_first = int_first;
      smp_int_last  = int_last;
      if (integrated) begin
        if (int_first && s == 0) begin
          for (int k = 0; k < 16; k++) begin
            expected[c][k] = 0;
          end
        end
        accumulate(c, refs);
      end
      spacing = integrated ? 4 : 1;
      @(negedge clk);
      smp_first = 1'b0;
      smp_last  = 1'b0;
      smp_valid = 1'b0;
      smp_ref   = {$urandom, $urandom};
      repeat (spacing - 2) @(negedge clk);
    end
  endtask

  initial begin
    errors        = 0;
    words         = 0;
    handovers     = 0;
    misses        = 0;
    beat          = 0;
    smp_valid     = 1'b0;
    smp_first     = 1'b0;
    smp_last      = 1'b0;
    smp_ref       = '0;
    smp_channel   = 6'd63;
    smp_int_first = 1'b0;
    smp_int_last  = 1'b0;
    solver_busy   = 1'b0;
    rst_n         = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // One frame per integration: the burst goes straight to the solver
    for (int c = 0; c < 3; c++) begin
      expect_channel = c;
      burst(c, 1'b1, 1'b1, c == 1);
    end

    // Three frames over four channels, with read-add-write in the middle
    for (int frame = 0; frame < 3; frame++) begin
      for (int c = 10; c < 14; c++) begin
        expect_channel = c;
        burst(c, frame == 0, frame == 2, (c + frame) % 2 == 1);
      end
    end

    // Two frames, the solver busy for channel 21
    for (int frame = 0; frame < 2; frame++) begin
      for (int c = 20; c < 23; c++) begin
        expect_channel = c;
        if (frame == 1 && c == 21) begin
          repeat (8) @(negedge clk);
          solver_busy = 1'b1;
        end
        burst(c, frame == 0, frame == 1, 1'b0);
        if (solver_busy) begin
          repeat (8) @(negedge clk);
          solver_busy = 1'b0;
        end
      end
    end
    solver_busy = 1'b0;

    // An abandoned burst, then a new integration of the same channel
    expect_channel = 30;
    fork
      burst(30, 1'b1, 1'b0, 1'b0);
      begin
        repeat (40) @(negedge clk);
        disable fork;
      end
    join
    smp_valid = 1'b0;
    repeat (20) @(negedge clk);
    burst(30, 1'b1, 1'b1, 1'b0);
    repeat (40) @(negedge clk);

    if (errors == 0 && handovers == 10 && misses == 1 && words == 80 && channel_queue.size() == 0) begin
      $display("PASS tb_refcov: %0d hand-overs, %0d words, %0d miss", handovers, words, misses);
    end else begin
      $display("FAIL tb_refcov: %0d errors, %0d hand-overs, %0d words, %0d misses", errors,
               handovers, words, misses);
      $fatal(1, "tb_refcov failed");
    end
    $finish;
  end

endmodule
