Replay credit reserve: CTRL bit 8 and the optical-side grant condition.

diff -ru a/rtl/rta.sv b/rtl/rta.sv
--- a/rtl/rta.sv
+++ b/rtl/rta.sv
@@ -145,6 +145,7 @@
 
   // registers
   logic [7:0]   ctrl_timeout;
+  logic         ctrl_reserve;
   side_events_t host_events;
   side_events_t opt_events;
   logic [5:0]   tx_host_unacked;
@@ -178,6 +179,7 @@
     .rst          (rst_core),
     .scan_en      (scan_en),
     .timeout      (ctrl_timeout),
+    .reserve      (1'b0),
     .control      (tx_host_control),
     .far_info     (host_far_info),
     .ack_state    (host_ack_state),
@@ -276,6 +278,7 @@
     .rst          (rst_core),
     .scan_en      (scan_en),
     .timeout      (ctrl_timeout),
+    .reserve      (ctrl_reserve),
     .control      (tx_opt_control),
     .far_info     (opt_far_info),
     .ack_state    (opt_ack_state),
@@ -430,7 +433,8 @@
     .tx_opt_unacked  (tx_opt_unacked),
     .host_events     (host_events),
     .opt_events      (opt_events),
-    .ctrl_timeout    (ctrl_timeout)
+    .ctrl_timeout    (ctrl_timeout),
+    .ctrl_reserve    (ctrl_reserve)
   );
 
 endmodule
diff -ru a/rtl/rta_regs.sv b/rtl/rta_regs.sv
--- a/rtl/rta_regs.sv
+++ b/rtl/rta_regs.sv
@@ -41,7 +41,8 @@
   input  side_events_t opt_events,
 
   // ---------------------------------------------------------------- control, clk_cfg
-  output logic [7:0]   ctrl_timeout
+  output logic [7:0]   ctrl_timeout,
+  output logic         ctrl_reserve
 );
 
   // ==========================================================================
@@ -157,7 +158,6 @@
   // CTRL and COUNT_CLEAR
   // ==========================================================================
 
-  // CTRL bit 8 (RESERVE) has no flop in this revision and reads zero.
   always_ff @(posedge clk_cfg) begin
     if (rst_cfg) begin
       ctrl_timeout <= TIMEOUT_INIT;
@@ -166,6 +166,14 @@
     end
   end
 
+  always_ff @(posedge clk_cfg) begin
+    if (rst_cfg) begin
+      ctrl_reserve <= 1'b0;
+    end else if (perform && aw_word == WORD_CTRL && w_strb[1]) begin
+      ctrl_reserve <= w_data[8];
+    end
+  end
+
   // The clear is decoded from the held write, so it zeroes the counters at
   // both clk_core edges of the clk_cfg cycle that performs the write.
   assign clear_hit   = perform & (aw_word == WORD_CLEAR);
@@ -229,6 +237,7 @@
       end
       WORD_CTRL: begin
         read_value[7:0] = ctrl_timeout;
+        read_value[8]   = ctrl_reserve;
       end
       WORD_STATUS: begin
         read_value[1:0]   = host_hop;
diff -ru a/rtl/rta_tx.sv b/rtl/rta_tx.sv
--- a/rtl/rta_tx.sv
+++ b/rtl/rta_tx.sv
@@ -12,6 +12,7 @@
   input  logic                 scan_en,
 
   input  logic [7:0]           timeout,
+  input  logic                 reserve,
   input  tx_control_t          control,
   input  far_info_t            far_info,
   input  ack_state_t           ack_state,
@@ -117,6 +118,7 @@
     .rst           (rst),
     .far_valid     (far_info.valid),
     .far_limit_in  (far_info.limit),
+    .reserve       (reserve),
     .hold          (control.hold),
     .replay_active (replay_active),
     .window_open   (window_open),
diff -ru a/rtl/rta_tx_arbiter.sv b/rtl/rta_tx_arbiter.sv
--- a/rtl/rta_tx_arbiter.sv
+++ b/rtl/rta_tx_arbiter.sv
@@ -10,6 +10,7 @@
 
   input  logic       far_valid,
   input  logic [7:0] far_limit_in,
+  input  logic       reserve,
   input  logic       hold,
   input  logic       replay_active,
   input  logic       window_open,
@@ -40,9 +41,12 @@
   logic [7:0] spent;
   logic [7:0] spent_next;
   logic       credit_ok;
+  logic       reserve_ok;
 
-  assign limit_now = far_valid ? far_limit_in : far_limit;
-  assign credit_ok = limit_now != spent;
+  // With the reserve on, a new flit leaves the last credit to a replay.
+  assign limit_now  = far_valid ? far_limit_in : far_limit;
+  assign credit_ok  = limit_now != spent;
+  assign reserve_ok = ~reserve | (limit_now != spent_next);
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -64,7 +68,7 @@
 
   assign may_start      = ready & ~hold;
   assign replay_ok      = replay_active & credit_ok;
-  assign new_ok         = ~replay_active & credit_ok & window_open & flit_waiting;
+  assign new_ok         = ~replay_active & credit_ok & reserve_ok & window_open & flit_waiting;
   assign credit_only_ok = dirty;
 
   assign grant_replay = may_start & replay_ok;
