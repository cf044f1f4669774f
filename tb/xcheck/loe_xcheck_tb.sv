`timescale 1ns/1ps

module loe_xcheck_tb;

  localparam real CLK_HALF_NS = 0.625;
  localparam real PCLK_HALF_NS = 5.0;
  localparam real PCLK_OFFSET_NS = 1.7;

  localparam int SYNC_STAGES = 2;
  localparam int READY_CYCLE = 258;
  localparam int STORE_TIMEOUT = 400;
  localparam int RESPONSE_TIMEOUT = 40;
  localparam int DRAIN_TIMEOUT = 400;
  localparam int APB_TIMEOUT = 40;
  localparam int IDLE_CYCLES = 300;
  localparam int REPORT_FIRST = 4;
  localparam int MAX_KINDS = 32;

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_LOG = 2'd1;
  localparam logic [1:0] KIND_COMMIT = 2'd2;
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_ACCEPTED = 12'h008;
  localparam logic [11:0] REG_UNMAPPED = 12'h020;

  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic cache_st_valid;
  logic cache_st_ready;
  logic [33:0] cache_st_addr;
  logic [511:0] cache_st_data;
  logic [63:0] cache_st_be;
  logic [7:0] cache_st_txid;
  logic [1:0] cache_st_kind;
  logic cache_rsp_valid;
  logic cache_rsp_hold;
  logic [7:0] cache_rsp_txid;
  logic media_wr_valid;
  logic media_wr_ready;
  logic [33:0] media_wr_addr;
  logic [511:0] media_wr_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  charadrius_loe dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .cache_st_valid(cache_st_valid),
    .cache_st_ready(cache_st_ready),
    .cache_st_addr(cache_st_addr),
    .cache_st_data(cache_st_data),
    .cache_st_be(cache_st_be),
    .cache_st_txid(cache_st_txid),
    .cache_st_kind(cache_st_kind),
    .cache_rsp_valid(cache_rsp_valid),
    .cache_rsp_hold(cache_rsp_hold),
    .cache_rsp_txid(cache_rsp_txid),
    .media_wr_valid(media_wr_valid),
    .media_wr_ready(media_wr_ready),
    .media_wr_addr(media_wr_addr),
    .media_wr_data(media_wr_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  bit clocks_on = 0;

  initial begin
    clk = 0;
    wait (clocks_on);
    forever #CLK_HALF_NS clk = ~clk;
  end

  // the offset keeps pclk edges clear of every clk edge
  initial begin
    pclk = 0;
    wait (clocks_on);
    #PCLK_OFFSET_NS;
    forever #PCLK_HALF_NS pclk = ~pclk;
  end

  // findings, grouped by key so that a long run of one fault prints its first few and its last
  int errors = 0;
  int kinds = 0;
  string step = "power-up";
  string finding_key [MAX_KINDS];
  int finding_count [MAX_KINDS];
  realtime finding_first [MAX_KINDS];
  realtime finding_last [MAX_KINDS];
  string finding_message [MAX_KINDS];

  function automatic void flag(input string key, input string message);
    int slot = kinds;

    errors++;
    for (int i = 0; i < kinds; i++)
      if (finding_key[i] == key)
        slot = i;
    if (slot == kinds) begin
      if (kinds == MAX_KINDS)
        slot = MAX_KINDS - 1;
      else
        kinds++;
      finding_key[slot] = key;
      finding_count[slot] = 0;
      finding_first[slot] = $realtime;
    end

    finding_count[slot]++;
    finding_last[slot] = $realtime;
    finding_message[slot] = $sformatf("%s at %0.3f ns (%s)", message, $realtime, step);
    if (finding_count[slot] <= REPORT_FIRST)
      $display("xcheck: %s", finding_message[slot]);
  endfunction

  function automatic void summarize();
    for (int i = 0; i < kinds; i++) begin
      $display("xcheck summary: %s, %0d findings from %0.3f to %0.3f ns", finding_key[i], finding_count[i],
               finding_first[i], finding_last[i]);
      if (finding_count[i] > REPORT_FIRST)
        $display("xcheck summary: last %s", finding_message[i]);
    end
  endfunction

  // core domain reset phase
  // core_cycle is -1 while rst_n is sampled low, then k in cycle k after the first edge that samples it high
  bit core_reset_seen = 0;
  bit core_armed = 0;
  bit core_flushed = 0;
  bit core_traffic = 0;
  int core_cycle = -1;
  int core_releases = 0;
  int ready_rises = 0;
  int core_samples = 0;

  always @(negedge rst_n) begin
    core_reset_seen = 1;
    core_flushed = 0;
    core_traffic = 0;
    #0.001;
    if (cache_st_ready !== 1'b0)
      flag("cache_st_ready at reset", $sformatf("cache_st_ready=%b after rst_n fell, expected 0",
                                                cache_st_ready));
    if (media_wr_valid !== 1'b0)
      flag("media_wr_valid at reset", $sformatf("media_wr_valid=%b after rst_n fell, expected 0",
                                                media_wr_valid));
  end

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      core_armed <= 1;
      core_flushed <= 1;
      core_cycle <= -1;
    end else if (rst_n === 1'b1 && core_armed) begin
      if (core_cycle == -1)
        core_releases <= core_releases + 1;
      if (core_cycle < 1_000_000)
        core_cycle <= core_cycle + 1;
    end
  end

  // apb domain reset phase, counted the same way on pclk
  bit apb_reset_seen = 0;
  bit apb_armed = 0;
  int apb_cycle = -1;
  int apb_samples = 0;

  always @(negedge presetn) begin
    apb_reset_seen = 1;
    #0.001;
    if (apb_pready !== 1'b0)
      flag("apb_pready at reset", $sformatf("apb_pready=%b after presetn fell, expected 0", apb_pready));
  end

  always @(posedge pclk) begin
    if (presetn === 1'b0) begin
      apb_armed <= 1;
      apb_cycle <= -1;
    end else if (presetn === 1'b1 && apb_armed && apb_cycle < 1_000_000) begin
      apb_cycle <= apb_cycle + 1;
    end
  end

  // control outputs must be 0 or 1
  // they are cache_st_ready, cache_rsp_valid, cache_rsp_hold, media_wr_valid, apb_pready and apb_pslverr.
  // cache_rsp_txid, media_wr_addr, media_wr_data and apb_prdata are checked only while their valid is 1, and
  // scan_out is left out because the flow drives it from the chains.
  function automatic void expect_known(input string name, input logic value, input string where);
    if ($isunknown(value))
      flag({"unknown ", name}, $sformatf("unknown %s=%b %s", name, value, where));
  endfunction

  function automatic void check_core_known(input string when);
    string where = $sformatf("%s, core cycle %0d", when, core_cycle);

    expect_known("cache_st_ready", cache_st_ready, where);
    expect_known("media_wr_valid", media_wr_valid, where);
    if (core_armed) begin
      expect_known("cache_rsp_valid", cache_rsp_valid, where);
      expect_known("cache_rsp_hold", cache_rsp_hold, where);
    end
  endfunction

  function automatic void check_apb_known(input string when);
    string where = $sformatf("%s, apb cycle %0d", when, apb_cycle);

    expect_known("apb_pready", apb_pready, where);
    if (apb_armed)
      expect_known("apb_pslverr", apb_pslverr, where);
  endfunction

  // core sample, mid-cycle
  int responses = 0;
  int accepted = 0;
  int media_writes = 0;

  always @(negedge clk) begin
    if (core_reset_seen) begin
      core_samples++;
      check_core_known("at sample");

      if ((rst_n === 1'b0 || core_cycle < READY_CYCLE) && cache_st_ready !== 1'b0)
        flag("cache_st_ready held", $sformatf("cache_st_ready=%b in core cycle %0d, held 0 until cycle %0d",
                                              cache_st_ready, core_cycle, READY_CYCLE));
      if (rst_n === 1'b1 && core_cycle == READY_CYCLE) begin
        if (cache_st_ready === 1'b1)
          ready_rises++;
        else
          flag("cache_st_ready rise", $sformatf("cache_st_ready=%b in core cycle %0d, expected 1", cache_st_ready,
                                                core_cycle));
      end

      if (!core_traffic && media_wr_valid !== 1'b0)
        flag("media_wr_valid held", $sformatf("media_wr_valid=%b with no store since the core reset",
                                              media_wr_valid));
      if (core_flushed && !core_traffic && (cache_rsp_valid !== 1'b0 || cache_rsp_hold !== 1'b0))
        flag("cache_rsp held", $sformatf("cache_rsp_valid=%b cache_rsp_hold=%b with no store since the core reset",
                                         cache_rsp_valid, cache_rsp_hold));

      if (cache_rsp_valid === 1'b1 && $isunknown(cache_rsp_txid))
        flag("unknown cache_rsp_txid", $sformatf("unknown cache_rsp_txid=%b while cache_rsp_valid=1",
                                                 cache_rsp_txid));
      // checked one port at a time, because Icarus reports $isunknown of their concatenation as 1
      if (media_wr_valid === 1'b1 && $isunknown(media_wr_addr))
        flag("unknown media_wr_addr", $sformatf("unknown media_wr_addr=%h while media_wr_valid=1", media_wr_addr));
      if (media_wr_valid === 1'b1 && $isunknown(media_wr_data))
        flag("unknown media_wr_data", $sformatf("unknown media_wr_data=%h while media_wr_valid=1", media_wr_data));
    end

    if (cache_rsp_valid === 1'b1) begin
      responses++;
      if (cache_rsp_hold === 1'b0)
        accepted++;
    end
    if (media_wr_valid === 1'b1 && media_wr_ready === 1'b1)
      media_writes++;
  end

  // apb sample, mid-cycle
  always @(negedge pclk) begin
    if (apb_reset_seen) begin
      apb_samples++;
      check_apb_known("at sample");

      if ((presetn === 1'b0 || apb_cycle < SYNC_STAGES) && apb_pready !== 1'b0)
        flag("apb_pready held", $sformatf("apb_pready=%b in apb cycle %0d, held 0 until the synchronizer releases",
                                          apb_pready, apb_cycle));
      if (apb_pready === 1'b1 && $isunknown(apb_prdata))
        flag("unknown apb_prdata", $sformatf("unknown apb_prdata=%h while apb_pready=1", apb_prdata));
    end
  end

  // sub-cycle changes, checked 1 ps later to step over delta-cycle ordering
  always @(cache_st_ready, cache_rsp_valid, cache_rsp_hold, media_wr_valid) begin
    if (core_reset_seen) begin
      #0.001;
      check_core_known("after a change");
    end
  end

  always @(apb_pready, apb_pslverr) begin
    if (apb_reset_seen) begin
      #0.001;
      check_apb_known("after a change");
    end
  end

  // store agent
  int stores = 0;

  task automatic send_store(input logic [1:0] kind, input logic [31:0] tag, input logic [1:0] line,
                            input logic [7:0] txid, input logic [63:0] be);
    int waited = 0;

    @(negedge clk);
    cache_st_valid = 1;
    cache_st_addr = {tag, line};
    cache_st_be = be;
    cache_st_txid = txid;
    cache_st_kind = kind;
    for (int k = 0; k < 16; k++)
      cache_st_data[32*k +: 32] = (tag ^ (k * 32'h0101_0101)) * 32'h9E37_79B1;

    while (cache_st_ready !== 1'b1 && waited < STORE_TIMEOUT) begin
      waited++;
      @(negedge clk);
    end
    if (cache_st_ready === 1'b1) begin
      core_traffic = 1;
      stores++;
      @(negedge clk);
    end else begin
      flag("store", $sformatf("store to tag %h not taken within %0d cycles", tag, STORE_TIMEOUT));
    end

    cache_st_valid = 0;
    cache_st_addr = '0;
    cache_st_data = '0;
    cache_st_be = '0;
    cache_st_txid = '0;
    cache_st_kind = '0;

    waited = 0;
    while (responses < stores && waited < RESPONSE_TIMEOUT) begin
      waited++;
      @(negedge clk);
    end
    if (responses < stores)
      flag("response", $sformatf("no response to the store to tag %h within %0d cycles", tag,
                                 RESPONSE_TIMEOUT));
  endtask

  task automatic drain();
    int waited = 0;

    while (media_writes != accepted && waited < DRAIN_TIMEOUT) begin
      waited++;
      @(negedge clk);
    end
    if (media_writes != accepted)
      flag("drain", $sformatf("%0d media writes for %0d accepted stores after %0d cycles", media_writes, accepted,
                              DRAIN_TIMEOUT));
  endtask

  task automatic store_traffic(input logic [7:0] txid, input logic [31:0] base);
    send_store(KIND_LOG, base + 32'h10, 2'd0, txid, '1);
    send_store(KIND_DATA, base + 32'h20, 2'd1, txid, '1);
    send_store(KIND_DATA, base + 32'h30, 2'd2, txid + 8'd1, 64'h0000_0000_0000_FF0F);
    send_store(KIND_COMMIT, base + 32'h40, 2'd0, txid, '1);
    drain();
  endtask

  // apb master
  int apb_started = 0;
  int apb_done = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waited = 0;

    @(negedge pclk);
    apb_started++;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1;
    while (apb_pready !== 1'b1 && waited < APB_TIMEOUT) begin
      waited++;
      @(negedge pclk);
    end
    if (apb_pready === 1'b1)
      apb_done++;
    else
      flag("apb access", $sformatf("apb access to %h not complete within %0d pclk cycles", address,
                                   APB_TIMEOUT));

    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  task automatic apb_traffic();
    apb_access(1, REG_CTRL, 32'h0000_0801);
    apb_access(0, REG_CTRL, '0);
    apb_access(0, REG_STATUS, '0);
    apb_access(0, REG_ACCEPTED, '0);
    apb_access(0, REG_UNMAPPED, '0);
  endtask

  // scenario
  initial begin
    rst_n = 1;
    presetn = 1;
    cache_st_valid = 0;
    cache_st_addr = '0;
    cache_st_data = '0;
    cache_st_be = '0;
    cache_st_txid = '0;
    cache_st_kind = '0;
    media_wr_ready = 1;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;

    // both resets, released together
    // the clocks start only after both resets are low, because an edge with a reset high lets an if on
    // unknown state take its else branch and so hide a missing reset
    #1;
    step = "both resets";
    rst_n = 0;
    presetn = 0;
    #1;
    clocks_on = 1;
    repeat (6) @(posedge pclk);
    @(negedge clk);
    rst_n = 1;
    presetn = 1;
    repeat (READY_CYCLE + IDLE_CYCLES) @(negedge clk);

    step = "traffic after both resets";
    apb_traffic();
    store_traffic(8'd1, 32'h0000_1000);
    repeat (IDLE_CYCLES) @(negedge clk);

    // core reset alone, with a core register read across it
    step = "core reset alone";
    @(negedge clk);
    #0.3;
    rst_n = 0;
    fork
      begin
        repeat (6) @(negedge clk);
        rst_n = 1;
      end
      apb_access(0, REG_STATUS, '0);
    join
    repeat (READY_CYCLE + IDLE_CYCLES) @(negedge clk);

    step = "traffic after the core reset";
    store_traffic(8'd3, 32'h0000_2000);
    apb_traffic();
    repeat (IDLE_CYCLES) @(negedge clk);

    // apb reset alone, with a store during it
    step = "apb reset alone";
    @(negedge pclk);
    #2.1;
    presetn = 0;
    fork
      begin
        repeat (5) @(negedge pclk);
        presetn = 1;
      end
      send_store(KIND_DATA, 32'h0000_3010, 2'd3, 8'd5, '1);
    join
    repeat (2 * SYNC_STAGES) @(negedge pclk);

    step = "traffic after the apb reset";
    apb_traffic();
    drain();
    repeat (IDLE_CYCLES) @(negedge clk);

    // totals
    step = "end";
    if (core_releases != 2 || ready_rises != core_releases)
      flag("ready totals", $sformatf("%0d core releases, cache_st_ready rose in cycle %0d after %0d of them",
                                     core_releases, READY_CYCLE, ready_rises));
    if (responses != stores || stores != 9)
      flag("store totals", $sformatf("%0d responses to %0d stores, 9 stores planned", responses, stores));
    if (accepted == 0 || media_writes != accepted)
      flag("media totals", $sformatf("%0d media writes for %0d accepted stores", media_writes, accepted));
    if (apb_done != apb_started || apb_started != 16)
      flag("apb totals", $sformatf("%0d of %0d apb accesses complete, 16 planned", apb_done, apb_started));
    if (core_samples < 2000 || apb_samples < 200)
      flag("sample totals", $sformatf("only %0d clk and %0d pclk samples checked", core_samples, apb_samples));

    if (errors == 0) begin
      $display({"xcheck PASS: control outputs known over %0d clk and %0d pclk samples, ",
                "%0d stores (%0d accepted, %0d media writes), %0d apb accesses"},
               core_samples, apb_samples, stores, accepted, media_writes, apb_done);
      $finish;
    end
    summarize();
    $display("xcheck FAIL: %0d findings", errors);
    $fatal(1, "control outputs unknown or wrong");
  end

  initial begin
    #20_000;
    flag("watchdog", "watchdog expired");
    summarize();
    $display("xcheck FAIL: %0d findings", errors);
    $fatal(1, "watchdog");
  end

endmodule
