Replay credit reserve in the reference model, with the testbench runs that measure and check it in the ECO revision.

diff -ru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -88,12 +88,12 @@
       "+test=lost",
       "+test=retrain",
       "+test=reset_core",
-      "+test=reset_cfg",
-      "+test=reset_sb",
+      "+test=reset_cfg +then=reset_sb",
       "+test=registers",
       "+test=sideband",
+      "+test=reserve",
       "+test=mixed +seed=1",
-      "+test=mixed +seed=2"
+      "+test=mixed +seed=2 +reserve"
     ],
     "timescale": "1ns/1ps"
   },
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
@@ -287,6 +287,7 @@
   logic [1:0][5:0]   unacked_view = '0;
   logic [31:0]       status_view;
   logic [7:0]        timeout;
+  logic              reserve;
   logic [15:0]       count_clear;
 
   // The register block and the core process read each other's registers at
@@ -309,6 +310,7 @@
     .status       (status_view),
     .counter      (counter_view),
     .timeout      (timeout),
+    .reserve      (reserve),
     .count_clear  (count_clear)
   );
 
@@ -404,6 +406,7 @@
   logic [7:0]   unacked       [2];
   logic [7:0]   replay_from   [2];
   logic         replay_active [2];
+  logic         reserve_held  [2];
   grant_t       grant_now     [2];
   logic [7:0]   acked_now     [2];
   logic         expire_now    [2];
@@ -573,12 +576,16 @@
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
@@ -424,6 +424,37 @@
 
   bit trace = 0;
 
+  // New flits carry the next sequence number, replayed ones an older one.
+  // Counted only while counting_new is set, so core resets do not matter.
+  bit           counting_new  = 0;
+  logic [7:0]   tx_newest [2] = '{default: 8'd255};
+  int           tx_new    [2] = '{default: 0};
+  int           tx_again  [2] = '{default: 0};
+
+  always @(posedge clk_core) begin
+    for (int side = 0; side < 2; side++)
+      if (counting_new && tx_done[side] && tx_record[side].kind == TYPE_PAYLOAD) begin
+        if (tx_record[side].seq == tx_newest[side] + 8'd1) begin
+          tx_newest[side] = tx_record[side].seq;
+          tx_new[side]++;
+        end else begin
+          tx_again[side]++;
+        end
+      end
+  end
+
+  // The first clk_core cycle in which axil_bvalid is high, which is the
+  // cycle that starts at the clk_cfg edge that performed the write.
+  longint edges         = 0;
+  logic   bvalid_before = 0;
+  longint response_from = 0;
+
+  always @(posedge clk_core) begin
+    edges++;
+    if (dut_axil_bvalid && !bvalid_before) response_from = edges - 1;
+    bvalid_before = dut_axil_bvalid;
+  end
+
   always @(posedge clk_core) begin
     for (int side = 0; side < 2; side++) begin
       if (trace && tx_done[side]) print_record($sformatf("%s_tx", side ? "opt" : "host"), tx_record[side]);
@@ -798,13 +829,22 @@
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
@@ -1844,8 +1884,9 @@
     join
 
     link_init_after_reset(requests, peers, 0, in_flight);
-    if (!write_access && value != 32'h0000_0055)
-      fail($sformatf("CTRL reads %h after the core reset, 00000055 expected", value));
+    if (!write_access && value != {23'h0, reserve_on, 8'h55})
+      fail($sformatf("CTRL reads %h after the core reset, %h expected", value, {23'h0, reserve_on, 8'h55}));
+    if (write_access) reserve_on = 0;
     for (int side = 0; side < 2; side++) far_control[side].allow_gap = 0;
   endtask
 
@@ -2210,6 +2251,7 @@
       if (value == 0 && index % 8 != 6)
         fail($sformatf("COUNTER%0d is zero before the core reset", index));
     end
+    set_reserve(1);
     core_reset(0, in_flight);
     if (!in_flight) fail("no flit in flight toward the adapter at the core reset");
     core_cycles(1000);
@@ -2261,14 +2303,17 @@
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
@@ -2553,20 +2598,35 @@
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
+
+    // An address held without its data leaves CTRL as it was, although the
+    // data register still holds the last write's zeros on every lane.
+    axil.write(REG_COUNT_CLEAR, 32'h0000_0000);
+    fork
+      axil.write(REG_CTRL, 32'h0000_0121, 4'hF, 6);
+      begin
+        repeat (3) cfg_edge();
+        axil.read_expect(REG_CTRL, 32'h0000_0178, "CTRL while its write waits for the data");
+      end
+    join
+    axil.read_expect(REG_CTRL, 32'h0000_0121, "CTRL, address first");
     axil.write(REG_CTRL, 32'h0000_0022, 4'hF, -3);
     axil.read_expect(REG_CTRL, 32'h0000_0022, "CTRL, data first");
-    axil.write(12'h005, 32'h0000_0023, 4'hF, 1);
-    axil.read_expect(REG_CTRL, 32'h0000_0023, "CTRL at a byte address");
+    axil.write(12'h005, 32'h0000_0123, 4'hF, 1);
+    axil.read_expect(REG_CTRL, 32'h0000_0123, "CTRL at a byte address");
 
     // read-only and unmapped words ignore writes
     axil.write(REG_ID, 32'h0);
@@ -2580,7 +2640,7 @@
 
     // read and write of one register at one edge: the read sees the old value
     axil.write_and_read(REG_CTRL, 32'h0000_0044, value);
-    if (value != 32'h0000_0023) fail($sformatf("read at the edge of a write returned %h", value));
+    if (value != 32'h0000_0123) fail($sformatf("read at the edge of a write returned %h", value));
     axil.read_expect(REG_CTRL, 32'h0000_0044, "CTRL after the collision");
     axil.write_and_read(REG_STATUS, 32'h0, value);
     axil.write_and_read(REG_COUNT_CLEAR, 32'h0000_FFFF, value);
@@ -2797,6 +2857,7 @@
       9:  retrain(side == HOST ? 2'b01 : 2'b10, $urandom_range(1));
       10: retrain(2'b11, $urandom_range(1));
       11: begin
+            if (reserve_mixed) set_reserve($urandom_range(1));
             cfg_edge();
             axil.write(REG_COUNT_CLEAR, $urandom & 32'h0000_FFFF);
             axil.read(REG_STATUS, value);
@@ -2819,8 +2880,14 @@
     endcase
   endtask
 
+  // With +reserve the run starts with RESERVE set and every register event
+  // writes it again.
+  bit reserve_mixed = 0;
+
   task automatic test_mixed();
     logic [7:0] timeout;
+    reserve_mixed = $test$plusargs("reserve");
+    reserve_on    = reserve_mixed;
     timeout = $urandom_range(1) ? 8'd8 : 8'd31;
     set_timeout(timeout);
     send_unlimited();
@@ -2836,15 +2903,313 @@
   endtask
 
   // ==========================================================================
+  // Test: replay credit reserve of the optical-side transmitter
+  // ==========================================================================
+  // Rate: with traffic in one direction the far end returns every credit in
+  // a credit-only flit of its own and takes its whole 112-cycle share of the
+  // 128-cycle loop. RESERVE leaves 15 credits to new flits on the optical
+  // side, which then sends 15 flits a loop, 128 / 15 = 8.533 cycles per flit.
+  // Traffic both ways would let credits ride in the far end's payload flits
+  // and come back sooner.
+  localparam int  RESERVE_LOOPS    = 8;
+  localparam real RESERVE_RATE_MAX = 8.54;
+  localparam real RESERVE_RATE_MIN = 8.5;
+
+  // Cycles per flit at the sink of side over count flits, from the cycle in
+  // which one flit is kept to the cycle of the count-th after it.
+  task automatic sink_rate(int side, int count, output real rate);
+    logic [31:0] first;
+    longint      from;
+    first = far_status[side].kept;
+    for (int i = 0; i < 400 && far_status[side].kept == first; i++) core_edge();
+    first = far_status[side].kept;
+    from  = far_status[side].kept_cycle;
+    for (int i = 0; i < 40 * count && far_status[side].kept < first + count; i++) core_edge();
+    if (far_status[side].kept != first + count)
+      fail($sformatf("the %s far end kept %0d of %0d flits", side_name(side), far_status[side].kept - first, count));
+    rate = real'(far_status[side].kept_cycle - from) / real'(count);
+  endtask
+
+  // Flits from the far end on side alone, measured at the other far end.
+  task automatic one_way_rate(int side, output real rate);
+    send_more(side, 100000);
+    core_cycles(2 * SETTLE_CYCLES);
+    sink_rate(1 - side, 16 * RESERVE_LOOPS, rate);
+    stop_sources();
+    wait_quiet();
+  endtask
+
+  task automatic reserve_rate();
+    real h2o;
+    real o2h;
+    one_way_rate(HOST, h2o);
+    note($sformatf("RESERVE clear: %.3f cycles per flit host to optical", h2o));
+    if (h2o > 8.0) fail($sformatf("%.3f cycles per flit host to optical with RESERVE clear is over 8.0", h2o));
+
+    set_reserve(1);
+    send_more(HOST, 100000);
+    core_cycles(2 * SETTLE_CYCLES);
+    sink_rate(OPT, 15 * RESERVE_LOOPS, h2o);
+    stop_sources();
+    wait_quiet();
+    one_way_rate(OPT, o2h);
+    note($sformatf("RESERVE set: %.3f cycles per flit host to optical, %.3f optical to host", h2o, o2h));
+    note($sformatf("FIGURE reserve_cycles_per_flit %.3f", h2o));
+    if (h2o > RESERVE_RATE_MAX)
+      fail($sformatf("%.3f cycles per flit on the optical side with RESERVE set is over %.2f", h2o, RESERVE_RATE_MAX));
+    if (h2o < RESERVE_RATE_MIN)
+      fail($sformatf("%.3f cycles per flit on the optical side with RESERVE set: the reserve held no flit back", h2o));
+    if (o2h > 8.0)
+      fail($sformatf("%.3f cycles per flit on the host side with RESERVE set is over 8.0", o2h));
+    check_delivery();
+    set_reserve(0);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // RESERVE written around the decision that a credit reaches
+  // --------------------------------------------------------------------------
+  // The optical far end holds every flit it keeps, so the adapter spends its
+  // last credit and waits with flits in its buffer. A slot let go at the far
+  // end comes back as one credit, which reaches the adapter's decision a
+  // fixed number of cycles later. A write of CTRL started at a clk_cfg edge
+  // is performed at the edge two clk_cfg cycles on, and the decision of the
+  // clk_core cycle that starts there is the first to see it.
+  int release_to_port;
+
+  // parity of the clk_core cycles that start at a clk_cfg edge, just after a
+  // clk_core edge
+  function automatic int cfg_parity();
+    return int'(clk_cfg ? cycle % 2 : (cycle + 1) % 2);
+  endfunction
+
+  // start of the next new flit toward the optical side, or -1
+  task automatic new_flit_after(int patience, output longint start);
+    int sent;
+    sent  = tx_new[OPT];
+    start = -1;
+    for (int i = 0; i < patience && tx_new[OPT] == sent; i++) core_edge();
+    if (tx_new[OPT] != sent) start = payload_start[OPT];
+  endtask
+
+  // Write RESERVE, and with with_credit let one far-end slot go first so
+  // that its credit reaches the decision offset cycles after the first
+  // cycle of the write's response. Returns that cycle and the start of the
+  // next new flit at the port, or -1.
+  task automatic write_at_credit(bit on, bit with_credit, int offset, output longint response,
+                                 output longint start);
+    longint write_at;
+    core_edge();
+    for (int i = 0; i < 400 && (far_status[OPT].busy || tx_last[OPT] + 20 > cycle); i++) core_edge();
+    if (far_status[OPT].busy || tx_last[OPT] + 20 > cycle)
+      fail("the optical far end or the adapter's transmitter toward it is busy ahead of a RESERVE write");
+
+    // slot let go in cycle r, credit at decision r + release_to_port - 3,
+    // write started at edge w, first decision to see it w + 4
+    if (with_credit) begin
+      if ((cycle + release_to_port - 7 - offset) % 2 != cfg_parity()) core_edge();
+      write_at = cycle + release_to_port - 7 - offset;
+      far_control[OPT].released = far_control[OPT].released + 1;
+    end else begin
+      write_at = cycle + 8 + ((cycle + 8) % 2 != cfg_parity() ? 1 : 0);
+    end
+    while (cycle < write_at) core_edge();
+    if (!clk_cfg) fail("the RESERVE write does not start at a clk_cfg edge");
+    fork
+      axil.write(REG_CTRL, on ? CTRL_RESERVE : 32'h0, 4'b0010, 0, 1);
+      new_flit_after(120, start);
+    join
+    response = response_from;
+    if (trace) note($sformatf("RESERVE %0d written, response from cycle %0d, next new flit at the port in cycle %0d",
+                              on, response, start));
+    if (response != write_at + 4)
+      fail($sformatf("write response from cycle %0d, %0d expected", response, write_at + 4));
+    reserve_on = on;
+  endtask
+
+  task automatic reserve_timing();
+    longint released;
+    longint response;
+    longint start;
+    logic [31:0] value;
+    string  failures;
+    far_control[OPT].drain_on = 0;
+    send_more(HOST, 40);
+    for (int i = 0; i < 4000 && far_status[OPT].held < 16; i++) core_edge();
+    core_cycles(100);
+    cfg_edge();
+    axil.read(REG_STATUS, value);
+    if (far_status[OPT].held != 16 || value[8:4] != 16)
+      fail($sformatf("the optical far end holds %0d flits, STATUS %h, 16 and a full buffer expected",
+                     far_status[OPT].held, value));
+
+    // RESERVE clear: one credit lets one flit go
+    core_edge();
+    released = cycle;
+    far_control[OPT].released = far_control[OPT].released + 1;
+    new_flit_after(400, start);
+    if (start < 0) fail("no flit left after one credit came back");
+    release_to_port = int'(start - released);
+    note($sformatf("one credit let go at the optical far end: a new flit at the port %0d cycles later", release_to_port));
+    core_cycles(20);
+
+    // Set with the credit at the first decision after the write: held back.
+    // Cleared with one credit left: the first decision after the write grants.
+    // Set with the credit one decision earlier: that decision grants.
+    failures = "";
+    write_at_credit(1, 1, 0, response, start);
+    if (start >= 0) begin
+      failures = {failures, $sformatf(" set at cycle %0d, a new flit at the port in cycle %0d on the last credit;", response, start)};
+      far_control[OPT].released = far_control[OPT].released + 1;
+      core_cycles(release_to_port + 20);
+    end
+    write_at_credit(0, 0, 0, response, start);
+    if (start != response + 3)
+      failures = {failures, $sformatf(" cleared at cycle %0d, a new flit at the port in cycle %0d, %0d expected;", response, start, response + 3)};
+    write_at_credit(1, 1, -1, response, start);
+    if (start != response + 2)
+      failures = {failures, $sformatf(" set at cycle %0d with the credit in cycle %0d, a new flit at the port in cycle %0d, %0d expected;",
+                                      response, response - 1, start, response + 2)};
+    if (failures != "") fail({"RESERVE write timing:", failures});
+
+    set_reserve(0);
+    release_all(OPT);
+    stop_sources();
+    wait_quiet();
+    check_delivery();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Far end that frees no credit for a failed flit
+  // --------------------------------------------------------------------------
+  // The optical far end keeps back the credit of every failed payload flit,
+  // which breaks the protocol. One flit toward it fails at a time, and the
+  // next only once the replay has delivered it. With RESERVE set new flits
+  // stop after the 15th error, whose replay takes the last credit. RESERVE is
+  // then cleared, the new flit that the last credit lets go fails too, and
+  // its replay waits for a credit that never comes.
+  localparam int LEAK_ERRORS_EXPECTED = 15;
+  localparam int LEAK_RECOVERY_CYCLES = 600;
+  localparam int LEAK_WATCH_CYCLES    = 800;
+  localparam int LEAK_STALL_CYCLES    = 3000;
+
+  logic [31:0] sink_start;
+
+  // Every new flit toward the optical side has reached the far end once, in
+  // order, and every other flit from the host far end waits in the buffer.
+  task automatic check_nothing_lost(string when);
+    logic [31:0] value;
+    cfg_edge();
+    axil.read(REG_STATUS, value);
+    if (value[25:20] != 0 || far_status[OPT].sink_index != sink_start + tx_new[OPT]
+        || far_status[HOST].source_index != far_status[OPT].sink_index + value[8:4])
+      fail($sformatf("%s: %0d new flits sent toward the optical side and %0d received, %0d from the host far end not delivered and %0d held, %0d unacknowledged",
+                     when, tx_new[OPT], far_status[OPT].sink_index - sink_start,
+                     far_status[HOST].source_index - far_status[OPT].sink_index, value[8:4], value[25:20]));
+  endtask
+
+  task automatic reserve_leak();
+    int          errors;
+    int          sent;
+    int          again;
+    bit          stopped;
+    logic [31:0] damaged;
+    logic [31:0] value;
+    logic [31:0] replays;
+    longint      response;
+    longint      start;
+
+    sink_start = far_status[OPT].sink_index - tx_new[OPT];
+    far_control[OPT].withhold_failed = 1;
+    set_reserve(1);
+    send_more(HOST, 100000);
+    core_cycles(SETTLE_CYCLES);
+
+    errors  = 0;
+    stopped = 0;
+    while (!stopped && errors < 20) begin
+      damaged = from_dut_status[OPT].damaged;
+      again   = tx_again[OPT];
+      from_dut_control[OPT].corrupt_payload++;
+      wait_damaged_from_dut(OPT, damaged + 1);
+      errors++;
+      core_cycles(LEAK_RECOVERY_CYCLES);
+      if (tx_again[OPT] == again)
+        fail($sformatf("no replay toward the optical side after error %0d", errors));
+      sent = tx_new[OPT];
+      core_cycles(LEAK_WATCH_CYCLES);
+      stopped = tx_new[OPT] == sent;
+      if (trace) note($sformatf("error %0d: %0d new flits and %0d replayed ones so far", errors, tx_new[OPT], tx_again[OPT]));
+    end
+    cfg_edge();
+    axil.read(REG_STATUS, value);
+    note($sformatf("new flits toward the optical side stop after %0d errors, %0d credits kept back by the far end, %0d flits held in the buffer",
+                   errors, far_status[OPT].withheld, value[8:4]));
+    if (errors != LEAK_ERRORS_EXPECTED)
+      fail($sformatf("new flits stop after %0d errors, %0d expected", errors, LEAK_ERRORS_EXPECTED));
+    if (value[8:4] != 16) fail($sformatf("STATUS %h: the host-to-optical buffer is not full", value));
+    check_nothing_lost("RESERVE set, new flits stopped");
+
+    // RESERVE clear: the last credit goes to a new flit, which fails
+    read_counter(13, replays);
+    damaged = from_dut_status[OPT].damaged;
+    from_dut_control[OPT].corrupt_payload++;
+    write_at_credit(0, 0, 0, response, start);
+    if (start != response + 3)
+      fail($sformatf("RESERVE cleared at cycle %0d, a new flit at the port in cycle %0d, %0d expected",
+                     response, start, response + 3));
+    wait_damaged_from_dut(OPT, damaged + 1);
+    again = tx_again[OPT];
+    sent  = tx_new[OPT];
+    core_cycles(LEAK_STALL_CYCLES);
+    read_counter(13, value);
+    note($sformatf("RESERVE clear: error %0d leaves a replay without a credit, %0d replays started, %0d flits sent in %0d cycles",
+                   errors + 1, value - replays, tx_new[OPT] - sent + tx_again[OPT] - again, LEAK_STALL_CYCLES));
+    if (value == replays || tx_again[OPT] != again || tx_new[OPT] != sent)
+      fail("the failed flit's replay did not wait with no credit left");
+    cfg_edge();
+    axil.read(REG_STATUS, value);
+    if (value[25:20] != 1 || far_status[OPT].sink_index != sink_start + tx_new[OPT] - 1)
+      fail($sformatf("STATUS %h: the failed flit is not the one left unacknowledged", value));
+  endtask
+
+  task automatic test_reserve();
+    counting_new = 1;
+    reserve_rate();
+    reserve_timing();
+    reserve_leak();
+  endtask
+
+  // ==========================================================================
   // Test selection
   // ==========================================================================
   string test     = "workload";
+  string then     = "";
   int    watchdog = 400000;
 
+  task automatic run_test(string name);
+    case (name)
+      "workload":   test_workload();
+      "latency":    test_latency();
+      "crc":        test_crc();
+      "lost":       test_lost();
+      "retrain":    test_retrain();
+      "reset_core": test_reset_core();
+      "reset_cfg":  test_reset_cfg();
+      "reset_sb":   test_reset_sb();
+      "registers":  test_registers();
+      "sideband":   test_sideband();
+      "mixed":      test_mixed();
+      "reserve":    test_reserve();
+      default:    fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
+  // +then runs a second test on the link that the first one leaves quiet
   initial begin
     int seed_value;
     seed_value = 1;
     void'($value$plusargs("test=%s", test));
+    void'($value$plusargs("then=%s", then));
     void'($value$plusargs("seed=%d", seed_value));
     void'($value$plusargs("mismatches=%d", mismatch_limit));
     void'($value$plusargs("watchdog=%d", watchdog));
@@ -2854,20 +3219,8 @@
     seed = mix(seed_value);
     void'($urandom(seed_value));
     start();
-    case (test)
-      "workload":   test_workload();
-      "latency":    test_latency();
-      "crc":        test_crc();
-      "lost":       test_lost();
-      "retrain":    test_retrain();
-      "reset_core": test_reset_core();
-      "reset_cfg":  test_reset_cfg();
-      "reset_sb":   test_reset_sb();
-      "registers":  test_registers();
-      "sideband":   test_sideband();
-      "mixed":      test_mixed();
-      default:    fail($sformatf("unknown test %s", test));
-    endcase
+    run_test(test);
+    if (then != "") run_test(then);
     finish_run();
   end
 
diff -ru a/tb/rta_tb_far_end.sv b/tb/rta_tb_far_end.sv
--- a/tb/rta_tb_far_end.sv
+++ b/tb/rta_tb_far_end.sv
@@ -46,6 +46,7 @@
   int          bad_types      = 0;
   int          overruns       = 0;
   int          lost_taken     = 0;
+  int          withheld       = 0;
   logic [7:0]  furthest_ahead = '0;
   bit          hold           = 0;
 
@@ -63,6 +64,7 @@
   flit_t       replay_store [256] = '{default: '0};
   logic [31:0] source_index       = '0;
   int          unfreed_overruns   = 0;
+  int          failed_unfreed     = 0;
 
   bit          mux_busy = 0;
   int          mux_beat = 0;
@@ -143,6 +145,7 @@
     status.lost_skipped   = lost_taken;
     status.bad_types      = bad_types;
     status.furthest_ahead = furthest_ahead;
+    status.withheld       = withheld;
     status.held           = held;
     status.credits        = credits();
     status.unacked        = next_seq - acked - 8'd1;
@@ -185,6 +188,7 @@
     occupied        = 0;
     held            = 0;
     unfreed_overruns = 0;
+    failed_unfreed  = 0;
     verdicts.delete();
     free_due.delete();
     free_slot.delete();
@@ -249,6 +253,7 @@
 
     if (!verdict.good) begin
       failed_flits++;
+      if (control.withhold_failed && get_type(flit) == TYPE_PAYLOAD) failed_unfreed++;
       if (!awaiting) begin
         awaiting    = 1;
         nak_pending = 1;
@@ -264,6 +269,15 @@
     if (gap > 16)
       fail($sformatf("%s far end: transmission count %0d is %0d past the %0d expected",
                      NAME, get_tcount(flit), gap, expected_tcount));
+    // A far end that breaks the protocol keeps back the credit of every
+    // failed payload flit from the gap that the flit leaves.
+    if (control.withhold_failed) begin
+      while (gap != 0 && failed_unfreed != 0) begin
+        gap--;
+        failed_unfreed--;
+        withheld++;
+      end
+    end
     for (int i = 0; i < gap; i++) schedule_free(cycle + 5, 0);
     if (get_type(flit) == TYPE_CREDIT) begin
       expected_tcount = get_tcount(flit);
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
@@ -44,6 +45,7 @@
     logic [15:0] overruns;
     logic [15:0] lost_allowed;
     logic        allow_gap;
+    logic        withhold_failed;
   } far_control_t;
 
   typedef struct packed {
@@ -65,6 +67,7 @@
     logic [31:0] lost_skipped;
     logic [31:0] bad_types;
     logic [7:0]  furthest_ahead;
+    logic [31:0] withheld;
     logic [31:0] held;
     logic [7:0]  credits;
     logic [7:0]  unacked;
