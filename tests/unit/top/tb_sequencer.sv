// ============================================================================
// tb_sequencer.sv : start gap, restart, interval rule and tags
// ============================================================================
`timescale 1ns / 1ps

module tb_sequencer;

  localparam real PERIOD = 7.843;

  logic clk = 1'b0;
  logic rst_n;

  always #(PERIOD / 2.0) clk = ~clk;

  logic        in_valid;
  logic        cfg_enable;
  logic [9:0]  cfg_int_frames;
  logic [15:0] cfg_start_gap;
  logic        tag_valid;
  logic        tag_first;
  logic        tag_last;
  logic [5:0]  tag_channel;
  logic        tag_int_first;
  logic        tag_int_last;
  logic [31:0] int_diag_load;
  logic        sts_armed;
  logic        sts_counting;
  logic        ev_overrun;
  logic        ev_integration;
  logic        ev_update;
  logic [15:0] update_latency;

  rfi_sequencer dut (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .in_valid (in_valid),
    .cfg_enable (cfg_enable), .cfg_int_frames (cfg_int_frames), .cfg_start_gap (cfg_start_gap),
    .cfg_diag_load (32'h3f80_0000), .handover (1'b0), .inv_valid (1'b0), .wgt_done (1'b0),
    .tag_valid (tag_valid), .tag_first (tag_first), .tag_last (tag_last), .tag_channel (tag_channel),
    .tag_int_first (tag_int_first), .tag_int_last (tag_int_last), .int_diag_load (int_diag_load),
    .sts_armed (sts_armed), .sts_counting (sts_counting), .ev_overrun (ev_overrun),
    .ev_integration (ev_integration), .ev_update (ev_update), .update_latency (update_latency)
  );

  // ==========================================================================
  // Reference of the counting rules
  // ==========================================================================
  int  idle;
  bit  counting;
  int  sample;
  int  channel;
  int  frame;
  int  frames;
  int  since;
  int  held_channel;
  bit  held_first;
  bit  held_last;
  int  errors;
  int  integrated_beats;
  int  overruns;
  int  integrations;
  int  starts;

  task automatic check(input string what, input int got, input int want);
    if (got != want) begin
      errors++;
      if (errors < 20) begin
        $display("FAIL %s: got %0d, expected %0d at %0t", what, got, want, $time);
      end
    end
  endtask

  // Outputs are compared just before each edge, then the reference steps
  always @(posedge clk) begin
    if (rst_n) begin
      automatic int gap = (cfg_start_gap < 16) ? 16 : cfg_start_gap;
      automatic bit start = in_valid && cfg_enable && idle >= gap;
      automatic bit counted = in_valid && cfg_enable && (counting || start);
      automatic bit integrated;
      automatic int limit;
      if (start) begin
        sample  = 0;
        channel = 0;
        frame   = 0;
        starts++;
      end
      if (counted && sample == 0 && channel == 0 && frame == 0) begin
        frames = (cfg_int_frames == 0) ? 1 : cfg_int_frames;
      end
      limit      = frames;
      integrated = counted && since >= 4;
      check("tag_valid", tag_valid, integrated);
      check("tag_first", tag_first, counted && sample == 0);
      check("tag_last", tag_last, counted && sample == 63);
      check("ev_overrun", ev_overrun, counted && !integrated);
      check("ev_integration", ev_integration,
            counted && sample == 63 && channel == 63 && frame == limit - 1);
      counting = cfg_enable && (counting || start);
      if (!counting) begin
        held_channel = 63;
        held_first   = 0;
        held_last    = 0;
      end else if (counted && sample == 0) begin
        held_channel = channel;
        held_first   = frame == 0;
        held_last    = frame == limit - 1;
      end
      check("tag_channel", tag_channel, held_channel);
      check("tag_int_first", tag_int_first, held_first);
      check("tag_int_last", tag_int_last, held_last);
      check("sts_armed", sts_armed, cfg_enable && !sts_counting);
      integrated_beats += integrated;
      overruns         += counted && !integrated;
      integrations     += ev_integration;
      since             = integrated ? 1 : (since < 4 ? since + 1 : 4);
      if (counted) begin
        sample++;
        if (sample == 64) begin
          sample = 0;
          channel++;
          if (channel == 64) begin
            channel = 0;
            frame   = (frame == limit - 1) ? 0 : frame + 1;
          end
        end
      end
      idle = in_valid ? 0 : idle + 1;
      #0.1;
      check("sts_counting", sts_counting, counting);
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  task automatic beats(input int count, input int spacing);
    repeat (count) begin
      @(negedge clk);
      in_valid = 1'b1;
      @(negedge clk);
      in_valid = 1'b0;
      repeat (spacing - 2) @(negedge clk);
    end
  endtask

  task automatic gap(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  initial begin
    errors           = 0;
    integrated_beats = 0;
    overruns         = 0;
    integrations     = 0;
    starts           = 0;
    idle             = 0;
    counting         = 0;
    sample           = 0;
    channel          = 0;
    frame            = 0;
    frames           = 1;
    since            = 4;
    held_channel     = 63;
    held_first       = 0;
    held_last        = 0;
    in_valid         = 1'b0;
    cfg_enable       = 1'b0;
    cfg_int_frames   = 10'd2;
    cfg_start_gap    = 16'd16;
    rst_n            = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Not enabled: nothing is counted
    gap(30);
    beats(100, 4);

    // ENABLE set inside a running stream waits for a start gap
    cfg_enable = 1'b1;
    beats(200, 4);
    gap(15);
    beats(10, 4);
    gap(16);

    // Two frames of two-frame integrations, beats every fourth cycle
    beats(2 * 4096 + 70, 4);

    // Restart while counting, mid-burst
    gap(20);
    beats(300, 4);

    // Beats closer than the interval
    beats(200, 2);
    beats(150, 3);
    beats(100, 1);
    beats(50, 5);

    // ENABLE cleared, then set again with START_GAP below its minimum of 16
    @(negedge clk);
    cfg_enable = 1'b0;
    beats(20, 4);
    cfg_enable    = 1'b1;
    cfg_start_gap = 16'd4;
    beats(10, 2);
    gap(12);
    beats(20, 4);
    gap(15);
    beats(20, 4);
    gap(16);
    beats(100, 4);
    gap(16);
    beats(100, 4);
    cfg_start_gap  = 16'd16;
    cfg_int_frames = 10'd0;
    gap(40);
    beats(4096 + 10, 4);
    gap(10);

    if (errors == 0 && starts >= 5 && integrations >= 2 && overruns > 200 && integrated_beats > 8000) begin
      $display("PASS tb_sequencer: %0d starts, %0d integrated, %0d overruns, %0d integrations",
               starts, integrated_beats, overruns, integrations);
    end else begin
      $display("FAIL tb_sequencer: %0d errors, %0d starts, %0d integrated, %0d overruns, %0d integrations",
               errors, starts, integrated_beats, overruns, integrations);
      $fatal(1, "tb_sequencer failed");
    end
    $finish;
  end

endmodule
