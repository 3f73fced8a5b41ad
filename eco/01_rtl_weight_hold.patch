diff -ru a/rtl/rfi_apb_regs.sv b/rtl/rfi_apb_regs.sv
--- a/rtl/rfi_apb_regs.sv
+++ b/rtl/rfi_apb_regs.sv
@@ -17,6 +17,7 @@
 
   output logic            cfg_enable,
   output logic            cfg_bypass,
+  output logic            cfg_hold,
   output logic [9:0]      cfg_int_frames,
   output logic [31:0]     cfg_diag_load,
   output logic [15:0]     cfg_start_gap,
@@ -181,9 +182,11 @@
     if (!rst_n) begin
       cfg_enable <= 1'b0;
       cfg_bypass <= 1'b0;
+      cfg_hold   <= 1'b0;
     end else begin
       cfg_enable <= req_wdata[0];
       cfg_bypass <= req_wdata[1];
+      cfg_hold   <= req_wdata[2];
     end
   end
 
@@ -304,7 +307,7 @@
   always_comb begin
     case (index)
       ID:           read_value = BLOCK_ID;
-      CTRL:         read_value = {30'd0, cfg_bypass, cfg_enable};
+      CTRL:         read_value = {29'd0, cfg_hold, cfg_bypass, cfg_enable};
       INT_FRAMES:   read_value = {22'd0, cfg_int_frames};
       DIAG_LOAD:    read_value = cfg_diag_load;
       START_GAP:    read_value = {16'd0, cfg_start_gap};
diff -ru a/rtl/rfi_sequencer.sv b/rtl/rfi_sequencer.sv
--- a/rtl/rfi_sequencer.sv
+++ b/rtl/rfi_sequencer.sv
@@ -12,6 +12,7 @@
   input  logic        in_valid,
 
   input  logic        cfg_enable,
+  input  logic        cfg_hold,
   input  logic [9:0]  cfg_int_frames,
   input  logic [15:0] cfg_start_gap,
   input  logic [31:0] cfg_diag_load,
@@ -20,6 +21,8 @@
   input  logic        inv_valid,
   input  logic        wgt_done,
 
+  output logic        bcast_valid,
+
   output logic        tag_valid,
   output logic        tag_first,
   output logic        tag_last,
@@ -217,7 +220,7 @@
 
   assign stamp_end_load    = beat_last & beat_int_last;
   assign stamp_solver_load = handover;
-  assign stamp_former_load = inv_valid & ~inv_valid_last;
+  assign stamp_former_load = bcast_valid & ~inv_valid_last;
 
   rfi_clock_gate u_stamp_end_gate (
     .clk         (clk),
@@ -280,4 +283,34 @@
     end
   end
 
+  // Weight hold
+  // A set HOLD marks the integration in progress, and the mark follows each
+  // channel to its broadcast as the time stamps do, because channel 63's
+  // broadcast leaves after the next integration has begun. The decision is
+  // taken at the broadcast's first beat and kept for the whole broadcast.
+  logic held_int;
+  logic held_end;
+  logic held_solver;
+  logic deliver_kept;
+  logic bcast_first;
+  logic deliver;
+
+  assign bcast_first = inv_valid & ~inv_valid_last;
+  assign deliver     = bcast_first ? ~(held_solver | cfg_hold) : deliver_kept;
+  assign bcast_valid = inv_valid & deliver;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      held_int     <= 1'b0;
+      held_end     <= 1'b0;
+      held_solver  <= 1'b0;
+      deliver_kept <= 1'b0;
+    end else begin
+      held_int     <= (held_int & ~int_begin) | cfg_hold;
+      held_end     <= (stamp_end_load ? held_int : held_end) | cfg_hold;
+      held_solver  <= (stamp_solver_load ? held_end : held_solver) | cfg_hold;
+      deliver_kept <= deliver;
+    end
+  end
+
 endmodule
diff -ru a/rtl/vsetin_rfi.sv b/rtl/vsetin_rfi.sv
--- a/rtl/vsetin_rfi.sv
+++ b/rtl/vsetin_rfi.sv
@@ -58,6 +58,7 @@
   logic             tag_int_last;
 
   logic             solver_inv_valid;
+  logic             bcast_valid;
   logic [5:0]       solver_inv_channel;
   logic [63:0]      solver_inv_data;
   logic             solver_inv_ok;
@@ -88,7 +89,7 @@
     .tag_channel   (tag_channel),
     .tag_int_first (tag_int_first),
     .tag_int_last  (tag_int_last),
-    .bcast_valid   (solver_inv_valid),
+    .bcast_valid   (bcast_valid),
     .bcast_channel (solver_inv_channel),
     .bcast_data    (solver_inv_data),
     .bcast_ok      (solver_inv_ok),
@@ -111,6 +112,7 @@
   // ==========================================================================
   logic        cfg_enable;
   logic        cfg_bypass;
+  logic        cfg_hold;
   logic [9:0]  cfg_int_frames;
   logic [31:0] cfg_diag_load;
   logic [15:0] cfg_start_gap;
@@ -130,12 +132,14 @@
     .scan_en        (scan_en),
     .in_valid       (in_valid),
     .cfg_enable     (cfg_enable),
+    .cfg_hold       (cfg_hold),
     .cfg_int_frames (cfg_int_frames),
     .cfg_start_gap  (cfg_start_gap),
     .cfg_diag_load  (cfg_diag_load),
     .handover       (handover),
     .inv_valid      (solver_inv_valid),
     .wgt_done       (wgt_done[0]),
+    .bcast_valid    (bcast_valid),
     .tag_valid      (tag_valid),
     .tag_first      (tag_first),
     .tag_last       (tag_last),
@@ -397,6 +401,7 @@
     .err             (core_err),
     .cfg_enable      (cfg_enable),
     .cfg_bypass      (cfg_bypass),
+    .cfg_hold        (cfg_hold),
     .cfg_int_frames  (cfg_int_frames),
     .cfg_diag_load   (cfg_diag_load),
     .cfg_start_gap   (cfg_start_gap),
