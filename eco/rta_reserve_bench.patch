Replay credit reserve in the reference model, with the register checks that the ECO revision's testbench needs.

diff -ru a/model/ref_regs.sv b/model/ref_regs.sv
--- a/model/ref_regs.sv
+++ b/model/ref_regs.sv
@@ -27,6 +27,7 @@
   input  logic [31:0]      status,
   input  logic [15:0][31:0] counter,
   output logic [7:0]       timeout,
+  output logic             reserve,
   output logic [15:0]      count_clear
 );
 
@@ -50,6 +51,7 @@
   logic        read_response      = 1'b0;
   logic [31:0] read_value         = '0;
   logic [7:0]  timeout_field      = TIMEOUT_RESET;
+  logic        reserve_field      = 1'b0;
 
   logic        port_open;
   logic        write_now;
@@ -71,13 +73,14 @@
 
   // ---------------------------------------------------------------- register outputs
   assign timeout     = timeout_field;
+  assign reserve     = reserve_field;
   assign count_clear = (write_now && write_word == WORD_COUNT_CLEAR) ? write_data[15:0] & lane_mask[15:0] : 16'h0;
 
   function automatic logic [31:0] read_register(logic [9:0] word);
     if (word == WORD_ID)
       return BLOCK_ID;
     if (word == WORD_CTRL)
-      return {24'h0, timeout_field};
+      return {23'h0, reserve_field, timeout_field};
     if (word == WORD_STATUS)
       return status;
     if (word >= WORD_COUNTER && word < WORD_COUNTER + 10'd16)
@@ -94,6 +97,7 @@
       read_response      <= 1'b0;
       read_value         <= '0;
       timeout_field      <= TIMEOUT_RESET;
+      reserve_field      <= 1'b0;
     end else begin
       if (axil_awvalid && axil_awready) begin
         write_address_held <= 1'b1;
@@ -107,6 +111,8 @@
       if (write_now) begin
         if (write_word == WORD_CTRL && write_strobe[0])
           timeout_field <= write_data[7:0];
+        if (write_word == WORD_CTRL && write_strobe[1])
+          reserve_field <= write_data[8];
         write_address_held <= 1'b0;
         write_data_held    <= 1'b0;
         write_response     <= 1'b1;
diff -ru a/model/rta_ref.sv b/model/rta_ref.sv
--- a/model/rta_ref.sv
+++ b/model/rta_ref.sv
@@ -235,6 +235,7 @@
   logic [1:0][5:0]   unacked_view = '0;
   logic [31:0]       status_view;
   logic [7:0]        timeout;
+  logic              reserve;
   logic [15:0]       count_clear;
 
   // The register block and the core process read each other's registers at
@@ -257,6 +258,7 @@
     .status       (status_view),
     .counter      (counter_view),
     .timeout      (timeout),
+    .reserve      (reserve),
     .count_clear  (count_clear)
   );
 
@@ -351,6 +353,7 @@
   logic [7:0]   unacked       [2];
   logic [7:0]   replay_from   [2];
   logic         replay_active [2];
+  logic         reserve_held  [2];
   grant_t       grant_now     [2];
   logic [7:0]   acked_now     [2];
   logic         expire_now    [2];
@@ -519,12 +522,16 @@
     replay_active[side] = replay_flag[side] && replay_from[side] != next_seq[side];
     buffered            = slot_waiting[other] > 0 || commit_now[other];
 
+    // The reserve keeps the optical side's last credit for a replay.
+    reserve_held[side]  = side == 1 && reserve && credits[side] == 8'd1;
+
     // decision
     grant_now[side] = GRANT_NONE;
     if (hop_up[side] && cycle >= decision_from[side]) begin
       if (replay_active[side] && credits[side] != 8'd0)
         grant_now[side] = GRANT_REPLAY;
-      else if (!replay_active[side] && buffered && credits[side] != 8'd0 && unacked[side] < 8'd32)
+      else if (!replay_active[side] && buffered && credits[side] != 8'd0 && unacked[side] < 8'd32
+               && !reserve_held[side])
         grant_now[side] = GRANT_NEW;
       else if (dirty[side])
         grant_now[side] = GRANT_CREDIT;
diff -ru a/tb/rta_tb_env.sv b/tb/rta_tb_env.sv
--- a/tb/rta_tb_env.sv
+++ b/tb/rta_tb_env.sv
@@ -636,13 +636,22 @@
     axil.write(REG_COUNT_CLEAR, 32'h0000_FFFF);
   endtask
 
+  bit reserve_on = 0;
+
   task automatic set_timeout(logic [7:0] timeout);
     cfg_edge();
-    axil.write(REG_CTRL, {24'h0, timeout});
+    axil.write(REG_CTRL, {23'h0, reserve_on, timeout});
     far_control[HOST].timeout = timeout;
     far_control[OPT].timeout  = timeout;
   endtask
 
+  // CTRL.RESERVE through byte lane 1 alone, so TIMEOUT stays
+  task automatic set_reserve(bit on);
+    cfg_edge();
+    axil.write(REG_CTRL, on ? CTRL_RESERVE : 32'h0, 4'b0010);
+    reserve_on = on;
+  endtask
+
   // Counters after clean traffic: every kept flit forwarded, no error event.
   task automatic check_clean_counters(logic [31:0] host_kept, logic [31:0] opt_kept);
     expect_counter(0,  host_kept, "host flits kept");
@@ -1522,8 +1531,9 @@
     join
 
     link_init_after_reset(requests, peers, 0, in_flight);
-    if (!write_access && value != 32'h0000_0055)
-      fail($sformatf("CTRL reads %h after the core reset, 00000055 expected", value));
+    if (!write_access && value != {23'h0, reserve_on, 8'h55})
+      fail($sformatf("CTRL reads %h after the core reset, %h expected", value, {23'h0, reserve_on, 8'h55}));
+    if (write_access) reserve_on = 0;
     for (int side = 0; side < 2; side++) begin
       far_control[side].allow_gap     = 0;
       manager_control[side].hold_done = 0;
@@ -1610,6 +1620,7 @@
       if (value == 0 && index % 8 != 6)
         fail($sformatf("COUNTER%0d is zero before the core reset", index));
     end
+    set_reserve(1);
     core_reset(0, in_flight);
     if (!in_flight) fail("no flit in flight toward the adapter at the core reset");
     core_cycles(1000);
@@ -1657,14 +1668,17 @@
     logic [31:0] kept_before;
     logic [31:0] kept_after;
     set_timeout(8'h40);
+    set_reserve(1);
     send_unlimited();
     core_cycles(500);
     read_counter(0, kept_before);
     cfg_reset(0, CTRL_RESET);
+    reserve_on = 0;
     far_control[HOST].timeout = 8'd31;
     far_control[OPT].timeout  = 8'd31;
     core_cycles(300);
-    cfg_reset(1, 32'h0000_0022);
+    cfg_reset(1, 32'h0000_0122);
+    reserve_on = 1;
     read_counter(0, kept_after);
     if (kept_after < kept_before) fail("a register reset changed the counters");
     core_cycles(500);
@@ -1747,20 +1761,25 @@
     axil.read_expect(12'h003, ID_VALUE, "ID at a byte address");
     axil.read_expect(12'h006, CTRL_RESET, "CTRL at a byte address");
 
-    // CTRL fields, strobes and the order of address and data
+    // CTRL fields, strobes and the order of address and data. RESERVE
+    // takes lane 1 alone, whatever bit 8 of the data is in other writes.
     axil.write(REG_CTRL, 32'hFFFF_FFFF);
-    axil.read_expect(REG_CTRL, 32'h0000_00FF, "CTRL after all ones");
+    axil.read_expect(REG_CTRL, 32'h0000_01FF, "CTRL after all ones");
     axil.write(REG_CTRL, 32'h1234_5678, 4'b0001);
-    axil.read_expect(REG_CTRL, 32'h0000_0078, "CTRL after a byte-0 write");
+    axil.read_expect(REG_CTRL, 32'h0000_0178, "CTRL after a byte-0 write");
+    axil.write(REG_CTRL, 32'h0000_00FF, 4'b0010);
+    axil.read_expect(REG_CTRL, 32'h0000_0078, "CTRL after a byte-1 write of 0");
+    axil.write(REG_CTRL, 32'hFFFF_FF78, 4'b1101);
+    axil.write(REG_CTRL, 32'h0000_0111, 4'b0000);
+    axil.read_expect(REG_CTRL, 32'h0000_0078, "CTRL after writes without lane 1");
     axil.write(REG_CTRL, 32'h0000_0100, 4'b0010);
-    axil.write(REG_CTRL, 32'h0000_0011, 4'b0000);
-    axil.read_expect(REG_CTRL, 32'h0000_0078, "CTRL after writes without its field");
-    axil.write(REG_CTRL, 32'h0000_0021, 4'hF, 3);
-    axil.read_expect(REG_CTRL, 32'h0000_0021, "CTRL, address first");
+    axil.read_expect(REG_CTRL, 32'h0000_0178, "CTRL after a byte-1 write of RESERVE");
+    axil.write(REG_CTRL, 32'h0000_0121, 4'hF, 3);
+    axil.read_expect(REG_CTRL, 32'h0000_0121, "CTRL, address first");
     axil.write(REG_CTRL, 32'h0000_0022, 4'hF, -3);
     axil.read_expect(REG_CTRL, 32'h0000_0022, "CTRL, data first");
-    axil.write(12'h005, 32'h0000_0023, 4'hF, 1);
-    axil.read_expect(REG_CTRL, 32'h0000_0023, "CTRL at a byte address");
+    axil.write(12'h005, 32'h0000_0123, 4'hF, 1);
+    axil.read_expect(REG_CTRL, 32'h0000_0123, "CTRL at a byte address");
 
     // read-only and unmapped words ignore writes
     axil.write(REG_ID, 32'h0);
@@ -1774,7 +1793,7 @@
 
     // read and write of one register at one edge: the read sees the old value
     axil.write_and_read(REG_CTRL, 32'h0000_0044, value);
-    if (value != 32'h0000_0023) fail($sformatf("read at the edge of a write returned %h", value));
+    if (value != 32'h0000_0123) fail($sformatf("read at the edge of a write returned %h", value));
     axil.read_expect(REG_CTRL, 32'h0000_0044, "CTRL after the collision");
     axil.write_and_read(REG_STATUS, 32'h0, value);
     axil.write_and_read(REG_COUNT_CLEAR, 32'h0000_FFFF, value);
diff -ru a/tb/rta_tb_pkg.sv b/tb/rta_tb_pkg.sv
--- a/tb/rta_tb_pkg.sv
+++ b/tb/rta_tb_pkg.sv
@@ -26,8 +26,9 @@
   localparam logic [11:0] REG_COUNT_CLEAR = 12'h00C;
   localparam logic [11:0] REG_COUNTER0    = 12'h040;
 
-  localparam logic [31:0] ID_VALUE   = 32'h52544131;
-  localparam logic [31:0] CTRL_RESET = 32'h0000001F;
+  localparam logic [31:0] ID_VALUE     = 32'h52544131;
+  localparam logic [31:0] CTRL_RESET   = 32'h0000001F;
+  localparam logic [31:0] CTRL_RESERVE = 32'h00000100;
 
   // ---------------------------------------------------------------- far end controls and status
   // Counts in the controls are cumulative: the far end or channel acts once
