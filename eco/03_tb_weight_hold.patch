diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-25 16:02:23.383224033 +0000
+++ b/tb/README.rst	2026-12-25 17:46:34.012222093 +0000
@@ -524,7 +524,88 @@
   sign-off's build and on netlists, where only the outputs of the least
   start gap part are checked (section 4.1).
 
-7 Running
+7 Weight hold (release 1.3)
+==========================
+
+Release 1.3 adds CTRL.HOLD (interface specification, section 2.1) as an
+ECO, whose sources are the patches in ``eco/`` applied by ``make eco-src``.
+Its bench is this one as ``eco/03_tb_weight_hold.patch`` leaves it, and its
+runs are those of ``designs/vsetin_rfi_eco.json``: the released runs, with
+the restart and toggle cases joined in ``+test=restart_toggle`` (the two
+cases in turn, both resets between them, every check of both kept), and
+``+test=hold +seed=6``. Every run that reads cases names the ECO's case
+folder with ``+cases``. CTRL reads back bit 2 as written at four lanes,
+so the registers run expects it there; at two lanes the bit reads zero.
+
+The hold run first streams the model's ``hold`` case (tests/cases/README.rst),
+then applies both resets and runs the parts below, with the bench's own
+patterns. The bench's sequencer model then also follows the solver's take
+rule (a channel whose last beat comes fewer than 178 cycles after that of
+the channel the solver last took is missed), counts SOLVE_MISS, and judges
+each broadcast by HOLD from its integration's first beat to its decision
+cycle, 174 cycles after the edge that samples its last beat. Each change of
+HOLD is kept with the pclk edge at which PREADY rose for its write, and the
+core may take it at any clk edge in the 8 cycles before, so a broadcast
+whose deciding cycles fall there may go either way; the bench then reads
+back which one the block took. A broadcast judged either way in a part that
+must not have one fails the run.
+
+============ =================================================================
+part         what it shows
+============ =================================================================
+workload     Six integrations of two frames, but C of one. Channels 0, 1,
+             62 and 63 carry a new pattern in each integration at the least
+             interval (but C's channel 0), and the
+             others zero bursts of 72 cycles, whose solves fail when taken.
+             A is delivered. HOLD is set in B's first frame and cleared in
+             its second, so all of B is dropped, channel 63 too, whose
+             broadcast is decided after C began. C, the first integration
+             to start after the clear, is one frame long (INT_FRAMES
+             written during B) and is delivered; its first beat comes one
+             cycle after B's last, and its channel 0 is sent one beat a
+             cycle, so it ends, and is missed, 64 cycles after B's channel
+             63, before that one is decided. HOLD is set in D's
+             second frame after channels 0 and 1 were decided, and cleared
+             60 cycles after D's last beat, after E's first beat and before
+             channel 63's decision: D's channels 62 and 63 and all of E are
+             dropped. Every output beat is compared, then STATUS.SOLVER_BUSY
+             while a dropped broadcast is solved and after it ended,
+             UPDATE_MAX zero after dropped broadcasts alone and in range at
+             the end, SOLVE_FAIL (dropped failed solves included),
+             SOLVE_MISS, INTEGRATIONS, WEIGHT_SAT (B and E have saturated
+             weights, which must not count) and OUT_SAT, and the weights of
+             the four content channels.
+sweeps       One restart burst of channel 0 a trial, placed against a
+             write that starts on a falling pclk edge, a random 1 to 5 clk
+             cycles later in each trial so that the clocks meet at other
+             phases. The PREADY edge of a write that sets HOLD falls from
+             about 4 cycles before to 14 after the decision cycle, in steps
+             of a cycle, twice; six more set HOLD 12 to 162 cycles after the
+             decision and clear it about 12 cycles later; three set HOLD
+             165, 115 and 65 cycles before the decision, after the last
+             beat, and clear it about 30 cycles later, which must drop the
+             broadcast; and the edge of a
+             write that clears HOLD falls from about 6 cycles before to 12
+             after the integration's first beat. Weights of up to four
+             partition elements are read back once 160 cycles have passed
+             after the decision: they must all be old or all new, the stated
+             outcome outside the window and either inside it. Each side and
+             the window must be reached by both kinds, and every
+             whole-cycle offset of the PREADY edge from -2 to 10 (an
+             offset missed is tried again up to twelve times, since a
+             write's own time to PREADY moves with the phase of the
+             clocks), with PREADY
+             edges in the window at three quarters of the clk cycle or more.
+resets       CTRL reads back every value of its three bits. HOLD is kept
+             through presetn alone and still drops a broadcast after it; rst_n
+             clears it, and a broadcast after it is delivered.
+============ =================================================================
+
+In the Verilator build of ``scripts/run_bench.sh`` the hold run took
+4.6 s and the twelve runs of the ECO 20.1 s with the IHP wrappers, and
+5.1 s and 23.8 s with the sky130 ones (the restart_toggle run 1.2 s).
+
+8 Running
 =========
 
 ``scripts/run_bench.sh`` builds the bench with the weight cache probe from
@@ -534,7 +615,11 @@
 given. The script prints the time and verdict of each run and its figures.
 ``KIT=sky130`` builds with the sky130 wrappers and memory models, and
 ``LANES=2`` builds the two-lane derivative and gives every run
-``+cases=tests/cases/lanes2``. A build took about 3.3 minutes on two
+``+cases=tests/cases/lanes2``. ``ECO=1`` builds the weight hold ECO from
+``designs/vsetin_rfi_eco.json`` (or ``designs/vsetin_rfi_eco_sky130.json``
+with ``KIT=sky130``) with the testbench and cases of
+``build/vsetin_rfi_eco/src``, in the folder ``eco_ihp`` or ``eco_sky130``,
+and runs that description's run list. A build took about 3.3 minutes on two
 threads while a sign-off run used four others, and the runs of one lane
 count take 16 to 24 s, so the two-lane bench adds about 4 minutes to a CI
 run that builds the four-lane one. The sign-off bench check of the two-lane
diff -ruN a/tb/rfi_tb_pkg.sv b/tb/rfi_tb_pkg.sv
--- a/tb/rfi_tb_pkg.sv	2026-12-25 16:02:23.383399932 +0000
+++ b/tb/rfi_tb_pkg.sv	2026-12-25 16:04:39.640473496 +0000
@@ -34,6 +34,17 @@
 
   localparam logic [31:0] CTRL_ENABLE      = 32'h1;
   localparam logic [31:0] CTRL_BYPASS      = 32'h2;
+  // CTRL.HOLD exists from release 1.3 on, at four lanes only (interface
+  // specification, section 2.1); elsewhere the bit reads as zero
+  localparam bit          HOLD_BUILT       = LANES == 4;
+  localparam logic [31:0] CTRL_HOLD        = 32'h4;
+  localparam logic [31:0] CTRL_BITS        = HOLD_BUILT ? 32'h7 : 32'h3;
+  // Weight hold timing, in clk cycles: the decision cycle after the edge
+  // that samples a channel's last beat, the bound on a delivered update
+  // after it, and the window before PREADY in which a CTRL write takes effect
+  localparam int          HOLD_DECISION    = 174;
+  localparam int          HOLD_UPDATE      = 160;
+  localparam int          HOLD_WINDOW      = 8;
   localparam logic [31:0] STATUS_OVERRUN   = 32'h1;
   localparam logic [31:0] STATUS_ARMED     = 32'h2;
   localparam logic [31:0] STATUS_COUNTING  = 32'h4;
@@ -75,7 +86,7 @@
 
   function automatic logic [31:0] writable_bits(logic [11:0] address);
     case (address)
-      REG_CTRL:        return 32'h0000_0003;
+      REG_CTRL:        return CTRL_BITS;
       REG_INT_FRAMES:  return 32'h0000_03FF;
       REG_DIAG_LOAD:   return 32'hFFFF_FFFF;
       REG_START_GAP:   return 32'h0000_FFFF;
diff -ruN a/tb/vsetin_rfi_tb.sv b/tb/vsetin_rfi_tb.sv
--- a/tb/vsetin_rfi_tb.sv	2026-12-25 16:02:23.383498506 +0000
+++ b/tb/vsetin_rfi_tb.sv	2026-12-25 17:46:26.612113072 +0000
@@ -308,6 +308,7 @@
 
   real apb_setup_ns      = 0.0;
   real apb_end_ns        = 0.0;
+  real apb_ready_ns      = 0.0;
   bit  apb_master_resets = 1'b1;
 
   // The master shares presetn and drops its request at once
@@ -357,6 +358,8 @@
         return;
       end
       if (apb_pready === 1'b1) begin
+        // PREADY rose at the rising pclk edge before this falling edge
+        apb_ready_ns = $realtime - PCLK_PERIOD / 2.0;
         rdata  = apb_prdata;
         status = apb_pslverr === 1'b1 ? APB_ERROR : APB_OK;
         if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1)
@@ -539,6 +542,135 @@
     if (check_after_reset) stream_check = 1'b1;
   end
 
+  // ==========================================================================
+  // Weight hold (release 1.3, interface specification, section 2.1)
+  // ==========================================================================
+  // With hold_tracking set, the model follows the solver's take rule (block
+  // specification, section 2.3) and judges each broadcast by CTRL.HOLD from
+  // the first beat of its integration to its decision cycle, HOLD_DECISION
+  // cycles after the edge that samples the channel's last beat. Each change
+  // of HOLD is kept with the pclk edge at which PREADY rose for its write:
+  // the core takes it at a clk edge in the HOLD_WINDOW cycles before that
+  // edge. A broadcast whose outcome those edges leave open is kept until a
+  // readback shows which one the block took.
+  typedef enum int {HOLD_DELIVER, HOLD_DROP, HOLD_EITHER} hold_outcome_t;
+
+  typedef struct {
+    int  channel;
+    int  pattern;
+    real start_ns;
+    real decision_ns;
+  } hold_broadcast_t;
+
+  bit              hold_tracking     = 1'b0;
+  real             model_integration_ns = 0.0;
+  real             hold_edge_ns [$];
+  bit              hold_edge_value [$];
+  bit              hold_value        = 1'b0;
+  hold_broadcast_t hold_pending [$];
+  hold_broadcast_t hold_open [$];
+  longint          solver_taken_cycle = -1;
+  int              expected_solve_miss = 0;
+  int              hold_delivered [64];
+  int              hold_dropped [64];
+
+  function automatic void hold_clear();
+    hold_edge_ns.delete();
+    hold_edge_value.delete();
+    hold_value = 1'b0;
+    hold_pending.delete();
+    hold_open.delete();
+    solver_taken_cycle  = -1;
+    expected_solve_miss = 0;
+    for (int c = 0; c < 64; c++) begin
+      hold_delivered[c] = 0;
+      hold_dropped[c]   = 0;
+    end
+  endfunction
+
+  initial hold_clear();
+
+  always @(negedge rst_n) hold_clear();
+
+  // Whether some clk edge from first_ns to last_ns lies at or after low_ns
+  // and before high_ns
+  function automatic bit edge_between(real first_ns, real last_ns, real low_ns, real high_ns);
+    real edge_ns = first_ns;
+    if (low_ns > first_ns) edge_ns = first_ns + clk_period * $ceil((low_ns - first_ns) / clk_period - 1.0e-6);
+    return edge_ns <= last_ns + 0.001 && edge_ns < high_ns;
+  endfunction
+
+  // HOLD over the cycles that begin at the clk edges from first_ns to last_ns
+  function automatic hold_outcome_t hold_outcome(real first_ns, real last_ns);
+    bit  surely = 1'b0;
+    bit  maybe  = 1'b0;
+    real window = HOLD_WINDOW * clk_period;
+    foreach (hold_edge_ns[i]) begin
+      real next_ns = i + 1 < hold_edge_ns.size() ? hold_edge_ns[i + 1] : 1.0e15;
+      if (!hold_edge_value[i]) continue;
+      // Set somewhere from its edge minus the window to its edge, cleared
+      // likewise: surely held from the set's edge to the clear's earliest
+      if (edge_between(first_ns, last_ns, hold_edge_ns[i] + 0.05, next_ns - window - 0.05))
+        surely = 1'b1;
+      if (edge_between(first_ns, last_ns, hold_edge_ns[i] - window - 0.05, next_ns + 0.05))
+        maybe = 1'b1;
+    end
+    return surely ? HOLD_DROP : (maybe ? HOLD_EITHER : HOLD_DELIVER);
+  endfunction
+
+  function automatic void hold_apply(hold_broadcast_t broadcast, bit delivered);
+    int channel = broadcast.channel;
+    if (delivered) begin
+      burst_old[channel]      = weight_pattern[channel];
+      burst_new[channel]      = broadcast.pattern;
+      burst_end_ns[channel]   = broadcast.decision_ns - HOLD_DECISION * clk_period;
+      weight_pattern[channel] = broadcast.pattern;
+      expected_weight_sat += pattern_saturated_weights(broadcast.pattern, channel);
+      hold_delivered[channel]++;
+    end else begin
+      hold_dropped[channel]++;
+    end
+  endfunction
+
+  // A channel's last beat of its integration: the solver takes it or misses
+  // it, and a broadcast waits for its decision
+  function automatic void hold_channel_end(int channel, int pattern);
+    longint edge_cycle = clk_cycles + 1;
+    if (solver_taken_cycle >= 0 && edge_cycle - solver_taken_cycle < 178) begin
+      expected_solve_miss++;
+      return;
+    end
+    solver_taken_cycle = edge_cycle;
+    if (pattern == 0) expected_solve_fail++;
+    hold_pending.push_back('{channel, pattern, model_integration_ns,
+                             $realtime + clk_half + HOLD_DECISION * clk_period});
+  endfunction
+
+  // Broadcasts are judged once no write still in flight can reach their
+  // decision: a write whose PREADY has not been seen rises after now
+  hold_broadcast_t hold_judged;
+  hold_outcome_t   hold_judgement;
+
+  always @(negedge clk) begin
+    while (hold_pending.size() > 0
+           && $realtime > hold_pending[0].decision_ns + HOLD_WINDOW * clk_period + PCLK_PERIOD) begin
+      hold_judged    = hold_pending.pop_front();
+      hold_judgement = hold_outcome(hold_judged.start_ns, hold_judged.decision_ns);
+      if (hold_judgement == HOLD_EITHER) hold_open.push_back(hold_judged);
+      else hold_apply(hold_judged, hold_judgement == HOLD_DELIVER);
+    end
+  end
+
+  // A CTRL write, with the change of HOLD that it makes
+  task automatic hold_write(logic [31:0] ctrl);
+    apb_write(REG_CTRL, ctrl);
+    if (HOLD_BUILT && ctrl[2] != hold_value) begin
+      hold_value = ctrl[2];
+      hold_edge_ns.push_back(apb_ready_ns);
+      hold_edge_value.push_back(ctrl[2]);
+    end
+  endtask
+
   function automatic int model_channel();
     return (model_sample / 64) % 64;
   endfunction
@@ -558,12 +690,14 @@
       model_frame      = 0;
       model_frames     = model_int_frames;
       integrated       = 1'b1;
+      model_integration_ns = $realtime + clk_half;
     end else if (model_counting) begin
       model_sample = (model_sample + 1) % 4096;
       if (model_sample == 0) model_frame++;
       if (model_frame >= model_frames) begin
         model_frame  = 0;
         model_frames = model_int_frames;
+        model_integration_ns = $realtime + clk_half;
       end
       integrated   = clk_cycles - model_last_integrated >= SAMPLE_INTERVAL;
       if (!integrated) model_overrun = 1'b1;
@@ -590,7 +724,10 @@
     expected_out_sat += $countones(saturated);
     if (model_counting && sample == 63)
       model_zero_burst = 1'b0;
-    if (model_counting && sample == 63 && model_frame == model_frames - 1) begin
+    if (model_counting && sample == 63 && model_frame == model_frames - 1 && hold_tracking) begin
+      if (channel == 63) expected_integrations++;
+      hold_channel_end(channel, pattern);
+    end else if (model_counting && sample == 63 && model_frame == model_frames - 1) begin
       burst_old[channel]    = weight_pattern[channel];
       burst_new[channel]    = pattern;
       burst_end_ns[channel] = $realtime;
@@ -845,6 +982,9 @@
     int          interval_min = 1 << 30;
     int          idle;
     logic [31:0] value;
+    // Monitor counts before the case, for a run that streams more than one
+    int          accepted_before = monitor_accepted;
+    int          outputs_before = monitor_outputs;
 
     load_case(name, loaded);
     if (!loaded) return;
@@ -889,10 +1029,12 @@
 
     // The last weight updates land well within 1000 idle cycles
     repeat (1100) drive_idle();
-    check(monitor_accepted == stim_count,
-          $sformatf("%0d input beats accepted, %0d sent", monitor_accepted, stim_count));
-    check(monitor_outputs == stim_count,
-          $sformatf("%0d output beats for %0d input beats", monitor_outputs, stim_count));
+    check(monitor_accepted - accepted_before == stim_count,
+          $sformatf("%0d input beats accepted, %0d sent", monitor_accepted - accepted_before,
+                    stim_count));
+    check(monitor_outputs - outputs_before == stim_count,
+          $sformatf("%0d output beats for %0d input beats", monitor_outputs - outputs_before,
+                    stim_count));
     check(monitor_pending == 0, $sformatf("%0d input beats without output", monitor_pending));
 
     // Only OVERRUN is given for STATUS
@@ -2209,6 +2351,475 @@
   endtask
 
   // ==========================================================================
+  // Weight hold runs (interface specification, section 2.1)
+  // ==========================================================================
+  // A burst of zero data in 72 cycles, 56 beats one cycle apart and 8 two
+  // apart. Its channel's solve fails at DIAG_LOAD = 0 when the solver takes
+  // it, which writes zero weights, as the channel already has.
+  task automatic drive_zero_burst();
+    for (int beat = 0; beat < 64; beat++) begin
+      if (beat % 8 == 7) drive_idle();
+      drive_model_beat(0);
+    end
+  endtask
+
+  // Content channels of the hold workload; the others carry zero bursts
+  function automatic bit hold_content(int channel);
+    return channel == 0 || channel == 1 || channel == 62 || channel == 63;
+  endfunction
+
+  function automatic int hold_saturated(int pattern);
+    int count = 0;
+    for (int channel = 0; channel < 64; channel++)
+      if (hold_content(channel)) count += pattern_saturated_weights(pattern, channel);
+    return count;
+  endfunction
+
+  task automatic check_weights_of(int channel, int pattern, string where);
+    logic [31:0] value;
+    for (int position = 0; position < 8; position++) begin
+      int          partition = position % 4;
+      int          element = 4 * partition + (position / 4 + channel) % 4;
+      int          k = pattern_lane(pattern, channel, element);
+      logic [23:0] expected;
+      if (position >= 4) k = (k + 1 + position) % 4;
+      expected = pattern_weight(pattern, channel, element, k);
+      read_weight(1024 * partition + 16 * channel + 4 * (element % 4) + k, value);
+      check(value === {8'h0, expected},
+            $sformatf("%s: weight (partition %0d, channel %0d, element %0d, reference %0d) reads 0x%06h, expected 0x%06h of pattern %0d",
+                      where, partition, channel, element, k, value, expected, pattern));
+    end
+  endtask
+
+  // Background APB actions of the hold workload, started at channel starts
+  logic [31:0] hold_status_busy  = '0;
+  logic [31:0] hold_status_idle  = '0;
+  logic [31:0] hold_update_max   = '1;
+  int          hold_actions      = 0;
+
+  task automatic hold_action(int action);
+    logic [31:0] value;
+    case (action)
+      // UPDATE_MAX cleared once the first integration's updates are over
+      0: apb_write(REG_UPDATE_MAX, 32'h0);
+      1: hold_write(CTRL_ENABLE | CTRL_HOLD);
+      2: hold_write(CTRL_ENABLE);
+      // STATUS while the solver works on a channel that HOLD will drop, and
+      // after its broadcast has ended
+      3: begin
+        wait_cycles(30);
+        apb_read(REG_STATUS, hold_status_busy);
+        wait_cycles(200 - 30 - 40);
+        while (clk_cycles < solver_taken_cycle + 196) @(negedge clk);
+        apb_read(REG_STATUS, hold_status_idle);
+      end
+      // UPDATE_MAX once B's channel 63 has been decided, before C's first
+      // update
+      4: begin
+        wait_cycles(150);
+        apb_read(REG_UPDATE_MAX, hold_update_max);
+      end
+      // C is one frame long, D two again
+      6: begin
+        apb_write(REG_INT_FRAMES, 32'd1);
+        model_int_frames = 1;
+      end
+      7: begin
+        apb_write(REG_INT_FRAMES, 32'd2);
+        model_int_frames = 2;
+      end
+      // The clear after the last beat of an integration, before the decision
+      // of its channel 63 and after the next integration's first beat
+      5: begin
+        wait_cycles(60);
+        hold_write(CTRL_ENABLE);
+      end
+      default: ;
+    endcase
+    hold_actions--;
+  endtask
+
+  task automatic hold_fork(int action);
+    hold_actions++;
+    fork
+      hold_action(action);
+    join_none
+  endtask
+
+  // Test 1: HOLD set and cleared in mid-workload over five integrations of
+  // two frames. Content channels 0, 1, 62 and 63 carry a new pattern in each
+  // integration, and every other channel zero bursts.
+  //   A: delivered.
+  //   B: HOLD set in frame 0 and cleared in frame 1, so every broadcast is
+  //      dropped, channel 63's too, which is decided after C has begun.
+  //   C: one frame, begins after the clear and is delivered. Its first beat
+  //      comes one cycle after B's last, and channel 0 is sent one beat a
+  //      cycle, so that it ends, and is missed, 64 cycles after B's channel
+  //      63, which must still be dropped on B's hold.
+  //   D: HOLD set in frame 1 after channels 0 and 1 were decided, so they are
+  //      delivered and 62 and 63 dropped; cleared after D's last beat,
+  //      before channel 63's decision and after E's first beat.
+  //   E: began with HOLD set, so every broadcast is dropped.
+  // Then channels 0 and 1 of a sixth integration show D's weights.
+  task automatic hold_workload(output int patterns [6]);
+    int base = 10 + 4 * (seed % 20);
+    logic [31:0] value;
+    // B and E, which are dropped, have saturated weights that must not count
+    for (int i = 0; i < 6; i++) begin
+      patterns[i] = base + 4 * i;
+      while ((i == 1 || i == 4) && hold_saturated(patterns[i]) == 0) patterns[i]++;
+      base = patterns[i] - 4 * i;
+    end
+    apb_write(REG_INT_FRAMES, 32'd2);
+    model_int_frames = 2;
+    hold_write(CTRL_ENABLE);
+    model_enabled = 1'b1;
+    repeat (model_start_gap + 8) drive_idle();
+    for (int integration = 0; integration < 6; integration++) begin
+      for (int frame = 0; frame < (integration == 2 ? 1 : 2); frame++) begin
+        for (int channel = 0; channel < 64; channel++) begin
+          if (integration == 5 && channel == 2) break;
+          case ({integration[3:0], frame[3:0], channel[7:0]})
+            {4'd1, 4'd0, 8'd8}:  hold_fork(0);
+            {4'd1, 4'd0, 8'd20}: hold_fork(1);
+            {4'd1, 4'd1, 8'd1}:  hold_fork(3);
+            {4'd1, 4'd1, 8'd30}: hold_fork(2);
+            {4'd1, 4'd1, 8'd40}: hold_fork(6);
+            {4'd2, 4'd0, 8'd1}:  hold_fork(4);
+            {4'd2, 4'd0, 8'd30}: hold_fork(7);
+            {4'd3, 4'd1, 8'd40}: hold_fork(1);
+            {4'd4, 4'd0, 8'd0}:  hold_fork(5);
+            default: ;
+          endcase
+          if (integration == 2 && channel == 0)
+            for (int beat = 0; beat < 64; beat++) drive_model_beat(patterns[integration]);
+          else if (hold_content(channel)) drive_bursts(patterns[integration], 1);
+          else drive_zero_burst();
+        end
+        if (integration == 5) break;
+      end
+    end
+    while (hold_actions > 0) drive_idle();
+    repeat (HOLD_DECISION + HOLD_UPDATE + 200) drive_idle();
+    check_stream_drained("hold workload");
+    check(hold_pending.size() == 0 && hold_open.size() == 0,
+          $sformatf("hold workload: %0d broadcasts undecided, %0d open", hold_pending.size(),
+                    hold_open.size()));
+
+    // The plan above, as the model judged it from the PREADY edges
+    check(hold_delivered[0] == 2 && hold_delivered[1] == 3 && hold_dropped[0] == 2 && hold_dropped[1] == 2,
+          $sformatf("hold workload: channels 0 and 1 delivered %0d and %0d times, dropped %0d and %0d, expected 2 and 3, 2 and 2",
+                    hold_delivered[0], hold_delivered[1], hold_dropped[0], hold_dropped[1]));
+    check(hold_delivered[62] == 2 && hold_delivered[63] == 2 && hold_dropped[62] == 3 && hold_dropped[63] == 3,
+          $sformatf("hold workload: channels 62 and 63 delivered %0d and %0d times, dropped %0d and %0d, expected 2 and 3",
+                    hold_delivered[62], hold_delivered[63], hold_dropped[62], hold_dropped[63]));
+    check(hold_status_busy[3] === 1'b1,
+          $sformatf("STATUS 0x%08h while the solver works on a channel under HOLD, SOLVER_BUSY clear",
+                    hold_status_busy));
+    check(hold_status_idle[3] === 1'b0,
+          $sformatf("STATUS 0x%08h after a dropped broadcast ended, SOLVER_BUSY set", hold_status_idle));
+    check(hold_update_max === 32'h0,
+          $sformatf("UPDATE_MAX 0x%08h after only dropped broadcasts, expected 0", hold_update_max));
+
+    // Counters: failed solves of dropped broadcasts count, saturated weights
+    // of dropped ones do not
+    $display("hold: workload patterns %0d %0d %0d %0d %0d, %0d saturated weights dropped in B and E",
+             patterns[0], patterns[1], patterns[2], patterns[3], patterns[4],
+             hold_saturated(patterns[1]) + hold_saturated(patterns[4]));
+    check_register(REG_SOLVE_FAIL, 32'(expected_solve_fail), "hold workload");
+    check_register(REG_SOLVE_MISS, 32'(expected_solve_miss), "hold workload");
+    check_register(REG_INTEGRATIONS, 32'(expected_integrations), "hold workload");
+    check_register(REG_WEIGHT_SAT, 32'(expected_weight_sat), "hold workload");
+    check_register(REG_OUT_SAT, 32'(expected_out_sat), "hold workload");
+    apb_read(REG_UPDATE_MAX, value);
+    check(value[15:0] > 0 && value[15:0] <= UPDATE_LIMIT,
+          $sformatf("hold workload: UPDATE_MAX %0d outside 1 to %0d", value[15:0], UPDATE_LIMIT));
+    check(expected_integrations == 5, $sformatf("hold workload: %0d integrations", expected_integrations));
+
+    // Weights read back: D's in channels 0 and 1, C's in 62 and 63
+    check_weights_of(0, patterns[3], "hold workload");
+    check_weights_of(1, patterns[3], "hold workload");
+    check_weights_of(62, patterns[2], "hold workload");
+    check_weights_of(63, patterns[2], "hold workload");
+  endtask
+
+  // Tests 2 and 3: one broadcast of channel 0 per trial, after a restart,
+  // with a CTRL write timed against its decision cycle (set) or against its
+  // integration's first beat (clear). The outcome is judged from the PREADY
+  // edge of the write, the weights are read back once HOLD_UPDATE cycles
+  // have passed after the decision, and every partition must show the same
+  // outcome.
+  typedef enum int {SWEEP_SET, SWEEP_CLEAR, SWEEP_UPDATE, SWEEP_PULSE} sweep_kind_t;
+
+  real sweep_length_ns = 0.0;
+  int  sweep_outcomes [4][3];
+  int  sweep_bins [int];
+  int  sweep_phases [4];
+  int  sweep_pattern = 0;
+
+  // The write starts on the falling pclk edge at at_ns, so that its PREADY
+  // edge comes about sweep_length_ns later
+  task automatic sweep_write(real at_ns, logic [31:0] ctrl, real then_ns, logic [31:0] after);
+    while ($realtime + PCLK_PERIOD < at_ns - 0.01) @(negedge pclk);
+    hold_write(ctrl);
+    if (then_ns > 0.0) begin
+      while ($realtime + PCLK_PERIOD < then_ns) @(negedge pclk);
+      hold_write(after);
+    end
+    hold_actions--;
+  endtask
+
+  task automatic sweep_trial(sweep_kind_t kind, int offset, int second);
+    int            old_pattern = weight_pattern[0];
+    int            new_pattern;
+    int            idle = model_start_gap + 8;
+    real           write_ns;
+    real           start_ns;
+    real           decision_ns;
+    real           target_ns;
+    real           edge_ns;
+    int            old_seen = 0;
+    int            new_seen = 0;
+    int            compared = 0;
+    hold_outcome_t outcome;
+    logic [31:0]   value;
+    string         where;
+
+    // HOLD before the trial: clear for a set, set for a clear
+    if (kind == SWEEP_CLEAR) hold_write(CTRL_ENABLE | CTRL_HOLD);
+    sweep_pattern += 4;
+    new_pattern = sweep_pattern;
+    // A few clk cycles more, so that the falling pclk edge of the write meets
+    // the stream at another phase of clk than in the trial before
+    repeat (1 + random_range(0, 4)) @(negedge clk);
+    // The write starts on a falling pclk edge, and the stream is placed so
+    // that its deciding cycle comes offset cycles before the expected PREADY
+    // edge. The PREADY edge is then at any phase of clk, and each offset
+    // meets its own cycle.
+    // The bridge takes the write only once the acknowledge of the write
+    // before it has fallen, so a clear keeps its distance from the set
+    write_ns = $realtime + (idle + 64 + (offset > 0 ? offset : 0)
+                            + (kind == SWEEP_CLEAR ? 4 : 256 + HOLD_DECISION)) * clk_period
+             - sweep_length_ns;
+    write_ns = PCLK_START + PCLK_PERIOD * $ceil((write_ns - PCLK_START) / PCLK_PERIOD);
+    target_ns = write_ns + sweep_length_ns - offset * clk_period;
+    idle = $rtoi((target_ns - $realtime - clk_half) / clk_period + 0.5)
+         - (kind == SWEEP_CLEAR ? 4 : 256 + HOLD_DECISION);
+    start_ns    = $realtime + (idle + 4) * clk_period + clk_half;
+    decision_ns = $realtime + (idle + 256) * clk_period + clk_half + HOLD_DECISION * clk_period;
+    target_ns   = kind == SWEEP_CLEAR ? start_ns + offset * clk_period
+                                      : decision_ns + offset * clk_period;
+    check(idle >= model_start_gap + 1, $sformatf("sweep trial with %0d idle cycles", idle));
+    hold_actions++;
+    fork
+      sweep_write(write_ns,
+                  kind == SWEEP_CLEAR ? CTRL_ENABLE : CTRL_ENABLE | CTRL_HOLD,
+                  second > 0 ? write_ns + second * clk_period : 0.0,
+                  CTRL_ENABLE);
+    join_none
+    repeat (idle) drive_idle();
+    drive_bursts(new_pattern, 1);
+    while (hold_actions > 0 || $realtime < decision_ns + HOLD_UPDATE * clk_period
+           || hold_pending.size() > 0) drive_idle();
+    edge_ns = hold_edge_ns[second > 0 ? hold_edge_ns.size() - 2 : hold_edge_ns.size() - 1];
+    where = $sformatf("hold %s trial, PREADY %0.2f clk cycles after the %s", kind.name(),
+                      (edge_ns - (kind == SWEEP_CLEAR ? start_ns : decision_ns)) / clk_period,
+                      kind == SWEEP_CLEAR ? "first beat" : "decision cycle");
+    outcome = hold_outcome(start_ns, decision_ns);
+
+    // Weights of channel 0 that differ between the patterns, in two
+    // partitions, each read after the update bound
+    for (int position = 0; position < 4; position++) begin
+      int          partition = ((position + offset) % 4 + 4) % 4;
+      int          element = 4 * partition + position / 2;
+      int          k = pattern_lane(new_pattern, 0, element);
+      logic [23:0] old_weight = pattern_weight(old_pattern, 0, element, k);
+      logic [23:0] new_weight = pattern_weight(new_pattern, 0, element, k);
+      if (old_weight == new_weight) begin
+        k = pattern_lane(old_pattern, 0, element);
+        old_weight = pattern_weight(old_pattern, 0, element, k);
+        new_weight = pattern_weight(new_pattern, 0, element, k);
+      end
+      if (old_weight == new_weight) continue;
+      read_weight(1024 * partition + 4 * (element % 4) + k, value);
+      check(apb_setup_ns > decision_ns + HOLD_UPDATE * clk_period, "readback before the update bound");
+      compared++;
+      if (value === {8'h0, old_weight}) old_seen++;
+      else if (value === {8'h0, new_weight}) new_seen++;
+      else fail($sformatf("%s: weight reads 0x%06h, expected 0x%06h (held) or 0x%06h (new)", where,
+                          value, old_weight, new_weight));
+    end
+    check(compared > 0, $sformatf("%s: no weight tells the patterns apart", where));
+    check(old_seen == 0 || new_seen == 0,
+          $sformatf("%s: %0d partitions kept the old weights and %0d took the new", where,
+                    old_seen, new_seen));
+    case (outcome)
+      HOLD_DELIVER: check(new_seen > 0, $sformatf("%s: broadcast dropped, expected delivered", where));
+      HOLD_DROP:    check(old_seen > 0, $sformatf("%s: broadcast delivered, expected dropped", where));
+      default: ;
+    endcase
+    sweep_outcomes[kind][outcome]++;
+    if (outcome == HOLD_EITHER) begin
+      hold_broadcast_t broadcast;
+      check(hold_open.size() == 1, $sformatf("%s: %0d open broadcasts", where, hold_open.size()));
+      broadcast = hold_open.pop_front();
+      hold_apply(broadcast, new_seen > 0);
+      // Clock phase of the PREADY edge against clk, by quarters
+      sweep_phases[int'($floor((edge_ns - clk_half) / clk_period * 4.0)) % 4]++;
+    end
+    if (kind == SWEEP_SET || kind == SWEEP_CLEAR) begin
+      int bin;
+      bin = $rtoi($floor((edge_ns - (kind == SWEEP_CLEAR ? start_ns : decision_ns)) / clk_period));
+      sweep_bins[1000 * int'(kind) + bin] = sweep_bins.exists(1000 * int'(kind) + bin)
+                                            ? sweep_bins[1000 * int'(kind) + bin] + 1 : 1;
+    end
+    if (kind == SWEEP_SET) hold_write(CTRL_ENABLE);
+  endtask
+
+  task automatic hold_sweeps();
+    logic [31:0] rdata;
+    apb_status_t status;
+    real         lengths = 0.0;
+    int          missing = 0;
+    // The time from a write's start on a falling pclk edge to its PREADY
+    // edge, averaged over a few writes
+    for (int trial = 0; trial < 4; trial++) begin
+      real started;
+      @(negedge pclk);
+      started = $realtime + PCLK_PERIOD;
+      hold_write(CTRL_ENABLE);
+      lengths += apb_ready_ns - started;
+      repeat (trial + 1) @(negedge clk);
+    end
+    sweep_length_ns = lengths / 4.0;
+    $display("hold: a CTRL write takes %0.1f ns to PREADY", sweep_length_ns);
+    sweep_pattern = 2 * (seed % 25) + 7;
+    apb_write(REG_INT_FRAMES, 32'd1);
+    model_int_frames = 1;
+
+    // The PREADY edge of the set from 6 cycles before to 14 after the
+    // decision cycle, at every cycle offset, twice at other phases
+    for (int pass = 0; pass < 2; pass++)
+      for (int offset = -4; offset <= 14; offset++) sweep_trial(SWEEP_SET, offset, 0);
+    // Sets through the update that follows a delivered broadcast, each
+    // cleared again during the update
+    for (int offset = 12; offset <= 162; offset += 30) sweep_trial(SWEEP_UPDATE, offset, 12);
+    // HOLD set after the channel's last beat and cleared again before its
+    // decision cycle, which must drop the broadcast
+    for (int offset = -165; offset <= -65; offset += 50) sweep_trial(SWEEP_PULSE, offset, 30);
+    // The integration's first beat against the clear
+    for (int offset = -6; offset <= 12; offset++) sweep_trial(SWEEP_CLEAR, offset, 0);
+    // The write's own time to PREADY moves with the phase of the clocks, so
+    // offsets that the sweeps above missed are tried again, up to twelve
+    // times, aiming up to two cycles to either side
+    for (int kind = 0; kind < 2; kind++)
+      for (int bin = -2; bin <= 10; bin++)
+        for (int attempt = 0; attempt < 12 && !sweep_bins.exists(1000 * kind + bin); attempt++)
+          sweep_trial(sweep_kind_t'(kind), bin + 2 - attempt % 5, 0);
+
+    $display("hold: set trials %0d delivered, %0d dropped, %0d in the window; update trials %0d delivered; clear trials %0d delivered, %0d dropped, %0d in the window",
+             sweep_outcomes[SWEEP_SET][HOLD_DELIVER], sweep_outcomes[SWEEP_SET][HOLD_DROP],
+             sweep_outcomes[SWEEP_SET][HOLD_EITHER], sweep_outcomes[SWEEP_UPDATE][HOLD_DELIVER],
+             sweep_outcomes[SWEEP_CLEAR][HOLD_DELIVER], sweep_outcomes[SWEEP_CLEAR][HOLD_DROP],
+             sweep_outcomes[SWEEP_CLEAR][HOLD_EITHER]);
+    $display("hold: PREADY edges in the window by quarter of a clk cycle: %0d %0d %0d %0d",
+             sweep_phases[0], sweep_phases[1], sweep_phases[2], sweep_phases[3]);
+    check(sweep_outcomes[SWEEP_UPDATE][HOLD_DELIVER] == 6,
+          "a set during the update did not leave the broadcast delivered");
+    check(sweep_outcomes[SWEEP_PULSE][HOLD_DROP] == 3,
+          "a HOLD pulse between a channel's last beat and its decision did not count as held");
+    foreach (sweep_outcomes[kind]) begin
+      if (kind == SWEEP_UPDATE || kind == SWEEP_PULSE) continue;
+      check(sweep_outcomes[kind][HOLD_DELIVER] > 0 && sweep_outcomes[kind][HOLD_DROP] > 0
+            && sweep_outcomes[kind][HOLD_EITHER] > 0,
+            $sformatf("%s trials did not reach both sides and the window", sweep_kind_t'(kind)));
+    end
+    // Every whole-cycle offset of the PREADY edge from 2 cycles before the
+    // deciding cycle to 10 after it
+    for (int kind = 0; kind < 2; kind++)
+      for (int bin = -2; bin <= 10; bin++)
+        if (!sweep_bins.exists(1000 * kind + bin)) missing++;
+    for (int kind = 0; kind < 2; kind++) begin
+      string text = "";
+      for (int bin = -8; bin <= 16; bin++)
+        text = {text, $sformatf(" %0d", sweep_bins.exists(1000 * kind + bin) ? sweep_bins[1000 * kind + bin] : 0)};
+      $display("hold: %s trials by whole cycles of the PREADY edge from -8 to 16:%s",
+               kind == 0 ? "set" : "clear", text);
+    end
+    check(missing == 0, $sformatf("%0d cycle offsets of the PREADY edge not reached", missing));
+    check((sweep_phases[0] > 0) + (sweep_phases[1] > 0) + (sweep_phases[2] > 0) + (sweep_phases[3] > 0) >= 3,
+          "PREADY edges in the window at fewer than three phases of clk");
+    check_register(REG_SOLVE_FAIL, 32'(expected_solve_fail), "hold sweeps");
+    check_register(REG_SOLVE_MISS, 32'(expected_solve_miss), "hold sweeps");
+    check_register(REG_WEIGHT_SAT, 32'(expected_weight_sat), "hold sweeps");
+  endtask
+
+  // Test 4: HOLD reads back, is kept through presetn alone and acts after
+  // it, and is cleared by rst_n
+  task automatic hold_resets();
+    logic [31:0] value;
+    int          pattern = weight_pattern[0];
+    int          dropped = hold_dropped[0];
+    for (int ctrl = 0; ctrl < 8; ctrl++) begin
+      apb_write(REG_CTRL, 32'(ctrl) | 32'hFFFF_FFF8);
+      check_register(REG_CTRL, 32'(ctrl) & CTRL_BITS, "CTRL written with HOLD");
+    end
+    // ENABLE was cleared and set again, so the count waits for a start gap
+    model_counting = 1'b0;
+    hold_value = 1'b0;
+    hold_write(CTRL_ENABLE);
+    hold_write(CTRL_ENABLE | CTRL_HOLD);
+    fork apb_reset($realtime + 30.0, RESET_NS); join_none
+    wait_pulses(0, apb_pulses + 1);
+    repeat (4) @(negedge pclk);
+    check_register(REG_CTRL, CTRL_ENABLE | CTRL_HOLD, "after presetn alone");
+    // Still held: a broadcast of channel 0 is dropped
+    repeat (model_start_gap + 8) drive_idle();
+    drive_bursts(sweep_pattern + 4, 1);
+    repeat (HOLD_DECISION + HOLD_UPDATE + 40) drive_idle();
+    check(hold_dropped[0] == dropped + 1 && weight_pattern[0] == pattern,
+          "the model did not drop the burst after presetn");
+    check_weights_of(0, pattern, "HOLD after presetn");
+    core_reset($realtime + 5.0, RESET_NS);
+    repeat (12) @(negedge pclk);
+    check_register(REG_CTRL, 32'h0, "after rst_n");
+    model_enabled = 1'b0;
+    // HOLD is 0 after rst_n: with ENABLE alone, channel 0 is updated
+    configure(REG_CTRL, CTRL_ENABLE);
+    drive_bursts(sweep_pattern + 8, 1);
+    repeat (HOLD_DECISION + HOLD_UPDATE + 40) drive_idle();
+    check(hold_delivered[0] == 1, "the model did not deliver the burst after rst_n");
+    check_weights_of(0, sweep_pattern + 8, "after rst_n");
+  endtask
+
+  task automatic run_hold();
+    logic [31:0] value;
+    int          patterns [6];
+    // The model's case first
+    if (HOLD_BUILT) begin
+      run_case("hold");
+      if (!completed) return;
+      completed = 1'b0;
+      check_stream_drained("hold case");
+      reset_both_at($realtime + 5.0, RESET_NS);
+      repeat (12) @(negedge pclk);
+    end
+    watchdog_ns = $realtime + 3.0e6;
+    if (!HOLD_BUILT) begin
+      apb_write(REG_CTRL, CTRL_HOLD);
+      check_register(REG_CTRL, 32'h0, "HOLD written where it is not built");
+      completed = 1'b1;
+      return;
+    end
+    hold_tracking = 1'b1;
+    hold_workload(patterns);
+    hold_sweeps();
+    hold_resets();
+    check_stream_drained("hold runs");
+    completed = monitor_compared > 0;
+  endtask
+
+  // ==========================================================================
   // Run
   // ==========================================================================
   initial begin
@@ -2219,6 +2830,18 @@
     initial_reset();
     case (test_name)
       "workload", "int2", "overrun", "singular", "restart", "toggle": run_case(test_name);
+      // The restart and toggle cases in one run, with both resets between
+      "restart_toggle": begin
+        run_case("restart");
+        if (completed) begin
+          completed = 1'b0;
+          check_stream_drained("restart case");
+          reset_both_at($realtime + 5.0, RESET_NS);
+          repeat (12) @(negedge pclk);
+          run_case("toggle");
+        end
+      end
+      "hold":       run_hold();
       "registers", "start_gap": begin
         if (test_name == "registers") run_registers();
         run_start_gap();
