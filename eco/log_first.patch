diff -rup a/rtl/charadrius_loe.sv b/rtl/charadrius_loe.sv
--- a/rtl/charadrius_loe.sv	2026-12-27 06:58:18.365136823 +0000
+++ b/rtl/charadrius_loe.sv	2026-12-27 06:58:18.366983579 +0000
@@ -47,6 +47,7 @@ module charadrius_loe #(
 
   logic                init_done;
   logic                enable_core;
+  logic                log_first;
   logic [5:0]          flush_delay;
 
   logic                s1_valid;
@@ -273,6 +274,7 @@ module charadrius_loe #(
     .scan_en           (scan_en),
     .flush_delay       (flush_delay),
     .drain_full        (drain_full),
+    .log_first         (log_first),
     .target_entry      (s2_entry),
     .keepout_row       (keepout_row),
     .insert_valid      (insert_valid),
@@ -448,6 +450,7 @@ module charadrius_loe #(
     .rst_n        (rst_core_n),
     .flush_delay  (flush_delay),
     .enable       (enable_core),
+    .log_first    (log_first),
     .init_done    (init_done),
     .status       (status),
     .accepted     (accepted),
diff -rup a/rtl/loe_apb_regs.sv b/rtl/loe_apb_regs.sv
--- a/rtl/loe_apb_regs.sv	2026-12-27 06:58:18.365174079 +0000
+++ b/rtl/loe_apb_regs.sv	2026-12-27 06:58:18.366890220 +0000
@@ -17,6 +17,7 @@ module loe_apb_regs (
   input  logic        rst_n,
   output logic [5:0]  flush_delay,
   output logic        enable,
+  output logic        log_first,
   input  logic        init_done,
   // verilator lint_off UNUSEDSIGNAL
   input  logic [31:0] status,
@@ -30,6 +31,7 @@ module loe_apb_regs (
 );
 
   logic        ctrl_enable;
+  logic        ctrl_log_first;
   logic [5:0]  ctrl_flush_delay;
   logic [31:0] ctrl_word;
   logic        ctrl_select;
@@ -58,7 +60,7 @@ module loe_apb_regs (
   // address decode
   assign ctrl_select = apb_paddr == 12'h000;
   assign core_select = (apb_paddr[11:5] == 7'd0) & (apb_paddr[4:2] != 3'd0) & (apb_paddr[1:0] == 2'd0);
-  assign ctrl_word = {18'b0, ctrl_flush_delay, 7'b0, ctrl_enable};
+  assign ctrl_word = {18'b0, ctrl_flush_delay, 6'b0, ctrl_log_first, ctrl_enable};
 
   always_comb begin
     case (apb_paddr[4:2])
@@ -133,9 +135,11 @@ module loe_apb_regs (
   always_ff @(posedge pclk) begin
     if (!presetn_sync) begin
       ctrl_enable <= 1'b1;
+      ctrl_log_first <= 1'b0;
       ctrl_flush_delay <= 6'd8;
     end else if (apb_psel && apb_penable && pready_q && apb_pwrite && ctrl_select) begin
       ctrl_enable <= apb_pwdata[0];
+      ctrl_log_first <= apb_pwdata[1];
       ctrl_flush_delay <= apb_pwdata[13:8];
     end
   end
@@ -147,6 +151,13 @@ module loe_apb_regs (
     .q     (enable)
   );
 
+  loe_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_log_first_sync (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     (ctrl_log_first),
+    .q     (log_first)
+  );
+
   loe_sync #(.WIDTH(6), .RESET_VALUE(6'd8)) u_flush_delay_sync (
     .clk   (clk),
     .rst_n (rst_n),
diff -rup a/rtl/loe_window.sv b/rtl/loe_window.sv
--- a/rtl/loe_window.sv	2026-12-27 06:58:18.365236531 +0000
+++ b/rtl/loe_window.sv	2026-12-27 06:58:18.366929739 +0000
@@ -6,6 +6,7 @@ module loe_window #(
   input  logic                scan_en,
   input  logic [5:0]          flush_delay,
   input  logic                drain_full,
+  input  logic                log_first,
 
   input  logic [5:0]          target_entry,
   input  logic [DEPTH-1:0]    keepout_row,
@@ -79,6 +80,10 @@ module loe_window #(
   logic             near_full;
   logic [DEPTH-1:0] eligible;
   logic [DEPTH-1:0] candidate;
+  logic [DEPTH-1:0] log_entry;
+  logic [DEPTH-1:0] log_waiting;
+  logic             first;
+  logic [DEPTH-1:0] pick;
 
   function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
     lowest_of_eight = 3'd0;
@@ -150,15 +155,34 @@ module loe_window #(
     );
   end
 
+  // log-first mask
+  // first is built from registers alone, so it is ready beside the row reduction. a log entry
+  // counts only after an eligible cycle, and it may then be no candidate (near full has lapsed),
+  // which leaves pick empty for that cycle.
+  always_comb begin
+    for (int i = 0; i < DEPTH; i++) begin
+      log_entry[i] = kind[i][0];
+      log_waiting[i] = valid[i] & log_entry[i] & ~keepout[i] & (eligible_count[i] != 3'd0);
+    end
+  end
+
+  assign first = log_first & |log_waiting;
+
+  always_comb begin
+    for (int i = 0; i < DEPTH; i++) begin
+      pick[i] = candidate[i] & (log_entry[i] | waited[i][5] | ~first);
+    end
+  end
+
   // oldest select
   always_comb begin
     for (int i = 0; i < DEPTH; i++) begin
-      grant[i] = candidate[i] & ~|(older[i] & candidate);
+      grant[i] = pick[i] & ~|(older[i] & pick);
     end
   end
 
-  // the age order is total over valid entries, so some candidate always wins
-  assign drain_push = |candidate;
+  // the age order is total over valid entries, so some picked entry always wins
+  assign drain_push = |pick;
 
   // granted entry to the drain queue
   always_comb begin
@@ -308,6 +332,13 @@ module loe_window #(
     end
   end
 
+  // kind bit 0 marks a log entry only because the reserved kind is never inserted
+  always_ff @(posedge clk) begin
+    if (rst_n && insert_valid) begin
+      assert (store_kind != 2'd3);
+    end
+  end
+
   // state for the conflict check and the walker
   assign entry_valid = valid;
 
diff -rup a/tb/loe_tb.sv b/tb/loe_tb.sv
--- a/tb/loe_tb.sv	2026-12-27 06:58:18.365302930 +0000
+++ b/tb/loe_tb.sv	2026-12-27 06:58:18.367051200 +0000
@@ -17,7 +17,8 @@ module loe_tb;
   localparam logic [11:0] REG_OVERFLOWS = 12'h01C;
 
   localparam logic [31:0] CTRL_RESET = 32'h0000_0801;
-  localparam logic [31:0] CTRL_MASK = 32'h0000_3F01;
+  localparam logic [31:0] CTRL_MASK = 32'h0000_3F03;
+  localparam logic [31:0] CTRL_LOG_FIRST = 32'h0000_0002;
   localparam logic [31:0] STATUS_IDLE = 32'h0000_0003;
 
   localparam int INIT_CYCLES = 256;
@@ -1221,6 +1222,7 @@ module loe_tb;
     logic [7:0] txid;
     logic [1:0] kind;
     bit media_ready;
+    bit log_first;
     bit ready;
     bit rsp_valid;
     bit rsp_hold;
@@ -1233,6 +1235,8 @@ module loe_tb;
   vector_t vectors[$];
   int vector_stores;
   int vector_flush_delay;
+  int log_first_cycles[$];
+  bit log_first_values[$];
 
   task automatic read_vectors(input string path);
     int fd;
@@ -1242,7 +1246,7 @@ module loe_tb;
     int header_stores;
     string text;
     vector_t v;
-    logic [63:0] f[14];
+    logic [63:0] f[15];
     fd = $fopen(path, "r");
     if (fd == 0) begin
       fail($sformatf("cannot open %s", path));
@@ -1263,8 +1267,17 @@ module loe_tb;
         void'($sscanf(text, "# flush_delay %d", vector_flush_delay));
         continue;
       end
-      fields = $sscanf(text, "%h %h %h %h %h %h %h | %h %h %h %h %h %h %h",
-                       f[0], f[1], f[2], f[3], f[4], f[5], f[6], f[7], f[8], f[9], f[10], f[11], f[12], f[13]);
+      // ECO cases carry LOG_FIRST as an eighth input
+      fields = $sscanf(text, "%h %h %h %h %h %h %h %h | %h %h %h %h %h %h %h",
+                       f[0], f[1], f[2], f[3], f[4], f[5], f[6], f[14], f[7], f[8], f[9], f[10], f[11], f[12],
+                       f[13]);
+      if (fields == 15) begin
+        fields = 14;
+      end else begin
+        f[14] = '0;
+        fields = $sscanf(text, "%h %h %h %h %h %h %h | %h %h %h %h %h %h %h",
+                         f[0], f[1], f[2], f[3], f[4], f[5], f[6], f[7], f[8], f[9], f[10], f[11], f[12], f[13]);
+      end
       if (fields != 14) begin
         fail($sformatf("%s line %0d: %0d fields read, 14 expected", path, number, fields));
         return;
@@ -1276,6 +1289,7 @@ module loe_tb;
       v.txid = f[4][7:0];
       v.kind = f[5][1:0];
       v.media_ready = f[6][0];
+      v.log_first = f[14][0];
       v.ready = f[7][0];
       v.rsp_valid = f[8][0];
       v.rsp_hold = f[9][0];
@@ -1291,6 +1305,56 @@ module loe_tb;
     if (vectors.size() == 0)
       fail($sformatf("%s holds no cycles", path));
     vector_stores = header_stores;
+
+    // cycles in which the core sees a new LOG_FIRST, starting from its reset value
+    log_first_cycles.delete();
+    log_first_values.delete();
+    for (int k = 0; k < vectors.size(); k++)
+      if (vectors[k].log_first != (k == 0 ? 1'b0 : vectors[k - 1].log_first)) begin
+        log_first_cycles.push_back(k);
+        log_first_values.push_back(vectors[k].log_first);
+      end
+  endtask
+
+  // Each LOG_FIRST change is an APB write of CTRL whose pclk edge falls a quarter into the cycle two
+  // before the change, so the core sees it exactly at its vector cycle. pclk spans eight clk cycles,
+  // so the changes of one case must share a phase, and pclk is started on it.
+  function automatic real change_edge_ns(input int cycle);
+    return (8.5 + cycle - 2 + 0.25) * period_ns;
+  endfunction
+
+  task automatic align_pclk();
+    real edge_ns;
+    if (log_first_cycles.size() == 0)
+      return;
+    if (period_ns != 1.25)
+      fail($sformatf("LOG_FIRST changes need eight clk cycles to a pclk cycle, period_ns is %0.3f", period_ns));
+    foreach (log_first_cycles[i]) begin
+      if (log_first_cycles[i] < 40 || (i > 0 && log_first_cycles[i] - log_first_cycles[i - 1] < 40))
+        fail($sformatf("LOG_FIRST change at vector cycle %0d too early or too close to the last", log_first_cycles[i]));
+      if ((log_first_cycles[i] - log_first_cycles[0]) % 8 != 0)
+        fail($sformatf("LOG_FIRST change at vector cycle %0d off the pclk phase of cycle %0d", log_first_cycles[i],
+                       log_first_cycles[0]));
+    end
+    edge_ns = change_edge_ns(log_first_cycles[0]) - PCLK_PERIOD_NS / 2.0;
+    while (edge_ns >= PCLK_PERIOD_NS)
+      edge_ns -= PCLK_PERIOD_NS;
+    pclk_start_ns = edge_ns;
+  endtask
+
+  task automatic write_log_first(input int cycle, input bit value);
+    logic [31:0] rdata;
+    bit error;
+    bit aborted;
+    real start_ns;
+    start_ns = change_edge_ns(cycle) - 1.5 * PCLK_PERIOD_NS;
+    #(start_ns - 1.0 - $realtime);
+    @(negedge pclk);
+    if ($realtime < start_ns - 0.01 || $realtime > start_ns + 0.01)
+      fail($sformatf("pclk falls at %0.3f ns, the write for vector cycle %0d needs %0.3f ns", $realtime, cycle, start_ns));
+    apb_access(1, REG_CTRL, CTRL_RESET | (value ? CTRL_LOG_FIRST : 32'h0), rdata, error, aborted, 1);
+    if (error || aborted)
+      fail($sformatf("CTRL write for vector cycle %0d refused", cycle));
   endtask
 
   task automatic compare_field(input int cycle, input string field, input logic [63:0] expected, input logic [63:0] actual);
@@ -1322,7 +1386,7 @@ module loe_tb;
     media_wr_ready = v.media_ready;
   endtask
 
-  task automatic report_throughput();
+  task automatic report_throughput(input bit strict);
     longint first;
     longint last;
     longint cycles;
@@ -1353,6 +1417,11 @@ module loe_tb;
         writes++;
     intake = accepts * 64.0 / (cycles * period_ns);
     media = writes * 64.0 / (cycles * period_ns);
+    if (!strict) begin
+      note($sformatf("log-first throughput: intake %0.2f GB/s, media %0.2f GB/s over %0d cycles", intake, media,
+                     cycles));
+      return;
+    end
     note($sformatf("FIGURE intake_gbps %0.2f", intake));
     note($sformatf("FIGURE media_gbps %0.2f", media));
     note($sformatf("steady window %0d cycles from clk edge %0d: %0d stores accepted, %0d media writes",
@@ -1380,8 +1449,12 @@ module loe_tb;
   task automatic run_vectors(input string name);
     step = {"vectors ", name};
     read_vectors({vector_directory, "/", name, ".vec"});
-    measuring = (name == "workload");
+    measuring = (name == "workload" || name == "eco_log_first");
     line_image.delete();
+    fork
+      foreach (log_first_cycles[i])
+        write_log_first(log_first_cycles[i], log_first_values[i]);
+    join_none
     initial_reset();
     if (vector_flush_delay >= 0)
       fork
@@ -1400,7 +1473,9 @@ module loe_tb;
     media_wr_ready = 1;
     wait_idle(5000);
     if (name == "workload")
-      report_throughput();
+      report_throughput(1);
+    if (name == "eco_log_first")
+      report_throughput(0);
   endtask
 
   // random traffic
@@ -2068,8 +2143,8 @@ module loe_tb;
 
     // ctrl fields
     step = "ctrl fields";
-    apb_write(REG_CTRL, 32'hFFFF_FFFF, 0);
-    apb_check(REG_CTRL, CTRL_MASK, 0);
+    apb_write(REG_CTRL, ~CTRL_LOG_FIRST, 0);
+    apb_check(REG_CTRL, CTRL_MASK & ~CTRL_LOG_FIRST, 0);
     apb_write(REG_CTRL, 32'h0, 0);
     apb_check(REG_CTRL, 32'h0, 0);
     repeat (8) @(negedge clk);
@@ -2378,11 +2453,135 @@ module loe_tb;
     foreach (cases[i])
       case (cases[i])
         "workload", "holds", "commits", "many_txns", "overflow", "backpressure", "stale_line", "walk_retry": ;
+        "log_first": cases[i] = "eco_log_first";
+        "log_first_toggle": cases[i] = "eco_toggle";
+        "log_first_lost": cases[i] = "eco_lost_cycle";
         default: return 0;
       endcase
     return 1;
   endfunction
 
+  // log-first select against CTRL writes
+
+  int trial_block;
+
+  // L0 and L turn eligible in one cycle, L0 by its wait and L by its fourth line, and L0 is
+  // granted as the older. D waits only for L0 and turns eligible one cycle later, so D and L
+  // meet in the cycle that begins 11 edges after L0's handshake, D the older. A write is
+  // started at a pclk fall 12 clk cycles before its loading rise, so that cycle begins at the
+  // given edge after the write's pclk edge.
+  task automatic log_first_trial(input int edge_after_write, input bit write, input bit value, output bit log_won);
+    logic [31:0] base;
+    longint handshake;
+    logic [31:0] rdata;
+    bit error;
+    bit aborted;
+    int log_id;
+    int data_id;
+    int line_ids[4];
+    int id;
+    base = DIRECTED_BASE + 32'h5000 + 32'(trial_block);
+    trial_block += 4;
+    @(negedge pclk);
+    handshake = edge_count + edge_after_write + 1;
+    fork
+      if (write) begin
+        apb_access(1, REG_CTRL, CTRL_RESET | (value ? CTRL_LOG_FIRST : 32'h0), rdata, error, aborted, 1);
+        if (error || aborted)
+          fail("CTRL write refused");
+      end
+      begin
+        send_at(handshake, KIND_LOG, {base, 2'd0}, '1, 8'h61, random_line(), log_id);
+        send_at(handshake + 1, KIND_DATA, {base + 32'h1, 2'd0}, '1, 8'h61, random_line(), data_id);
+        for (int k = 0; k < 4; k++) begin
+          send_at(handshake + 5 + k, KIND_LOG, {base + 32'h2, 2'(k)}, '1, 8'h62, random_line(), id);
+          line_ids[k] = id;
+        end
+      end
+    join
+    wait_idle(500);
+    if (response_hold[log_id] || response_hold[data_id] || response_hold[line_ids[0]] || response_hold[line_ids[3]])
+      fail("trial store held");
+    if (write_edge_of[log_id] > write_edge_of[data_id] || write_edge_of[log_id] > write_edge_of[line_ids[0]])
+      fail("the older log entry was not granted first");
+    log_won = write_edge_of[line_ids[0]] < write_edge_of[data_id];
+  endtask
+
+  task automatic expect_trial(input int edge_after_write, input bit write, input bit value, input bit expected,
+                              input string what);
+    bit log_won;
+    log_first_trial(edge_after_write, write, value, log_won);
+    if (log_won != expected)
+      fail($sformatf("%s: %s entry granted first, expected the %s entry", what, log_won ? "log" : "data",
+                     expected ? "log" : "data"));
+  endtask
+
+  task automatic settle_log_first(input bit value);
+    apb_write(REG_CTRL, CTRL_RESET | (value ? CTRL_LOG_FIRST : 32'h0), 0);
+    repeat (8) @(negedge clk);
+  endtask
+
+  task automatic warm_trial_txids();
+    int id;
+    send_accepted(KIND_DATA, {DIRECTED_BASE + 32'h4FF0, 2'd0}, '1, 8'h61, id);
+    send_accepted(KIND_DATA, {DIRECTED_BASE + 32'h4FF1, 2'd0}, '1, 8'h62, id);
+    wait_idle(500);
+  endtask
+
+  task automatic run_log_first_apb();
+    bit log_won;
+    step = "log_first read-back";
+    trial_block = 0;
+    media_wr_ready = 1;
+    initial_reset();
+    wait_core_up();
+    apb_check(REG_CTRL, CTRL_RESET, 0);
+    apb_write(REG_CTRL, CTRL_RESET | CTRL_LOG_FIRST, 0);
+    apb_check(REG_CTRL, CTRL_RESET | CTRL_LOG_FIRST, 0);
+    apb_write(REG_CTRL, CTRL_RESET, 0);
+    apb_check(REG_CTRL, CTRL_RESET, 0);
+
+    step = "log_first steady";
+    warm_trial_txids();
+    settle_log_first(0);
+    expect_trial(2, 0, 0, 0, "bit clear");
+    settle_log_first(1);
+    expect_trial(2, 0, 0, 1, "bit set");
+
+    // the select must use the old value in the cycle that begins at the first edge after the
+    // write and the new one from the third, and either at the second
+    step = "log_first write latency";
+    for (int value = 1; value >= 0; value--)
+      for (int edges = 1; edges <= 4; edges++) begin
+        settle_log_first(!value);
+        log_first_trial(edges, 1, value[0], log_won);
+        if (edges == 1 && log_won != !value)
+          fail($sformatf("LOG_FIRST = %0d used in the cycle that begins at the first clk edge after its write", value));
+        if (edges >= 3 && log_won != value)
+          fail($sformatf("LOG_FIRST = %0d not used in the cycle that begins at clk edge %0d after its write", value,
+                         edges));
+        if (edges == 2)
+          note($sformatf("LOG_FIRST = %0d used from the cycle that begins at clk edge %0d after its write", value,
+                         log_won == value ? 2 : 3));
+      end
+
+    step = "log_first through a core reset";
+    settle_log_first(1);
+    pulse_core_reset(CORE_RESET_CYCLES);
+    wait_core_up();
+    apb_check(REG_CTRL, CTRL_RESET | CTRL_LOG_FIRST, 0);
+    warm_trial_txids();
+    expect_trial(2, 0, 0, 1, "bit set before a core reset");
+
+    step = "log_first after an apb reset";
+    @(negedge pclk);
+    pulse_apb_reset(APB_RESET_CYCLES);
+    repeat (8) @(negedge pclk);
+    apb_check(REG_CTRL, CTRL_RESET, 0);
+    expect_trial(2, 0, 0, 0, "bit set before an apb reset");
+    check_counters();
+  endtask
+
   // top level
 
   initial begin
@@ -2449,6 +2648,10 @@ module loe_tb;
       vector_directory = "tests/cases";
     void'($urandom(seed));
     pclk_start_ns = 0.25 + $urandom_range(900) / 100.0;
+    if (vector_cases(test_name, cases)) begin
+      read_vectors({vector_directory, "/", cases[0], ".vec"});
+      align_pclk();
+    end
 
     clocks_started = 1;
     fork
@@ -2468,6 +2671,7 @@ module loe_tb;
         run_vectors(cases[i]);
     end else begin
       case (test_name)
+        "log_first_apb": run_log_first_apb();
         "random": run_random();
         "contention": run_contention();
         "directed", "stale_open", "stale_open_split", "stale_response", "stale_response_split", "walk_refused":
diff -rup a/tb/trace/loe_trace_tb.sv b/tb/trace/loe_trace_tb.sv
--- a/tb/trace/loe_trace_tb.sv	2026-12-27 06:58:18.365384982 +0000
+++ b/tb/trace/loe_trace_tb.sv	2026-12-27 06:58:18.367162205 +0000
@@ -33,6 +33,11 @@ module loe_trace_tb;
 
   charadrius_loe dut (.*);
 
+  // LOG_FIRST is forced at the core side, where the model takes it, and changes just after the
+  // rising edge that starts its vector cycle. The bench covers the CTRL write and its synchronizer.
+  logic log_first;
+  initial force dut.log_first = log_first;
+
   // clocks
   initial clk = 1'b0;
   always #0.625 clk = ~clk;
@@ -53,7 +58,7 @@ module loe_trace_tb;
   int grants;
   int flush_delay;
   string text;
-  logic [63:0] f[7];
+  logic [63:0] f[8];
 
   initial begin
     if (!$value$plusargs("vec=%s", path)) begin
@@ -81,6 +86,7 @@ module loe_trace_tb;
     scan_en = 0;
     scan_mode = 0;
     scan_in = '0;
+    log_first = 0;
 
     // reset released at a falling edge, so the next rising edge is edge 0
     rst_n = 0;
@@ -102,13 +108,16 @@ module loe_trace_tb;
         continue;
       end
 
-      fields = $sscanf(text, "%h %h %h %h %h %h %h", f[0], f[1], f[2], f[3], f[4], f[5], f[6]);
-      if (fields != 7) begin
+      // ECO cases carry LOG_FIRST as an eighth input, base cases stop at the bar
+      f[7] = '0;
+      fields = $sscanf(text, "%h %h %h %h %h %h %h %h", f[0], f[1], f[2], f[3], f[4], f[5], f[6], f[7]);
+      if (fields != 7 && fields != 8) begin
         $display("TRACE ERROR line not understood: %s", text);
         $finish;
       end
       @(posedge clk);
       cycle++;
+      log_first <= f[7][0];
       @(negedge clk);
       if (|dut.u_window.grant) begin
         grants++;
@@ -116,6 +125,8 @@ module loe_trace_tb;
           if (dut.u_window.grant[i])
             $display("GRANT %0d %0d %0d %0d", cycle, i, dut.u_window.drain_kind, dut.u_window.drain_txid);
       end
+      if (dut.u_window.drain_push != |dut.u_window.grant)
+        $display("PUSH %0d %0d", cycle, dut.u_window.drain_push);
       cache_st_valid = f[0][0];
       cache_st_addr = f[1][33:0];
       cache_st_data = seed_data(f[2][31:0]);
