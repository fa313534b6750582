diff -ruN a/rtl/batch_sched.sv b/rtl/batch_sched.sv
--- a/rtl/batch_sched.sv	2026-12-25 16:04:24.485138376 +0000
+++ b/rtl/batch_sched.sv	2026-12-25 16:04:26.120184911 +0000
@@ -25,6 +25,7 @@
   output logic                  busy,
   output logic                  horizon_active,
   output logic [7:0]            horizons_done,
+  output logic                  horizon_end,
 
   output logic                  round_start,
   output logic                  round_flush,
@@ -48,7 +49,6 @@
   logic   round_due;
   logic   first_round;
   logic   last_knot;
-  logic   horizon_end;
   logic   fill_due;
   logic   step_clk;
   logic   count_clk;
@@ -97,7 +97,7 @@
   end
 
   assign busy = phase != IDLE;
-  assign horizon_active = busy | !round_due;
+  assign horizon_active = busy;
 
   // knot and round counters
   clock_gate u_step_gate (
diff -ruN a/rtl/port_wait.sv b/rtl/port_wait.sv
--- a/rtl/port_wait.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/port_wait.sv	2026-12-25 16:04:24.499713670 +0000
@@ -0,0 +1,105 @@
+// Port wait counters (ECO 1): the core_clk cycles in which the load port or
+// the drain port holds its partner back, over the last completed period. A
+// period ends at each horizon's end; the first starts when a core reset ends.
+// The two wait conditions are registered beside their ports. Each counter
+// adds its registered condition, stops at 0xFFFF, and is copied with the
+// condition of the ending cycle into its snapshot when a horizon ends, while
+// it restarts from 0. Only the snapshots leave, to the status crossing.
+module port_wait (
+  input  logic        clk,
+  input  logic        reset,
+  input  logic        test_enable,
+  input  logic        load_wait,
+  input  logic        drain_wait,
+  input  logic        horizon_end,
+  output logic [15:0] load_snapshot,
+  output logic [15:0] drain_snapshot
+);
+
+  logic load_flag;
+  logic drain_flag;
+
+  // wait conditions, registered beside their ports
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      load_flag <= 1'b0;
+      drain_flag <= 1'b0;
+    end else begin
+      load_flag <= load_wait;
+      drain_flag <= drain_wait;
+    end
+  end
+
+  wait_counter u_load_counter (
+    .clk(clk),
+    .reset(reset),
+    .test_enable(test_enable),
+    .flag(load_flag),
+    .horizon_end(horizon_end),
+    .snapshot(load_snapshot)
+  );
+
+  wait_counter u_drain_counter (
+    .clk(clk),
+    .reset(reset),
+    .test_enable(test_enable),
+    .flag(drain_flag),
+    .horizon_end(horizon_end),
+    .snapshot(drain_snapshot)
+  );
+
+endmodule
+
+// One saturating wait counter and its snapshot, each bank behind a clock gate
+// that opens only when the bank changes.
+module wait_counter (
+  input  logic        clk,
+  input  logic        reset,
+  input  logic        test_enable,
+  input  logic        flag,
+  input  logic        horizon_end,
+  output logic [15:0] snapshot
+);
+
+  logic [15:0] count;
+  logic        full;
+  logic        step;
+  logic        count_clk;
+  logic        snapshot_clk;
+
+  assign full = &count;
+  assign step = flag & !full;
+
+  clock_gate u_count_gate (
+    .clk(clk),
+    .enable(step | horizon_end),
+    .reset(reset),
+    .test_enable(test_enable),
+    .gated_clk(count_clk)
+  );
+
+  always_ff @(posedge count_clk) begin
+    if (reset | horizon_end) begin
+      count <= '0;
+    end else begin
+      count <= count + 16'd1;
+    end
+  end
+
+  clock_gate u_snapshot_gate (
+    .clk(clk),
+    .enable(horizon_end),
+    .reset(reset),
+    .test_enable(test_enable),
+    .gated_clk(snapshot_clk)
+  );
+
+  always_ff @(posedge snapshot_clk) begin
+    if (reset) begin
+      snapshot <= '0;
+    end else begin
+      snapshot <= count + {15'd0, step};
+    end
+  end
+
+endmodule
diff -ruN a/rtl/rbd_grad.sv b/rtl/rbd_grad.sv
--- a/rtl/rbd_grad.sv	2026-12-25 16:04:24.486706118 +0000
+++ b/rtl/rbd_grad.sv	2026-12-25 16:04:24.499966474 +0000
@@ -2,7 +2,9 @@
 // The host loads knots and the link model, starts a horizon over the register
 // ring, and drains one Jacobian block per knot. The broadcast bus and the
 // torque buses are registered at the spine centre and at the quarter points,
-// so every tile sees every beat in the same cycle.
+// so every tile sees every beat in the same cycle. From release 1.1 (ECO 1)
+// the block counts its ports' wait cycles for the ring's LOAD_WAIT and
+// DRAIN_WAIT registers.
 module rbd_grad
   import rbd_pkg::*;
 (
@@ -48,7 +50,7 @@
   logic [55:0] ring_k_table;
   logic        start_write;
   logic        start_pending;
-  logic [18:0] ring_status;
+  logic [50:0] ring_status;
   logic        ring_out_valid_node;
 
   // core configuration and status
@@ -60,7 +62,7 @@
   logic [5:0]  knots;
   logic        knot_buffer;
   logic [55:0] k_table;
-  logic [18:0] core_status;
+  logic [50:0] core_status;
 
   // load port
   logic         load_ready_port;
@@ -77,6 +79,7 @@
   logic                  busy;
   logic                  horizon_active;
   logic [7:0]            horizons_done;
+  logic                  horizon_end;
   logic                  round_start;
   logic                  round_flush;
   logic [1:0]            round_index;
@@ -136,6 +139,10 @@
   logic [7:0]   jac_read_address;
   logic [127:0] jac_read_data [2];
   logic [31:0]  location_full;
+
+  // port wait counters
+  logic [15:0]  load_wait_snapshot;
+  logic [15:0]  drain_wait_snapshot;
   logic         drain_valid_port;
   logic [1:0]   jac_enable;
   logic [1:0]   jac_write_held;
@@ -200,7 +207,9 @@
     .k_table(ring_k_table),
     .start_write(start_write),
     .start_pending(start_pending),
-    .core_status(ring_status[17:0])
+    .core_status(ring_status[17:0]),
+    .load_wait(ring_status[34:19]),
+    .drain_wait(ring_status[50:35])
   );
 
   assign ring_out_valid = ring_out_valid_node & !ring_reset;
@@ -230,10 +239,10 @@
   assign knot_buffer = horizon_config[6];
   assign k_table = horizon_config[62:7];
 
-  assign core_status = {taken, load_reject, loads_done, horizons_done, busy};
+  assign core_status = {drain_wait_snapshot, load_wait_snapshot, taken, load_reject, loads_done, horizons_done, busy};
 
   status_crossing #(
-    .WIDTH(19)
+    .WIDTH(51)
   ) u_status_crossing (
     .core_clk(core_clk),
     .core_reset(core_reset),
@@ -288,6 +297,7 @@
     .busy(busy),
     .horizon_active(horizon_active),
     .horizons_done(horizons_done),
+    .horizon_end(horizon_end),
     .round_start(round_start),
     .round_flush(round_flush),
     .round_index(round_index),
@@ -722,6 +732,18 @@
 
   assign drain_valid = drain_valid_port & !core_reset_sync;
 
+  // port wait counters, from each port's handshake as the partner sees it
+  port_wait u_port_wait (
+    .clk(core_clk),
+    .reset(core_reset),
+    .test_enable(scan_en),
+    .load_wait(load_valid & !load_ready),
+    .drain_wait(drain_valid & !drain_ready),
+    .horizon_end(horizon_end),
+    .load_snapshot(load_wait_snapshot),
+    .drain_snapshot(drain_wait_snapshot)
+  );
+
   // top chains on ports 16 to 18, stitched by the flow
   assign scan_out[18:16] = '0;
 
diff -ruN a/rtl/ring_node.sv b/rtl/ring_node.sv
--- a/rtl/ring_node.sv	2026-12-25 16:04:24.486936350 +0000
+++ b/rtl/ring_node.sv	2026-12-25 16:04:24.500305931 +0000
@@ -18,7 +18,9 @@
   output logic [55:0] k_table,
   output logic        start_write,
   input  logic        start_pending,
-  input  logic [17:0] core_status
+  input  logic [17:0] core_status,
+  input  logic [15:0] load_wait,
+  input  logic [15:0] drain_wait
 );
 
   localparam logic [5:0]  NODE_ADDRESS = 6'd5;
@@ -32,6 +34,8 @@
   localparam logic [7:0] REGISTER_START = 8'h02;
   localparam logic [7:0] REGISTER_STATUS = 8'h03;
   localparam logic [7:0] REGISTER_ERROR = 8'h04;
+  localparam logic [7:0] REGISTER_LOAD_WAIT = 8'h05;
+  localparam logic [7:0] REGISTER_DRAIN_WAIT = 8'h06;
   localparam logic [7:0] REGISTER_K = 8'h10;
 
   logic        in_valid;
@@ -236,6 +240,8 @@
       REGISTER_CONFIG: read_value = {23'd0, config_buffer, 2'd0, config_knots};
       REGISTER_STATUS: read_value = {7'd0, core_status[17:1], 6'd0, start_pending, core_status[0]};
       REGISTER_ERROR: read_value = {28'd0, errors};
+      REGISTER_LOAD_WAIT: read_value = {16'd0, load_wait};
+      REGISTER_DRAIN_WAIT: read_value = {16'd0, drain_wait};
       default: begin
         if ((in_data >= REGISTER_K) & (in_data < REGISTER_K + 8'd14)) begin
           read_value = {28'd0, k_table[4*in_data[3:0] +: 4]};
diff -ruN a/tb/rbd_grad_tb.sv b/tb/rbd_grad_tb.sv
--- a/tb/rbd_grad_tb.sv	2026-12-25 16:04:24.488270854 +0000
+++ b/tb/rbd_grad_tb.sv	2026-12-25 16:15:46.480998929 +0000
@@ -19,6 +19,8 @@
   localparam logic [7:0] REG_START = 8'h02;
   localparam logic [7:0] REG_STATUS = 8'h03;
   localparam logic [7:0] REG_ERROR = 8'h04;
+  localparam logic [7:0] REG_LOAD_WAIT = 8'h05;
+  localparam logic [7:0] REG_DRAIN_WAIT = 8'h06;
   localparam logic [7:0] REG_K = 8'h10;
   localparam logic [31:0] ID_VALUE = 32'h52424447;
   localparam logic [31:0] CONFIG_RESET = 32'h20;
@@ -373,6 +375,7 @@
   logic [127:0] beat_queue [$];
   logic [127:0] held_beats [$];
   int load_gap = 0;
+  bit load_random = 1'b0;
   bit load_abort = 1'b0;
   bit load_active = 1'b0;
   longint header_taken_cycle = 0;
@@ -389,6 +392,7 @@
 
   task automatic send_beats();
     int index = 0;
+    int gap;
     load_active = 1'b1;
     @(negedge core_clk);
     while (beat_queue.size() != 0) begin
@@ -410,9 +414,10 @@
       void'(beat_queue.pop_front());
       index = index + 1;
       #(drive_delay);
-      if (load_gap != 0 && beat_queue.size() != 0) begin
+      gap = load_random ? random_range(0, 2) : load_gap;
+      if (gap != 0 && beat_queue.size() != 0) begin
         load_valid <= 1'b0;
-        repeat (load_gap) begin
+        repeat (gap) begin
           @(posedge core_clk);
           if (load_abort) begin
             beat_queue.delete();
@@ -1306,7 +1311,9 @@
     expect_register(REG_ID, ID_VALUE, "reset");
     check_ring_reset_values("reset");
     expect_register(REG_STATUS, 32'h0, "reset");
-    expect_register(8'h05, 32'h0, "unlisted register");
+    expect_register(REG_LOAD_WAIT, 32'h0, "reset");
+    expect_register(REG_DRAIN_WAIT, 32'h0, "reset");
+    expect_register(8'h07, 32'h0, "unlisted register");
     expect_register(8'h0F, 32'h0, "unlisted register");
     expect_register(8'h1E, 32'h0, "unlisted register");
     expect_register(8'hFF, 32'h0, "unlisted register");
@@ -1353,8 +1360,12 @@
     expect_register(REG_ID, ID_VALUE, "ID write");
     ring_write(REG_STATUS, 32'hFFFF_FFFF);
     expect_register(REG_STATUS, 32'h0, "STATUS write");
-    ring_write(8'h05, 32'hFFFF_FFFF);
-    expect_register(8'h05, 32'h0, "unlisted write");
+    ring_write(REG_LOAD_WAIT, 32'hFFFF_FFFF);
+    expect_register(REG_LOAD_WAIT, 32'h0, "LOAD_WAIT write");
+    ring_write(REG_DRAIN_WAIT, 32'hFFFF_FFFF);
+    expect_register(REG_DRAIN_WAIT, 32'h0, "DRAIN_WAIT write");
+    ring_write(8'h07, 32'hFFFF_FFFF);
+    expect_register(8'h07, 32'h0, "unlisted write");
     ring_write(8'h1E, 32'hFFFF_FFFF);
     expect_register(8'h1E, 32'h0, "unlisted write");
     expect_register(REG_K + 8'd13, 32'd1, "k kept");
@@ -1386,14 +1397,14 @@
   // Scan shift. Chains 0 to 15 are the tiles' two chains each, 16 and 17 the top's flops on
   // core_clk and 18 the ring's flops. A tile chain is no longer than all of the tile's flops
   // (5,868 at 3 lanes, 7,083 at 6), chains 16 and 17 no longer than all of the top's own flops
-  // (5,036), and the ring chain holds the 245 flops on ring_clk. Each domain shifts for its
-  // longest limit plus the compared stretch. In the top's netlists the tiles are RTL, so
-  // their chains never move while 16 to 18 shift.
+  // (5,166 with ECO 1), and the ring chain holds the 277 flops on ring_clk outside the reset
+  // synchronizer. Each domain shifts for its longest limit plus the compared stretch. In the
+  // top's netlists the tiles are RTL, so their chains never move while 16 to 18 shift.
   localparam int CHAINS = 19;
   localparam int RING_CHAIN = 18;
   localparam int TILE_CHAIN_LIMIT = (rbd_pkg::LANES == 3) ? 5868 : 7083;
-  localparam int TOP_CHAIN_LIMIT = 5036;
-  localparam int RING_CHAIN_LIMIT = 245;
+  localparam int TOP_CHAIN_LIMIT = 5166;
+  localparam int RING_CHAIN_LIMIT = 277;
   localparam int COMPARED = 64;
   localparam int CORE_SHIFT = ((TILE_CHAIN_LIMIT > TOP_CHAIN_LIMIT) ? TILE_CHAIN_LIMIT : TOP_CHAIN_LIMIT) + COMPARED + 1;
   localparam int RING_SHIFT = RING_CHAIN_LIMIT + COMPARED + 1;
@@ -1533,6 +1544,675 @@
     run_horizon(SHORT, 0, 1, 0, "after test mode");
   endtask
 
+  // Port wait counters. The bench records every wait cycle it sees at the ports by core edge
+  // (core_cycle), and ring_seen keeps the number of ring edges before each core edge.
+  localparam int WAIT_LIMIT = 65535;
+  localparam int END_READ_EDGES = 10;
+  localparam int RESET_READ_EDGES = 8;
+  localparam int RING_FIRST_READ = 5;
+  localparam int SPARE_BASE = 200;
+  localparam int RING_HISTORY = 4096;
+
+  // reads after a horizon's end
+  localparam int AT_BOUND = 0;
+  localparam int BEFORE_BOUND = 1;
+  localparam int RING_RESET_AFTER = 2;
+
+  // loads that a running horizon holds back
+  localparam int HELD_NONE = 0;
+  localparam int HELD_SPARE = 1;
+  localparam int HELD_LINK = 2;
+  localparam int HELD_STREAM = 3;
+
+  // reads around a reset
+  localparam int READ_FIRST = 0;
+  localparam int READ_BEFORE = 1;
+  localparam int READ_AT_BOUND = 2;
+  localparam int READ_DURING = 3;
+
+  bit waits_on = 1'b0;
+  longint load_waits [$];
+  longint drain_waits [$];
+  longint ring_seen [RING_HISTORY];
+  longint period_start = 0;
+  bit period_known = 1'b0;
+  bit in_core_reset = 1'b0;
+  bit ready_at_seven = 1'b0;
+  int header_beats = 0;
+  bit held_armed = 1'b0;
+  longint held_edge = -1;
+  bit held_judged = 1'b0;
+  int held_target = 0;
+  longint held_header = -1;
+  longint held_taken = -1;
+  longint drain_index = 0;
+  longint queued_words = 0;
+  longint last_knot_index [int];
+  longint last_knot_offer [int];
+  longint end_low [int];
+
+  always @(posedge core_clk) begin
+    ring_seen[core_cycle % RING_HISTORY] = ring_cycle;
+    if (core_rst_n !== 1'b1) begin
+      in_core_reset = 1'b1;
+      load_waits.delete();
+      drain_waits.delete();
+      header_beats = 0;
+      drain_index = 0;
+      queued_words = 0;
+      last_knot_index.delete();
+      last_knot_offer.delete();
+    end else if (waits_on) begin
+      // The first period starts one edge before load_ready can first be 1: the sixth edge
+      // after the release, or the seventh when the synchronizer takes the rise late.
+      if (in_core_reset) begin
+        in_core_reset = 1'b0;
+        period_start = core_release_cycle + 6;
+        period_known = 1'b1;
+      end
+      if (core_cycle == core_release_cycle + 7)
+        ready_at_seven = load_ready === 1'b1;
+      if (core_cycle == core_release_cycle + 8 && !ready_at_seven && load_ready === 1'b1)
+        period_start = core_release_cycle + 7;
+
+      if (load_valid === 1'b1 && load_ready === 1'b0)
+        load_waits.push_back(core_cycle);
+      if (drain_valid === 1'b1 && drain_ready === 1'b0)
+        drain_waits.push_back(core_cycle);
+
+      // data beats, to find the first one a horizon held back
+      if (load_valid === 1'b1 && load_ready === 1'b1) begin
+        if (header_beats == 0) begin
+          header_beats = int'(load_data[23:16]);
+          if (held_judged && held_header < 0)
+            held_header = core_cycle;
+        end else begin
+          header_beats = header_beats - 1;
+          if (held_armed && held_edge < 0)
+            held_edge = core_cycle;
+          if (held_judged && held_header >= 0 && held_taken < 0)
+            held_taken = core_cycle;
+        end
+      end
+
+      // first offer of each horizon's last knot
+      if (drain_valid === 1'b1) begin
+        foreach (last_knot_index[h])
+          if (last_knot_index[h] == drain_index && !last_knot_offer.exists(h))
+            last_knot_offer[h] = core_cycle;
+        if (drain_ready === 1'b1)
+          drain_index = drain_index + 1;
+      end
+    end
+  end
+
+  function automatic int waits_before(bit drain, longint core_edge);
+    int low = 0;
+    int high;
+    int middle;
+    high = drain ? drain_waits.size() : load_waits.size();
+    while (low < high) begin
+      middle = (low + high) / 2;
+      if ((drain ? drain_waits[middle] : load_waits[middle]) < core_edge)
+        low = middle + 1;
+      else
+        high = middle;
+    end
+    return low;
+  endfunction
+
+  function automatic int waits_between(bit drain, longint first, longint last);
+    return waits_before(drain, last) - waits_before(drain, first);
+  endfunction
+
+  function automatic int saturate(int count);
+    return (count > WAIT_LIMIT) ? WAIT_LIMIT : count;
+  endfunction
+
+  // horizons of the short case
+  bit ring_cleared = 1'b0;
+  int wait_horizons = 0;
+  logic [15:0] load_snapshot = '0;
+  logic [15:0] drain_snapshot = '0;
+  int bound_hits = 0;
+  int before_hits = 0;
+
+  task automatic start_short(int count, int buffer, output int serial);
+    if (ring_cleared) begin
+      write_k_changes(SHORT);
+      ring_cleared = 1'b0;
+    end
+    ring_write(REG_CONFIG, (32'(buffer) << 8) | 32'(count));
+    serial = horizon_serial;
+    last_knot_index[serial] = queued_words + 16 * (count - 1);
+    queued_words = queued_words + 16 * count;
+    expect_horizon(SHORT, 0, count);
+    write_start();
+    end_low[serial] = start_core_cycle;
+  endtask
+
+  // Random loads, then one that the running horizon holds back until it ends. The held
+  // load's first data beat bounds the end edge from above. A stream of one-beat loads to
+  // the other buffer instead keeps the status crossing busy through the end, so the new
+  // counts wait for a transfer that left with the old ones.
+  bit stream_on = 1'b0;
+  bit stream_running = 1'b0;
+
+  task automatic load_traffic(int held_buffer, int loads, int held);
+    int other = 1 - held_buffer;
+    int beats;
+    wait (!load_active);
+    load_random = 1'b1;
+    for (int l = 0; l < loads; l++) begin
+      case (random_range(0, 2))
+        0: begin
+          beats = random_range(1, 4);
+          beat_queue.push_back(load_header(other, SPARE_BASE + 8 * l, beats));
+          for (int b = 0; b < beats; b++)
+            beat_queue.push_back({4{32'hA5A5_0000 + 32'(b)}});
+        end
+        1: begin
+          beats = random_range(0, 2);
+          beat_queue.push_back(load_header(3, 0, beats));
+          for (int b = 0; b < beats; b++)
+            beat_queue.push_back('1);
+        end
+        default: queue_knots(SHORT, 0, 2, other);
+      endcase
+      send_beats();
+      repeat (random_range(0, 30)) @(posedge core_clk);
+    end
+
+    if (held == HELD_NONE)
+      return;
+    if (held == HELD_STREAM) begin
+      stream_on = 1'b1;
+      stream_running = 1'b1;
+      fork
+        begin
+          while (stream_on) begin
+            beat_queue.push_back(load_header(other, SPARE_BASE, 1));
+            beat_queue.push_back('0);
+            send_beats();
+          end
+          stream_running = 1'b0;
+        end
+      join_none
+      return;
+    end
+    held_edge = -1;
+    held_armed = 1'b1;
+    held_judged = 1'b1;
+    held_target = (held == HELD_LINK) ? TARGET_LINK : held_buffer;
+    held_header = -1;
+    held_taken = -1;
+    if (held == HELD_LINK) begin
+      queue_link(SHORT);
+    end else begin
+      beat_queue.push_back(load_header(held_buffer, SPARE_BASE, 2));
+      beat_queue.push_back('1);
+      beat_queue.push_back('0);
+    end
+    fork
+      send_beats();
+    join_none
+  endtask
+
+  // The end edge is not seen at the ports. It comes before the first offer of the horizon's
+  // last knot, and before the first data beat that the horizon held back.
+  task automatic wait_end(int serial, output longint bound);
+    int waited = 0;
+    while (!last_knot_offer.exists(serial) && !(held_armed && held_edge >= 0) && waited < horizon_limit(2)) begin
+      @(posedge core_clk);
+      waited = waited + 1;
+    end
+    if (held_armed && held_edge >= 0)
+      bound = held_edge - 1;
+    else if (last_knot_offer.exists(serial))
+      bound = last_knot_offer[serial] - 1;
+    else begin
+      fail($sformatf("horizon %0d: no sign of its end after %0d cycles", serial, waited));
+      bound = core_cycle;
+    end
+    held_armed = 1'b0;
+    stream_on = 1'b0;
+    wait (!stream_running);
+  endtask
+
+  // The read's register byte is taken at ring_edge, or later if the ring is busy.
+  task automatic read_at(logic [7:0] register, longint ring_edge, output logic [31:0] value, output longint taken);
+    ring_wait();
+    while (ring_cycle < ring_edge - 3)
+      @(posedge ring_clk);
+    #1.0;
+    ring_read(register, value);
+    taken = ring_last_cycle + 1;
+  endtask
+
+  // The held load's first data beat is offered from the third edge after its header at the
+  // latest, so with its header three edges before the end edge it waits at that edge. It
+  // must then be taken within HELD_RELEASE edges after it.
+  localparam int HELD_RELEASE = 2;
+  int held_knot_hits = 0;
+  int held_link_hits = 0;
+
+  task automatic check_held_beat(longint end_edge, string what);
+    string memory;
+    memory = (held_target == TARGET_LINK) ? "link_mem" : $sformatf("knot_mem %0d", held_target);
+    if (held_header < 0 || held_header + 3 > end_edge) begin
+      fail($sformatf("%s: bench error, the held load's header to %s was taken at cycle %0d, too late for the end edge %0d",
+                     what, memory, held_header, end_edge));
+      return;
+    end
+    if (held_target == TARGET_LINK)
+      held_link_hits = held_link_hits + 1;
+    else
+      held_knot_hits = held_knot_hits + 1;
+    while (core_cycle <= end_edge + HELD_RELEASE)
+      @(posedge core_clk);
+    if (held_taken < 0)
+      fail($sformatf("%s: data beat to %s held by the horizon still waits, %0d cycles after its end edge %0d, limit %0d",
+                     what, memory, core_cycle - end_edge, end_edge, HELD_RELEASE));
+    else if (held_taken <= end_edge || held_taken > end_edge + HELD_RELEASE)
+      fail($sformatf("%s: data beat to %s held by the horizon taken at cycle %0d, %0d cycles after its end edge %0d, limit %0d",
+                     what, memory, held_taken, held_taken - end_edge, end_edge, HELD_RELEASE));
+    else
+      note($sformatf("%s: data beat to %s held by the horizon taken %0d cycles after its end edge",
+                     what, memory, held_taken - end_edge));
+  endtask
+
+  // One read placed after the horizon's end, then both counts and STATUS. The end edge is
+  // taken as the one at which the bench's counts split as the block's do, and it must lie
+  // after the period's start and the START, and at or before the bound.
+  task automatic check_period(int serial, int mode, logic [7:0] register, string what);
+    longint bound;
+    longint ring_bound;
+    longint low;
+    longint first = -1;
+    longint last = -1;
+    longint taken;
+    int load_base;
+    int drain_base;
+    int edges_after = -1;
+    logic [31:0] early;
+    logic [31:0] load_value;
+    logic [31:0] drain_value;
+    logic [31:0] status;
+    logic [31:0] new_value;
+    logic [31:0] old_value;
+    bit matched;
+
+    wait_end(serial, bound);
+    wait_horizons = wait_horizons + 1;
+    ring_bound = ring_seen[bound % RING_HISTORY];
+    if (mode == RING_RESET_AFTER) begin
+      ring_wait();
+      @(posedge ring_clk);
+      #1.0;
+      ring_reset_pulse();
+      ring_cleared = 1'b1;
+      read_at(register, ring_release_cycle + RING_FIRST_READ, early, taken);
+    end else begin
+      read_at(register, ring_bound + END_READ_EDGES - mode, early, taken);
+      if (taken != ring_bound + END_READ_EDGES - mode)
+        note($sformatf("%s: read late, %0d ring edges after the bound", what, taken - ring_bound));
+    end
+    ring_read(REG_LOAD_WAIT, load_value);
+    ring_read(REG_DRAIN_WAIT, drain_value);
+    read_status(status);
+    if (load_value[31:16] !== 16'h0 || drain_value[31:16] !== 16'h0)
+      fail($sformatf("%s: unused bits set, LOAD_WAIT %h DRAIN_WAIT %h", what, load_value, drain_value));
+    if ((status & STATUS_HORIZONS) !== status_counts(wait_horizons, 0))
+      fail($sformatf("%s: STATUS %h, expected %0d horizons done", what, status, wait_horizons));
+
+    // the end edge
+    if (!period_known)
+      fail($sformatf("%s: bench error, the period's start is not known", what));
+    low = end_low[serial] > period_start ? end_low[serial] : period_start + 1;
+    load_base = waits_before(0, period_start);
+    drain_base = waits_before(1, period_start);
+    for (longint core_edge = low; core_edge <= bound; core_edge++) begin
+      if (saturate(waits_before(0, core_edge) - load_base) == int'(load_value[15:0])
+          && saturate(waits_before(1, core_edge) - drain_base) == int'(drain_value[15:0])) begin
+        if (first < 0)
+          first = core_edge;
+        last = core_edge;
+      end
+    end
+    if (first < 0) begin
+      fail($sformatf("%s: LOAD_WAIT %0d and DRAIN_WAIT %0d fit no end edge in cycles %0d to %0d; the bench counts %0d and %0d at the first, %0d and %0d at the last",
+                     what, load_value[15:0], drain_value[15:0], low, bound,
+                     waits_between(0, period_start, low), waits_between(1, period_start, low),
+                     waits_between(0, period_start, bound), waits_between(1, period_start, bound)));
+    end else begin
+      if (core_cycle - first < RING_HISTORY && ring_seen[first % RING_HISTORY] == ring_seen[last % RING_HISTORY])
+        edges_after = int'(taken - ring_seen[first % RING_HISTORY]);
+      note($sformatf("%s: LOAD_WAIT %0d, DRAIN_WAIT %0d, end edge %0d to %0d cycles before the bound, %s read at ring edge %0d after it",
+                     what, load_value[15:0], drain_value[15:0], bound - last, bound - first,
+                     register == REG_STATUS ? "STATUS" : register == REG_LOAD_WAIT ? "LOAD_WAIT" : "DRAIN_WAIT",
+                     edges_after));
+      period_start = first;
+      if (load_value[15:0] == WAIT_LIMIT || drain_value[15:0] == WAIT_LIMIT)
+        period_known = 1'b0;
+
+      // A saturated LOAD_WAIT no longer pins the end edge, so a held beat is not judged then.
+      if (held_judged && load_value[15:0] != WAIT_LIMIT)
+        check_held_beat(first, what);
+    end
+    held_judged = 1'b0;
+
+    // the placed read: new values from the bound on, old or new one edge before, never a mix
+    case (register)
+      REG_LOAD_WAIT: begin
+        new_value = load_value;
+        old_value = {16'h0, load_snapshot};
+      end
+      REG_DRAIN_WAIT: begin
+        new_value = drain_value;
+        old_value = {16'h0, drain_snapshot};
+      end
+      default: begin
+        early = early & STATUS_HORIZONS;
+        new_value = status_counts(wait_horizons, 0);
+        old_value = status_counts(wait_horizons - 1, 0);
+      end
+    endcase
+    case (mode)
+      AT_BOUND: matched = early === new_value;
+      BEFORE_BOUND: matched = early === new_value || early === old_value;
+      default: matched = early === new_value || early === 32'h0;
+    endcase
+    if (!matched)
+      fail($sformatf("%s: register %02h reads %h at ring edge %0d after the bound, before %h, after %h",
+                     what, register, early, taken - ring_bound, old_value, new_value));
+    else if (early !== new_value)
+      note($sformatf("%s: the read at ring edge %0d after the bound returned the old value", what, taken - ring_bound));
+    if (mode == AT_BOUND && edges_after == END_READ_EDGES)
+      bound_hits = bound_hits + 1;
+    if (mode == BEFORE_BOUND && edges_after == END_READ_EDGES - 1)
+      before_hits = before_hits + 1;
+    load_snapshot = load_value[15:0];
+    drain_snapshot = drain_value[15:0];
+  endtask
+
+  // a one-beat load, so the status crosses again with the same counts
+  task automatic status_load(output longint reference);
+    wait (!load_active);
+    beat_queue.push_back(load_header(1, SPARE_BASE, 1));
+    beat_queue.push_back('0);
+    send_beats();
+    reference = ring_seen[second_beat_cycle % RING_HISTORY];
+  endtask
+
+  function automatic logic [31:0] snapshot_of(logic [7:0] register);
+    return {16'h0, (register == REG_LOAD_WAIT) ? load_snapshot : drain_snapshot};
+  endfunction
+
+  function automatic logic [7:0] other_count(logic [7:0] register);
+    return (register == REG_LOAD_WAIT) ? REG_DRAIN_WAIT : REG_LOAD_WAIT;
+  endfunction
+
+  // Core reset 1 ns after ring_edge, with a first access to knot buffer 1 waiting
+  // through it. The ring side keeps its copies until the resend after the release brings 0.
+  bit pulse_done = 1'b0;
+  longint pulse_release_ring = 0;
+
+  task automatic core_reset_reads(longint ring_edge, int pattern, logic [7:0] register, string what);
+    logic [7:0] registers [2];
+    longint targets [2];
+    logic [31:0] kept [2];
+    logic [31:0] value [2];
+    longint taken [2];
+    bit matched;
+    registers[0] = register;
+    registers[1] = other_count(register);
+    kept[0] = snapshot_of(registers[0]);
+    kept[1] = snapshot_of(registers[1]);
+    case (pattern)
+      READ_FIRST: targets = '{ring_edge + 5, ring_edge + 17};
+      READ_BEFORE: targets = '{ring_edge + 4 + RESET_READ_EDGES - 1, ring_edge + 23};
+      READ_AT_BOUND: targets = '{ring_edge + 4 + RESET_READ_EDGES, ring_edge + 24};
+      default: targets = '{ring_edge + 2, ring_edge + 14};
+    endcase
+    held_armed = 1'b0;
+    load_random = 1'b0;
+    pulse_done = 1'b0;
+    fork
+      begin
+        while (ring_cycle < ring_edge)
+          @(posedge ring_clk);
+        #1.0;
+        core_reset_pulse(1'b1, SHORT, 1, 2);
+        pulse_release_ring = ring_cycle;
+        pulse_done = 1'b1;
+      end
+    join_none
+    for (int r = 0; r < 2; r++)
+      read_at(registers[r], targets[r], value[r], taken[r]);
+    wait (pulse_done);
+
+    for (int r = 0; r < 2; r++) begin
+      if (taken[r] >= pulse_release_ring + RESET_READ_EDGES)
+        matched = value[r] === 32'h0;
+      else if (taken[r] > pulse_release_ring)
+        matched = value[r] === kept[r] || value[r] === 32'h0;
+      else
+        matched = value[r] === kept[r];
+      if (!matched)
+        fail($sformatf("%s: register %02h reads %h at ring edge %0d after core_rst_n rose, held %h before",
+                       what, registers[r], value[r], taken[r] - pulse_release_ring, kept[r]));
+    end
+    note($sformatf("%s: core reset at ring edge %0d, reads at edges %0d and %0d after the release",
+                   what, ring_edge, taken[0] - pulse_release_ring, taken[1] - pulse_release_ring));
+    load_snapshot = '0;
+    drain_snapshot = '0;
+    wait_horizons = 0;
+    check_first_header(what);
+  endtask
+
+  // Ring reset 1 ns after ring_edge. The copies read 0 until the resend brings the
+  // counts back, and the counting goes on.
+  task automatic ring_reset_reads(longint ring_edge, int pattern, logic [7:0] register, string what);
+    longint target;
+    longint taken;
+    logic [31:0] value;
+    logic [31:0] kept;
+    bit matched;
+    ring_wait();
+    while (ring_cycle < ring_edge)
+      @(posedge ring_clk);
+    #1.0;
+    ring_reset_pulse();
+    ring_cleared = 1'b1;
+    case (pattern)
+      READ_FIRST: target = ring_release_cycle + RING_FIRST_READ;
+      READ_BEFORE: target = ring_release_cycle + RESET_READ_EDGES - 1;
+      default: target = ring_release_cycle + RESET_READ_EDGES;
+    endcase
+    kept = snapshot_of(register);
+    read_at(register, target, value, taken);
+    if (taken >= ring_release_cycle + RESET_READ_EDGES)
+      matched = value === kept;
+    else
+      matched = value === kept || value === 32'h0;
+    if (!matched)
+      fail($sformatf("%s: register %02h reads %h at ring edge %0d after ring_rst_n rose, expected %h",
+                     what, register, value, taken - ring_release_cycle, kept));
+    expect_register(other_count(register), snapshot_of(other_count(register)), what);
+    note($sformatf("%s: ring reset at ring edge %0d, read at edge %0d after the release",
+                   what, ring_edge, taken - ring_release_cycle));
+  endtask
+
+  // The first access waits through the reset, so it sees one wait at the first edge out of
+  // reset and then its 7 beats with load_valid low after them.
+  task automatic check_first_period(string what);
+    if (load_snapshot != 16'd8)
+      fail($sformatf("%s: LOAD_WAIT %0d, expected 8 for a load held through the reset", what, load_snapshot));
+  endtask
+
+  task automatic test_port_waits();
+    int seed = 5;
+    int reset_patterns [6] = '{READ_DURING, READ_FIRST, READ_AT_BOUND, READ_BEFORE, READ_AT_BOUND, READ_DURING};
+    int serial;
+    int next;
+    int last;
+    int floor;
+    int waited;
+    longint reference;
+    logic [31:0] value;
+    longint taken;
+    if ($value$plusargs("seed=%d", seed))
+      random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1;
+    read_case(SHORT);
+    initial_reset();
+    waits_on = 1'b1;
+    write_k_table(SHORT);
+
+    // contention-free loads
+    drain_mode = DRAIN_ALWAYS;
+    load_link(SHORT);
+    load_knots(SHORT, 0, 2, 0);
+    repeat (3) @(posedge core_clk);
+    load_knots(SHORT, 0, 2, 1);
+    beat_queue.push_back(load_header(1, SPARE_BASE, 3));
+    for (int b = 0; b < 3; b++)
+      beat_queue.push_back({4{32'h5A5A_0000 + 32'(b)}});
+    beat_queue.push_back(load_header(3, 0, 2));
+    beat_queue.push_back('1);
+    beat_queue.push_back('1);
+    beat_queue.push_back(load_header(0, 0, 0));
+    beat_queue.push_back(load_header(1, SPARE_BASE + 20, 2));
+    beat_queue.push_back('0);
+    beat_queue.push_back('0);
+    send_beats();
+    load_gap = 1;
+    load_knots(SHORT, 0, 2, 1);
+    load_gap = 0;
+
+    // One count a header and a written data beat. send_beats offers the next header in the
+    // cycle after the last beat, so a load counts n + 1 unless a gap follows it: 65 for the
+    // link, 7 for the knots before the gap, 8 and 4 for the next two, 1 for each rejected
+    // header and 3 for the two beats before the load with gaps, which counts nothing.
+    floor = 65 + 7 + 8 + 4 + 1 + 1 + 3;
+    start_short(1, 0, serial);
+    check_period(serial, AT_BOUND, REG_LOAD_WAIT, "contention-free loads");
+    if (load_snapshot != 16'(floor) || drain_snapshot != 16'h0)
+      fail($sformatf("contention-free loads: LOAD_WAIT %0d and DRAIN_WAIT %0d, expected %0d and 0",
+                     load_snapshot, drain_snapshot, floor));
+
+    // random back-pressure on both ports
+    drain_mode = DRAIN_RANDOM;
+    start_short(1, 1, serial);
+    wait_status(STATUS_BUSY, STATUS_BUSY, 6, "random back-pressure");
+    load_traffic(1, random_range(1, 3), HELD_STREAM);
+    check_period(serial, BEFORE_BOUND, REG_LOAD_WAIT, "random back-pressure 1");
+
+    // Every wait of this period comes before the START and none near its end, which leaves
+    // the counts only one end edge to fit.
+    load_traffic(1, 3, HELD_NONE);
+    start_short(1, 0, serial);
+    check_period(serial, RING_RESET_AFTER, REG_DRAIN_WAIT, "random back-pressure 2, ring reset after the end");
+    start_short(2, 1, serial);
+    wait_status(STATUS_BUSY, STATUS_BUSY, 6, "random back-pressure");
+    load_traffic(1, random_range(1, 3), HELD_LINK);
+    check_period(serial, AT_BOUND, REG_DRAIN_WAIT, "random back-pressure 3");
+
+    // ring reset alone in each ring cycle of a status transfer
+    for (int k = 0; k < 6; k++) begin
+      status_load(reference);
+      ring_reset_reads(reference + 1 + k, k % 3, (k % 2 == 0) ? REG_LOAD_WAIT : REG_DRAIN_WAIT,
+                       $sformatf("ring reset %0d ring cycles after a load", k + 1));
+    end
+
+    // back-to-back horizons, each START written while the one before runs
+    start_short(1, 0, serial);
+    wait_status(STATUS_BUSY, STATUS_BUSY, 6, "back-to-back");
+    start_short(1, 1, next);
+    load_traffic(0, 1, HELD_SPARE);
+    check_period(serial, AT_BOUND, REG_STATUS, "back-to-back 1");
+    start_short(2, 0, last);
+    load_traffic(1, 1, HELD_SPARE);
+    check_period(next, BEFORE_BOUND, REG_DRAIN_WAIT, "back-to-back 2");
+    load_traffic(0, 1, HELD_SPARE);
+    check_period(last, AT_BOUND, REG_LOAD_WAIT, "back-to-back 3");
+
+    // Saturation. The drain is held after a horizon, so the next one waits for its Jacobian
+    // location and holds back a link load, and both counts pass 65,535 in one period.
+    wait_drained(horizon_limit(2), "before the drain is held");
+    drain_mode = DRAIN_HOLD;
+    start_short(1, 1, serial);
+    wait_status(STATUS_BUSY, STATUS_BUSY, 6, "saturation");
+    load_traffic(1, 0, HELD_SPARE);
+    check_period(serial, AT_BOUND, REG_DRAIN_WAIT, "drain held");
+    start_short(1, 1, serial);
+    wait_status(STATUS_BUSY | STATUS_PENDING, STATUS_BUSY, 6, "saturation");
+    load_traffic(1, 0, HELD_LINK);
+    repeat (2000) @(posedge core_clk);
+    ring_write(REG_LOAD_WAIT, 32'h0000_1234);
+    ring_write(REG_DRAIN_WAIT, 32'h0000_4321);
+    expect_register(REG_LOAD_WAIT, snapshot_of(REG_LOAD_WAIT), "LOAD_WAIT within a period, after a write");
+    expect_register(REG_DRAIN_WAIT, snapshot_of(REG_DRAIN_WAIT), "DRAIN_WAIT within a period, after a write");
+    waited = 0;
+    while ((waits_between(0, period_start, core_cycle + 1) <= WAIT_LIMIT + 2
+            || waits_between(1, period_start, core_cycle + 1) <= WAIT_LIMIT + 2) && waited < 80_000) begin
+      repeat (256) @(posedge core_clk);
+      waited = waited + 256;
+    end
+    wait_status(STATUS_BUSY | STATUS_HORIZONS, STATUS_BUSY | status_counts(wait_horizons, 0), 1, "saturation");
+    if (waits_between(0, period_start, core_cycle + 1) <= WAIT_LIMIT || waits_between(1, period_start, core_cycle + 1) <= WAIT_LIMIT)
+      fail($sformatf("saturation: the bench saw only %0d load and %0d drain waits",
+                     waits_between(0, period_start, core_cycle + 1), waits_between(1, period_start, core_cycle + 1)));
+    drain_mode = DRAIN_RANDOM;
+    check_period(serial, AT_BOUND, REG_LOAD_WAIT, "saturation");
+    if (load_snapshot != 16'hFFFF || drain_snapshot != 16'hFFFF)
+      fail($sformatf("saturation: LOAD_WAIT %h and DRAIN_WAIT %h", load_snapshot, drain_snapshot));
+
+    // core reset alone, in the count and in each ring cycle of a status transfer
+    for (int k = 0; k < 6; k++) begin
+      status_load(reference);
+      core_reset_reads(reference + 1 + k, reset_patterns[k], (k == 0) ? REG_DRAIN_WAIT : REG_LOAD_WAIT,
+                       $sformatf("core reset %0d ring cycles after a load", k + 1));
+      start_short(1, 0, serial);
+      if (k % 2 == 1) begin
+        wait_status(STATUS_BUSY, STATUS_BUSY, 6, "after core reset");
+        load_traffic(0, 1, HELD_STREAM);
+      end
+      check_period(serial, (k % 2 == 0) ? BEFORE_BOUND : AT_BOUND, (k == 3) ? REG_STATUS : REG_LOAD_WAIT,
+                   "first period after core reset");
+      if (k % 2 == 0)
+        check_first_period("first period after core reset");
+    end
+
+    // both resets
+    status_load(reference);
+    while (ring_cycle < reference + 2)
+      @(posedge ring_clk);
+    #1.0;
+    load_random = 1'b0;
+    ring_reset_assert();
+    core_reset_pulse(1'b1, SHORT, 1, 2);
+    ring_reset_release();
+    ring_cleared = 1'b1;
+    read_at(REG_LOAD_WAIT, ring_release_cycle + RING_FIRST_READ, value, taken);
+    if (value !== 32'h0)
+      fail($sformatf("both resets: LOAD_WAIT %h at ring edge %0d after the release", value, taken - ring_release_cycle));
+    expect_register(REG_DRAIN_WAIT, 32'h0, "both resets");
+    check_first_header("both resets");
+    load_snapshot = '0;
+    drain_snapshot = '0;
+    wait_horizons = 0;
+    start_short(2, 0, serial);
+    check_period(serial, AT_BOUND, REG_DRAIN_WAIT, "first period after both resets");
+    check_first_period("first period after both resets");
+
+    note($sformatf("reads exactly at the 10th ring edge after the end: %0d, at the 9th: %0d", bound_hits, before_hits));
+    if (bound_hits == 0 || before_hits == 0)
+      fail("no read fell exactly on the 10th, or the 9th, ring edge after an end");
+    note($sformatf("held data beats judged: %0d to a knot buffer, %0d to link_mem", held_knot_hits, held_link_hits));
+    if (held_knot_hits == 0 || held_link_hits == 0)
+      fail("no held data beat was judged against its horizon's end, to a knot buffer or to link_mem");
+  endtask
+
   // watchdog and test selection
   bit selected = 1'b0;
 
@@ -1556,6 +2236,7 @@
       "crossing_resets": return 8;
       "backpressure": return 16;
       "load_rules": return 8;
+      "port_waits": return 64;
       default: return 2;
     endcase
   endfunction
@@ -1573,7 +2254,7 @@
         finish_run();
       end
     join_none
-    if (!(test_name inside {"workload", "kcols", "clip", "core_reset", "ring_reset", "both_resets", "crossing_resets", "backpressure", "load_rules", "registers", "test_mode"})) begin
+    if (!(test_name inside {"workload", "kcols", "clip", "core_reset", "ring_reset", "both_resets", "crossing_resets", "backpressure", "load_rules", "registers", "test_mode", "port_waits"})) begin
       fail({"unknown test ", test_name});
       finish_run();
     end
@@ -1668,5 +2349,13 @@
       end_of_test();
     end
   end
+
+  initial begin
+    wait (selected);
+    if (test_name == "port_waits") begin
+      test_port_waits();
+      end_of_test();
+    end
+  end
 
 endmodule
