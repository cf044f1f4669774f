`timescale 1ns/1ps

module loe_tb;

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_LOG = 2'd1;
  localparam logic [1:0] KIND_COMMIT = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_ACCEPTED = 12'h008;
  localparam logic [11:0] REG_HELD = 12'h00C;
  localparam logic [11:0] REG_COALESCED = 12'h010;
  localparam logic [11:0] REG_MEDIA_LINES = 12'h014;
  localparam logic [11:0] REG_COMMITS = 12'h018;
  localparam logic [11:0] REG_OVERFLOWS = 12'h01C;

  localparam logic [31:0] CTRL_RESET = 32'h0000_0801;
  localparam logic [31:0] CTRL_MASK = 32'h0000_3F01;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0003;

  localparam int INIT_CYCLES = 256;
  localparam int WINDOW_DEPTH = 32;
  localparam int DRAIN_DEPTH = 16;
  localparam int MEDIA_BUFFER = 4;
  localparam int ROW_SLOTS = 16;
  localparam int RECORD_WORDS = 1024;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int APB_RESET_CYCLES = 4;
  localparam int MAX_SLOTS = 32;

  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real LINE_RATE_GBPS = 51.2;

  localparam logic [31:0] DATA_BASE = 32'h0001_0000;
  localparam logic [31:0] LOG_BASE = 32'h0100_0000;
  localparam logic [31:0] COMMIT_BASE = 32'h0200_0000;
  localparam logic [31:0] SHARED_LOG_BASE = 32'h0300_0000;
  localparam logic [31:0] DIRECTED_BASE = 32'h0400_0000;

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

  // options and verdict

  string test_name;
  string vector_directory;
  int unsigned seed;
  real period_ns;
  real pclk_start_ns;
  bit failed;
  bit clocks_started;
  string step;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1;
      $display("ERROR clk edge %0d (%0.3f ns) in %s: %s", edge_count, $realtime, step, message);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic note(input string message);
    if (!failed)
      $display("%s", message);
  endtask

  function automatic logic [511:0] byte_mask(input logic [63:0] enables);
    logic [511:0] mask;
    for (int i = 0; i < 64; i++)
      mask[8*i +: 8] = {8{enables[i]}};
    return mask;
  endfunction

  function automatic logic [511:0] seed_data(input logic [31:0] value);
    logic [511:0] data;
    logic [31:0] word;
    for (int k = 0; k < 16; k++) begin
      word = value ^ (32'(k) * 32'h0101_0101);
      word = word * 32'h9E37_79B1;
      data[32*k +: 32] = word;
    end
    return data;
  endfunction

  function automatic logic [31:0] checksum(input logic [511:0] data);
    logic [31:0] sum = '0;
    for (int k = 0; k < 16; k++)
      sum ^= data[32*k +: 32];
    return sum;
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] data;
    for (int k = 0; k < 16; k++)
      data[32*k +: 32] = $urandom;
    return data;
  endfunction

  // port monitor state

  typedef struct {
    int id;
    logic [33:0] addr;
    logic [511:0] data;
    logic [63:0] be;
    logic [511:0] mask;
    logic [7:0] txid;
    logic [1:0] kind;
    longint handshake_edge;
    longint response_edge;
    bit quiet;
    bit opening;
    bit stale;
    logic [511:0] image;
    int item;
  } store_t;

  longint edge_count;
  longint pclk_edge_count;
  longint reset_edge;
  longint previous_response_edge;
  int next_store_id;
  store_t inflight[$];
  store_t pending[int];
  int line_queue[logic [33:0]][$];
  int block_stores[logic [31:0]];
  int unwritten_logs[256][$];
  int unwritten_records[256][$];
  int open_commit[256];
  longint commit_accept_edge[256];
  longint commit_write_edge[256];
  bit txid_seen[256];
  int distinct_txids;
  int pending_commits;
  bit follow_valid;
  logic [31:0] follow_block;
  logic [1:0] follow_line;
  bit media_stalled;
  logic [33:0] stalled_addr;
  logic [511:0] stalled_data;
  bit ready_seen;
  bit enable_expected;
  logic [31:0] ctrl_expected;

  bit response_hold[int];
  longint handshake_edge_of[int];
  longint response_edge_of[int];
  longint write_edge_of[int];
  logic [511:0] written_line[logic [33:0]];

  int transferred_total;
  int accepted_total;
  int held_total;
  int commit_total;
  int media_total;
  int opening_total;

  bit transfer_seen;
  int last_transfer_id;
  int presented_item;
  longint presented_edge;
  bit presented_stale;
  bit presented_early;
  bit form_early;

  // stores whose bytes outside their enables predate an accepted store to their line
  int stale_total;
  int stale_held;
  int stale_written;

  bit measuring;
  longint accept_edges[$];
  longint media_edges[$];
  longint transfer_edges[$];
  longint latency_handshake[$];
  longint latency_response[$];

  int words_used;
  int words_releasing;
  int commit_words[int];
  bit unpaired[256];
  bit overflowed[256];
  int txn_words[256];
  bit overflow_known;
  int overflow_expected;
  longint release_busy_until;

  logic [511:0] line_image[logic [33:0]];

  function automatic logic [511:0] image_of(input logic [33:0] addr);
    if (line_image.exists(addr))
      return line_image[addr];
    return seed_data(addr[31:0] ^ {6'd0, addr[33:32], 24'h5A5A5A});
  endfunction

  // record store occupancy: words of a committed transaction count until its commit line is written, by
  // which time its walk has freed them, so the count is exact whenever no such commit is outstanding

  task automatic count_record(input logic [7:0] txid);
    if (overflowed[txid]) begin
      overflow_expected++;
    end else if (!unpaired[txid]) begin
      unpaired[txid] = 1;
    end else if (words_used < RECORD_WORDS) begin
      words_used++;
      txn_words[txid]++;
      unpaired[txid] = 0;
    end else begin
      if (words_releasing != 0)
        overflow_known = 0;
      overflowed[txid] = 1;
      unpaired[txid] = 0;
      overflow_expected++;
    end
  endtask

  // an overflowed commit leaves at once while its release-only walk may still hold the walker
  task automatic count_commit(input int id, input logic [7:0] txid);
    if (overflowed[txid] && txn_words[txid] != 0)
      release_busy_until = (release_busy_until > edge_count ? release_busy_until : edge_count) +
                           4 * txn_words[txid] + 32;
    commit_words[id] = txn_words[txid];
    words_releasing += txn_words[txid];
    txn_words[txid] = 0;
    unpaired[txid] = 0;
    overflowed[txid] = 0;
  endtask

  task automatic release_commit(input int id);
    words_used -= commit_words[id];
    words_releasing -= commit_words[id];
    commit_words.delete(id);
  endtask

  // core reset clears everything the engine held

  task automatic clear_core_state();
    inflight.delete();
    pending.delete();
    line_queue.delete();
    block_stores.delete();
    for (int t = 0; t < 256; t++) begin
      unwritten_logs[t].delete();
      unwritten_records[t].delete();
      open_commit[t] = -1;
      commit_accept_edge[t] = -1;
      commit_write_edge[t] = -1;
      txid_seen[t] = 0;
      unpaired[t] = 0;
      overflowed[t] = 0;
      txn_words[t] = 0;
    end
    distinct_txids = 0;
    pending_commits = 0;
    follow_valid = 0;
    media_stalled = 0;
    previous_response_edge = -100;
    transferred_total = 0;
    accepted_total = 0;
    held_total = 0;
    commit_total = 0;
    media_total = 0;
    opening_total = 0;
    words_used = 0;
    words_releasing = 0;
    commit_words.delete();
    overflow_known = 1;
    overflow_expected = 0;
    release_busy_until = 0;
    ready_seen = 0;
    agent_core_reset();
  endtask

  // store handshake

  task automatic take_store();
    store_t s;
    int inflight_commits;
    inflight_commits = 0;
    for (int i = 0; i < inflight.size(); i++)
      if (inflight[i].kind == KIND_COMMIT)
        inflight_commits++;
    s.id = next_store_id;
    next_store_id++;
    s.addr = cache_st_addr;
    s.data = cache_st_data;
    s.be = cache_st_be;
    s.mask = byte_mask(cache_st_be);
    s.txid = cache_st_txid;
    s.kind = cache_st_kind;
    s.handshake_edge = edge_count;
    s.response_edge = -1;
    s.opening = 0;
    s.stale = presented_stale;
    s.image = '0;
    s.item = presented_item;
    presented_stale = 0;

    // a stall needs a row miss, a full window or staging, or a full walk queue
    s.quiet = (s.kind == KIND_RESERVED) ||
              (txid_seen[s.txid] && distinct_txids <= ROW_SLOTS &&
               overflow_known && edge_count > release_busy_until &&
               pending.num() + inflight.size() < WINDOW_DEPTH - 8 &&
               pending_commits + inflight_commits < 4);

    if (s.kind != KIND_RESERVED && !txid_seen[s.txid]) begin
      txid_seen[s.txid] = 1;
      distinct_txids++;
    end
    inflight.push_back(s);
    handshake_edge_of[s.id] = edge_count;
    transferred_total++;
    transfer_seen = 1;
    last_transfer_id = s.id;
    if (measuring)
      transfer_edges.push_back(edge_count);
  endtask

  // response

  function automatic bit commit_in_progress(input logic [7:0] txid);
    if (commit_accept_edge[txid] < 0 || edge_count <= commit_accept_edge[txid])
      return 0;
    return open_commit[txid] >= 0 || edge_count <= commit_write_edge[txid] + 2;
  endfunction

  task automatic accept_store(input store_t s);
    logic [31:0] block;
    block = s.addr[33:2];
    s.opening = !block_stores.exists(block) || block_stores[block] == 0;
    if (s.opening)
      opening_total++;
    line_image[s.addr] = (image_of(s.addr) & ~s.mask) | (s.data & s.mask);
    s.image = line_image[s.addr];
    pending[s.id] = s;
    line_queue[s.addr].push_back(s.id);
    if (block_stores.exists(block))
      block_stores[block]++;
    else
      block_stores[block] = 1;
    accepted_total++;
    if (measuring)
      accept_edges.push_back(edge_count);

    case (s.kind)
      KIND_LOG: begin
        unwritten_logs[s.txid].push_back(s.id);
        unwritten_records[s.txid].push_back(s.id);
        count_record(s.txid);
      end
      KIND_DATA: begin
        unwritten_records[s.txid].push_back(s.id);
        count_record(s.txid);
      end
      default: begin
        open_commit[s.txid] = s.id;
        commit_accept_edge[s.txid] = edge_count;
        commit_total++;
        pending_commits++;
        count_commit(s.id, s.txid);
      end
    endcase
  endtask

  task automatic take_response(input bit hold, input logic [7:0] txid);
    store_t s;
    longint earliest;
    if (inflight.size() == 0) begin
      fail($sformatf("response (txid %h, hold %0d) with no store outstanding", txid, hold));
      return;
    end
    s = inflight.pop_front();
    if (txid != s.txid)
      fail($sformatf("cache_rsp_txid expected %h actual %h", s.txid, txid));

    earliest = s.handshake_edge + 3;
    if (previous_response_edge + 1 > earliest)
      earliest = previous_response_edge + 1;
    if (edge_count < s.handshake_edge + 3)
      fail($sformatf("store txid %h answered %0d cycles after its handshake", s.txid,
                     edge_count - s.handshake_edge));
    else if (s.quiet && edge_count != earliest)
      fail($sformatf("store txid %h kind %0d addr %h met no stall but was answered %0d cycles after its handshake, expected %0d",
                     s.txid, s.kind, s.addr, edge_count - s.handshake_edge, earliest - s.handshake_edge));
    previous_response_edge = edge_count;
    s.response_edge = edge_count;
    if (measuring) begin
      latency_handshake.push_back(s.handshake_edge);
      latency_response.push_back(edge_count);
    end

    if (s.kind == KIND_RESERVED && !hold)
      fail($sformatf("reserved kind store addr %h answered accept", s.addr));
    if (!hold && commit_in_progress(s.txid))
      fail($sformatf("store txid %h kind %0d addr %h accepted while its commit is pending", s.txid, s.kind, s.addr));

    if (s.stale) begin
      stale_total++;
      if (hold)
        stale_held++;
      if (!line_queue.exists(s.addr) || line_queue[s.addr].size() == 0)
        stale_written++;
    end

    // stores offered before this response carry the line's older bytes
    if (!hold) begin
      for (int i = 0; i < inflight.size(); i++)
        if (inflight[i].addr == s.addr)
          inflight[i].stale = 1;
      if (cache_st_valid && !transfer_seen && cache_st_addr == s.addr &&
          (presented_edge < edge_count - 1 || presented_early))
        presented_stale = 1;
    end

    response_hold[s.id] = hold;
    response_edge_of[s.id] = edge_count;
    if (hold)
      held_total++;
    else
      accept_store(s);
    agent_response(s, hold);
  endtask

  // media write: integrity and ordering

  task automatic retire_store(input int id);
    store_t s;
    logic [7:0] t;
    s = pending[id];
    t = s.txid;
    if (s.kind == KIND_DATA && unwritten_logs[t].size() != 0 && unwritten_logs[t][0] < id)
      fail($sformatf("rule 1: data line %h of txid %h reached media before undo-log line %h accepted earlier",
                     s.addr, t, pending[unwritten_logs[t][0]].addr));
    if (s.kind == KIND_COMMIT && unwritten_records[t].size() != 0 && unwritten_records[t][0] < id)
      fail($sformatf("rule 2: commit line %h of txid %h reached media before line %h accepted earlier",
                     s.addr, t, pending[unwritten_records[t][0]].addr));

    if (s.kind == KIND_LOG)
      for (int i = 0; i < unwritten_logs[t].size(); i++)
        if (unwritten_logs[t][i] == id) begin
          unwritten_logs[t].delete(i);
          break;
        end
    if (s.kind == KIND_COMMIT) begin
      open_commit[t] = -1;
      commit_write_edge[t] = edge_count;
      pending_commits--;
      release_commit(id);
    end else begin
      for (int i = 0; i < unwritten_records[t].size(); i++)
        if (unwritten_records[t][i] == id) begin
          unwritten_records[t].delete(i);
          break;
        end
    end
    block_stores[s.addr[33:2]]--;
    write_edge_of[id] = edge_count;
    pending.delete(id);
  endtask

  task automatic take_media_write(input logic [33:0] addr, input logic [511:0] data);
    int count;
    int match;
    int last_id;
    logic [33:0] other;

    if (follow_valid && !(addr[33:2] == follow_block && addr[1:0] > follow_line))
      fail($sformatf("rule 3: block %h line %0d reached media while an earlier accepted store to its line above is unwritten, next write was %h",
                     follow_block, follow_line, addr));
    if (!line_queue.exists(addr) || line_queue[addr].size() == 0) begin
      fail($sformatf("media write of line %h with no accepted store pending", addr));
      return;
    end

    // The write retires the pending stores of its line up to the newest whose image it carries. The
    // image is taken over every accepted store to the line, so a copy that drops an older copy's bytes
    // matches none.
    written_line[addr] = data;
    count = line_queue[addr].size();
    match = 0;
    for (int k = 0; k < count; k++)
      if (pending[line_queue[addr][k]].image == data)
        match = k + 1;
    if (match == 0) begin
      store_t s;
      s = pending[line_queue[addr][0]];
      for (int i = 0; i < 64; i++)
        if (s.image[8*i +: 8] != data[8*i +: 8]) begin
          fail($sformatf("media_wr_data of line %h byte %0d expected %h actual %h, the line after its oldest pending store (txid %h kind %0d, %0d pending)",
                         addr, i, s.image[8*i +: 8], data[8*i +: 8], s.txid, s.kind, count));
          break;
        end
      return;
    end

    media_total++;
    if (measuring)
      media_edges.push_back(edge_count);
    last_id = 0;
    for (int k = 0; k < match; k++) begin
      last_id = line_queue[addr].pop_front();
      retire_store(last_id);
    end

    // other lines of the block with older stores must follow in this run
    follow_valid = 0;
    for (int l = 0; l < 4; l++) begin
      other = {addr[33:2], 2'(l)};
      if (l != int'(addr[1:0]) && line_queue.exists(other) && line_queue[other].size() != 0 &&
          line_queue[other][0] < last_id) begin
        if (l < int'(addr[1:0]))
          fail($sformatf("rule 3: line %h reached media after a later store to line %h of the same block", other, addr));
        follow_valid = 1;
        follow_block = addr[33:2];
        follow_line = addr[1:0];
      end
    end
  endtask

  // clock edge sampling

  task automatic sample_core_edge();
    bit in_reset;
    in_reset = !rst_n;
    if (in_reset && cache_st_ready)
      fail("cache_st_ready high at a clk edge while rst_n is low");
    if (in_reset && media_wr_valid)
      fail("media_wr_valid high at a clk edge while rst_n is low");
    if (in_reset && cache_st_valid && cache_st_ready)
      fail("store transferred while rst_n is low");

    if (cache_rsp_valid)
      take_response(cache_rsp_hold, cache_rsp_txid);

    if (media_stalled && !in_reset &&
        (!media_wr_valid || media_wr_addr != stalled_addr || media_wr_data != stalled_data))
      fail($sformatf("media write of line %h withdrawn or changed before its handshake", stalled_addr));
    media_stalled = !in_reset && media_wr_valid && !media_wr_ready;
    stalled_addr = media_wr_addr;
    stalled_data = media_wr_data;

    if (!in_reset && media_wr_valid && media_wr_ready)
      take_media_write(media_wr_addr, media_wr_data);
    if (!in_reset && cache_st_valid && cache_st_ready)
      take_store();

    if (in_reset) begin
      clear_core_state();
      reset_edge = edge_count;
    end else begin
      if (cache_st_ready && edge_count - reset_edge <= INIT_CYCLES)
        fail($sformatf("cache_st_ready high %0d cycles after core reset, before table initialization can end",
                       edge_count - reset_edge));
      if (cache_st_ready)
        ready_seen = 1;
      if (edge_count - reset_edge == INIT_CYCLES + 64 && enable_expected && !ready_seen)
        fail("cache_st_ready still low 320 cycles after core reset with CTRL.ENABLE set");
    end
  endtask

  // from a random start the resets act at the first clock edge, so outputs are judged from the third
  always @(posedge clk) begin
    edge_count++;
    if (clocks_started && edge_count > 2)
      sample_core_edge();
  end

  always @(negedge rst_n) begin
    #0.001;
    if (clocks_started && (cache_st_ready || media_wr_valid))
      fail("cache_st_ready or media_wr_valid still high after rst_n fell");
  end

  always @(posedge pclk) begin
    pclk_edge_count++;
    if (clocks_started && pclk_edge_count > 2 && !presetn && apb_pready)
      fail("apb_pready high at a pclk edge while presetn is low");
  end

  always @(negedge presetn) begin
    #0.001;
    if (clocks_started && apb_pready)
      fail("apb_pready still high after presetn fell");
  end

  // cache agent

  typedef struct {
    bit active;
    logic [7:0] txid;
    int length;
    int issued;
    int logs_open;
    int stores_open;
    bit commit_sent;
  } slot_t;

  typedef struct {
    int slot;
    logic [1:0] kind;
    logic [33:0] addr;
    logic [63:0] be;
    logic [511:0] fresh;
    logic [7:0] txid;
    longint ready_edge;
  } item_t;

  slot_t slots[MAX_SLOTS];
  item_t items[int];
  int next_item;
  int retry_items[$];
  int log_cursor[256];
  int commit_cursor[256];
  bit txid_busy[256];

  bit agent_on;
  bit agent_sending;
  int agent_slots;
  int txid_first;
  int txid_count;
  int max_length;
  int log_percent;
  int data_blocks;
  int shared_log_percent;
  int same_line_percent;
  logic [33:0] last_data_line;
  int reserved_percent;
  int issue_percent;
  int retry_delay;
  int early_percent;

  bit media_on;
  int media_percent;
  int media_burst_percent;
  int media_burst_length;
  int media_stall_left;

  task automatic agent_core_reset();
    items.delete();
    retry_items.delete();
    for (int s = 0; s < MAX_SLOTS; s++)
      slots[s].active = 0;
    for (int t = 0; t < 256; t++)
      txid_busy[t] = 0;
  endtask

  function automatic logic [63:0] random_enables();
    logic [63:0] enables;
    case ($urandom_range(3))
      0: enables = '1;
      1: enables = 64'hFF << (8 * $urandom_range(7));
      2: enables = {$urandom, $urandom};
      default: enables = {$urandom, $urandom} & {$urandom, $urandom} & {$urandom, $urandom};
    endcase
    if (enables == '0)
      enables[$urandom_range(63)] = 1;
    return enables;
  endfunction

  function automatic logic [33:0] log_address(input logic [7:0] txid);
    int n;
    if ($urandom_range(99) < shared_log_percent)
      return {SHARED_LOG_BASE + 32'($urandom_range(3)), 2'($urandom_range(3))};
    n = log_cursor[txid];
    log_cursor[txid]++;
    return {LOG_BASE + {16'd0, txid, 8'd0} + 32'((n >> 2) & 255), 2'(n)};
  endfunction

  function automatic logic [33:0] commit_address(input logic [7:0] txid);
    int n;
    n = commit_cursor[txid];
    commit_cursor[txid]++;
    return {COMMIT_BASE + {20'd0, txid, 4'd0} + 32'(n & 15), 2'(n >> 4)};
  endfunction

  function automatic int new_item(input int slot, input logic [1:0] kind, input logic [33:0] addr,
                                  input logic [63:0] be, input logic [7:0] txid);
    item_t it;
    it.slot = slot;
    it.kind = kind;
    it.addr = addr;
    it.be = be;
    it.fresh = random_line();
    it.txid = txid;
    it.ready_edge = 0;
    items[next_item] = it;
    next_item++;
    return next_item - 1;
  endfunction

  function automatic void start_transaction(input int s);
    int t;
    for (int attempt = 0; attempt < 8; attempt++) begin
      t = txid_first + $urandom_range(txid_count - 1);
      if (!txid_busy[t]) begin
        txid_busy[t] = 1;
        slots[s].active = 1;
        slots[s].txid = 8'(t);
        slots[s].length = $urandom_range(max_length, 1);
        slots[s].issued = 0;
        slots[s].logs_open = 0;
        slots[s].stores_open = 0;
        slots[s].commit_sent = 0;
        return;
      end
    end
  endfunction

  function automatic int next_step(input int s);
    logic [1:0] kind;
    logic [33:0] addr;
    logic [63:0] be;
    if (slots[s].issued < slots[s].length) begin
      kind = ($urandom_range(99) < log_percent) ? KIND_LOG : KIND_DATA;
      if (kind == KIND_DATA && slots[s].logs_open != 0)
        return -1;
      if (kind == KIND_LOG) begin
        addr = log_address(slots[s].txid);
        be = '1;
        slots[s].logs_open++;
      end else begin
        if ($urandom_range(99) < same_line_percent)
          addr = last_data_line;
        else
          addr = {DATA_BASE + 32'($urandom_range(data_blocks - 1)), 2'($urandom_range(3))};
        last_data_line = addr;
        be = random_enables();
      end
      slots[s].issued++;
      slots[s].stores_open++;
      return new_item(s, kind, addr, be, slots[s].txid);
    end
    if (!slots[s].commit_sent && slots[s].stores_open == 0) begin
      slots[s].commit_sent = 1;
      slots[s].stores_open++;
      return new_item(s, KIND_COMMIT, commit_address(slots[s].txid), '1, slots[s].txid);
    end
    return -1;
  endfunction

  function automatic int pick_item();
    int s;
    for (int i = 0; i < retry_items.size(); i++)
      if (items[retry_items[i]].ready_edge <= edge_count) begin
        s = retry_items[i];
        retry_items.delete(i);
        return s;
      end
    if ($urandom_range(99) < reserved_percent)
      return new_item(-1, KIND_RESERVED, {DATA_BASE + 32'($urandom_range(data_blocks - 1)), 2'($urandom_range(3))},
                      random_enables(), 8'($urandom_range(255)));
    s = $urandom_range(agent_slots - 1);
    if (!slots[s].active)
      start_transaction(s);
    if (!slots[s].active)
      return -1;
    return next_step(s);
  endfunction

  // bytes outside the enables are the line as its accepted stores left it, even while an earlier store
  // to the line is unanswered
  task automatic present(input logic [1:0] kind, input logic [33:0] addr, input logic [63:0] be,
                         input logic [7:0] txid, input logic [511:0] fresh, input int item);
    logic [511:0] line;
    logic [511:0] mask;
    line = image_of(addr);
    mask = byte_mask(be);

    // A cache may act on a response in the cycle in which it appears, or form its offer at the edge
    // that begins the cycle, before it sees that response.
    if (rst_n && !form_early && cache_rsp_valid && !cache_rsp_hold && inflight.size() != 0 && inflight[0].addr == addr)
      line = (line & ~inflight[0].mask) | (inflight[0].data & inflight[0].mask);
    cache_st_valid = 1;
    cache_st_kind = kind;
    cache_st_addr = addr;
    cache_st_be = be;
    cache_st_txid = txid;
    cache_st_data = (line & ~mask) | (fresh & mask);
    presented_item = item;
    presented_edge = edge_count;
    presented_stale = 0;
    presented_early = form_early;
    transfer_seen = 0;
  endtask

  task automatic agent_step();
    int id;
    if (cache_st_valid && !transfer_seen && rst_n)
      return;
    cache_st_valid = 0;
    presented_item = -1;
    if (!rst_n || !agent_sending || $urandom_range(99) >= issue_percent)
      return;
    id = pick_item();
    form_early = $urandom_range(99) < early_percent;
    if (id >= 0)
      present(items[id].kind, items[id].addr, items[id].be, items[id].txid, items[id].fresh, id);
    form_early = 0;
  endtask

  task automatic agent_response(input store_t s, input bit hold);
    int slot;
    if (s.item < 0 || !items.exists(s.item))
      return;
    slot = items[s.item].slot;
    if (hold && slot >= 0) begin
      items[s.item].ready_edge = edge_count + $urandom_range(retry_delay, 1);
      retry_items.push_back(s.item);
      return;
    end
    if (!hold && slot >= 0) begin
      slots[slot].stores_open--;
      if (s.kind == KIND_LOG)
        slots[slot].logs_open--;
      if (s.kind == KIND_COMMIT) begin
        slots[slot].active = 0;
        txid_busy[s.txid] = 0;
      end
    end
    items.delete(s.item);
  endtask

  task automatic media_step();
    if (media_stall_left > 0) begin
      media_wr_ready = 0;
      media_stall_left--;
    end else if ($urandom_range(99) < media_burst_percent) begin
      media_wr_ready = 0;
      media_stall_left = $urandom_range(media_burst_length, 1);
    end else begin
      media_wr_ready = $urandom_range(99) < media_percent;
    end
  endtask

  always @(negedge clk) begin
    if (agent_on)
      agent_step();
    if (media_on)
      media_step();
  end

  task automatic configure_agent(input int slot_count, input int first_txid, input int txids, input int length,
                                 input int logs, input int blocks, input int issue);
    agent_slots = slot_count;
    txid_first = first_txid;
    txid_count = txids;
    max_length = length;
    log_percent = logs;
    data_blocks = blocks;
    issue_percent = issue;
    shared_log_percent = 5;
    same_line_percent = 0;
    last_data_line = {DATA_BASE, 2'd0};
    reserved_percent = 1;
    retry_delay = 12;
    early_percent = 50;
  endtask

  task automatic configure_media(input int percent, input int burst_percent, input int burst_length);
    media_percent = percent;
    media_burst_percent = burst_percent;
    media_burst_length = burst_length;
    media_stall_left = 0;
  endtask

  task automatic stop_agent();
    agent_sending = 0;
    while (cache_st_valid)
      @(negedge clk);
    agent_on = 0;
  endtask

  // apb master

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit aborted,
                            input bit start_now = 0);
    int waits;
    rdata = '0;
    error = 0;
    aborted = 0;
    if (!start_now)
      @(negedge pclk);
    if (!presetn) begin
      aborted = 1;
      @(negedge clk);
      return;
    end
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1;
        break;
      end
      if (apb_pready) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waits++;
      if (waits > 64) begin
        fail($sformatf("apb_pready stuck low for 64 pclk cycles on %s of %h", write ? "write" : "read", address));
        break;
      end
    end
    #0.001;
    apb_psel = 0;
    apb_penable = 0;
    if (!aborted && write && !error && address == REG_CTRL) begin
      ctrl_expected = wdata & CTRL_MASK;
      enable_expected = wdata[0];
    end
    @(negedge clk);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, input bit expect_error);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    apb_access(1, address, wdata, rdata, error, aborted);
    if (aborted)
      fail($sformatf("apb write of %h cut short by presetn", address));
    else if (error != expect_error)
      fail($sformatf("apb write of %h: apb_pslverr expected %0d actual %0d", address, expect_error, error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, output bit error,
                          input bit start_now = 0);
    bit aborted;
    apb_access(0, address, '0, rdata, error, aborted, start_now);
    if (aborted)
      fail($sformatf("apb read of %h cut short by presetn", address));
    if (error && rdata != '0)
      fail($sformatf("apb read of %h with apb_pslverr: apb_prdata expected 0 actual %h", address, rdata));
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected, input bit expect_error,
                           input bit start_now = 0);
    logic [31:0] rdata;
    bit error;
    apb_read(address, rdata, error, start_now);
    if (error != expect_error)
      fail($sformatf("apb read of %h: apb_pslverr expected %0d actual %0d", address, expect_error, error));
    else if (!error && rdata != expected)
      fail($sformatf("apb read of %h: apb_prdata expected %h actual %h", address, expected, rdata));
  endtask

  task automatic set_flush_delay(input int delay);
    apb_write(REG_CTRL, {18'd0, 6'(delay), 7'd0, 1'b1}, 0);
    repeat (8) @(negedge clk);
  endtask

  // directed stimulus, always entered and left at a falling clk edge

  task automatic send_store(input logic [1:0] kind, input logic [33:0] addr, input logic [63:0] be,
                            input logic [7:0] txid, input logic [511:0] fresh, output int id);
    int waits;
    present(kind, addr, be, txid, fresh, -1);
    waits = 0;
    do begin
      @(negedge clk);
      waits++;
      if (waits > 2000)
        fail($sformatf("store to %h not taken in 2000 cycles", addr));
    end while (!transfer_seen);
    id = last_transfer_id;
    cache_st_valid = 0;
  endtask

  task automatic wait_response(input int id, output bit hold);
    int waits;
    waits = 0;
    while (!response_hold.exists(id)) begin
      @(negedge clk);
      waits++;
      if (waits > 2000)
        fail($sformatf("no response to store %0d in 2000 cycles", id));
    end
    hold = response_hold[id];
  endtask

  task automatic send_accepted(input logic [1:0] kind, input logic [33:0] addr, input logic [63:0] be,
                               input logic [7:0] txid, output int id);
    send_until_accepted(kind, addr, be, txid, random_line(), id);
  endtask

  task automatic send_until_accepted(input logic [1:0] kind, input logic [33:0] addr, input logic [63:0] be,
                                     input logic [7:0] txid, input logic [511:0] fresh, output int id);
    bit hold;
    for (int attempt = 0; attempt < 200; attempt++) begin
      send_store(kind, addr, be, txid, fresh, id);
      wait_response(id, hold);
      if (!hold)
        return;
      repeat (4) @(negedge clk);
    end
    fail($sformatf("store to %h held 200 times", addr));
  endtask

  task automatic expect_outcome(input logic [1:0] kind, input logic [33:0] addr, input logic [63:0] be,
                                input logic [7:0] txid, input bit expect_hold, input string what);
    int id;
    bit hold;
    send_store(kind, addr, be, txid, random_line(), id);
    wait_response(id, hold);
    if (hold != expect_hold)
      fail($sformatf("%s: expected %s, answered %s", what, expect_hold ? "hold" : "accept", hold ? "hold" : "accept"));
  endtask

  // back-to-back stores, held ones sent again one by one afterwards
  task automatic stream_stores(input logic [1:0] kind, input logic [33:0] addresses[$], input logic [7:0] txids[$],
                               output int ids[$]);
    int waits;
    int id;
    logic [511:0] fresh[$];
    bit hold;
    ids.delete();
    for (int i = 0; i < addresses.size(); i++) begin
      fresh.push_back(random_line());
      present(kind, addresses[i], '1, txids[i], fresh[i], -1);
      waits = 0;
      do begin
        @(negedge clk);
        waits++;
        if (waits > 2000)
          fail($sformatf("store to %h not taken in 2000 cycles", addresses[i]));
      end while (!transfer_seen);
      ids.push_back(last_transfer_id);
    end
    cache_st_valid = 0;
    for (int i = 0; i < ids.size(); i++) begin
      wait_response(ids[i], hold);
      if (hold) begin
        send_accepted(kind, addresses[i], '1, txids[i], id);
        ids[i] = id;
      end
    end
  endtask

  function automatic bit engine_empty();
    return inflight.size() == 0 && pending.num() == 0 && !media_wr_valid;
  endfunction

  task automatic wait_idle(input int limit);
    int quiet_cycles;
    int waits;
    quiet_cycles = 0;
    waits = 0;
    while (quiet_cycles < 8) begin
      @(negedge clk);
      quiet_cycles = engine_empty() ? quiet_cycles + 1 : 0;
      waits++;
      if (waits > limit) begin
        if (pending.num() != 0) begin
          int first;
          void'(pending.first(first));
          fail($sformatf("%0d accepted stores never reached media, first txid %h kind %0d line %h accepted at edge %0d",
                         pending.num(), pending[first].txid, pending[first].kind, pending[first].addr,
                         pending[first].response_edge));
        end else begin
          fail($sformatf("engine not idle after %0d cycles, %0d stores unanswered", limit, inflight.size()));
        end
        return;
      end
    end
  endtask

  task automatic wait_ready(input int limit);
    int waits;
    waits = 0;
    while (!cache_st_ready) begin
      @(negedge clk);
      waits++;
      if (waits > limit) begin
        fail("cache_st_ready did not rise");
        return;
      end
    end
  endtask

  // the apb side sees initialization end through its own synchronizer, a few pclk cycles after the cache port
  task automatic wait_core_up();
    wait_ready(400);
    repeat (4) @(negedge pclk);
    @(negedge clk);
  endtask

  task automatic check_counters();
    logic [31:0] value;
    bit error;
    apb_check(REG_STATUS, STATUS_IDLE, 0);
    apb_check(REG_ACCEPTED, accepted_total, 0);
    apb_check(REG_HELD, held_total, 0);
    apb_check(REG_MEDIA_LINES, media_total, 0);
    apb_check(REG_COMMITS, commit_total, 0);
    apb_check(REG_CTRL, ctrl_expected, 0);
    if (overflow_known)
      apb_check(REG_OVERFLOWS, overflow_expected, 0);
    apb_read(REG_COALESCED, value, error);
    if (error || int'(value) > accepted_total - opening_total || int'(value) < accepted_total - media_total)
      fail($sformatf("COALESCED %0d outside %0d..%0d (accepted %0d, opening stores %0d, media lines %0d)",
                     value, accepted_total - media_total, accepted_total - opening_total,
                     accepted_total, opening_total, media_total));
  endtask

  // resets

  task automatic initial_reset();
    rst_n = 0;
    presetn = 0;
    repeat (8) @(negedge clk);
    rst_n = 1;
    presetn = 1;
  endtask

  task automatic pulse_core_reset(input int cycles);
    rst_n = 0;
    #(cycles * period_ns);
    rst_n = 1;
  endtask

  task automatic pulse_apb_reset(input int cycles);
    presetn = 0;
    #(cycles * PCLK_PERIOD_NS);
    presetn = 1;
    ctrl_expected = CTRL_RESET;
    enable_expected = 1;
  endtask

  task automatic pulse_both_resets();
    fork
      pulse_core_reset(CORE_RESET_CYCLES);
      pulse_apb_reset(APB_RESET_CYCLES);
    join
  endtask

  function automatic real random_phase();
    real fractions[8] = '{0.1, 0.2, 0.3, 0.4, 0.6, 0.7, 0.8, 0.9};
    return fractions[$urandom_range(7)] * period_ns;
  endfunction

  // vector replay

  typedef struct {
    bit valid;
    logic [33:0] addr;
    logic [31:0] seed;
    logic [63:0] be;
    logic [7:0] txid;
    logic [1:0] kind;
    bit media_ready;
    bit ready;
    bit rsp_valid;
    bit rsp_hold;
    logic [7:0] rsp_txid;
    bit media_valid;
    logic [33:0] media_addr;
    logic [31:0] media_csum;
  } vector_t;

  vector_t vectors[$];
  int vector_stores;
  int vector_flush_delay;

  task automatic read_vectors(input string path);
    int fd;
    int fields;
    int number;
    int header_cycles;
    int header_stores;
    string text;
    vector_t v;
    logic [63:0] f[14];
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    header_cycles = -1;
    header_stores = -1;
    number = 0;
    vectors.delete();
    vector_flush_delay = -1;
    while ($fgets(text, fd) != 0) begin
      number++;
      if (text.len() == 0 || text[0] == "\n")
        continue;
      if (text[0] == "#") begin
        if ($sscanf(text, "# cycles %d stores %d", header_cycles, header_stores) != 2 && number == 1)
          fail($sformatf("%s: header line not understood", path));
        void'($sscanf(text, "# flush_delay %d", vector_flush_delay));
        continue;
      end
      fields = $sscanf(text, "%h %h %h %h %h %h %h | %h %h %h %h %h %h %h",
                       f[0], f[1], f[2], f[3], f[4], f[5], f[6], f[7], f[8], f[9], f[10], f[11], f[12], f[13]);
      if (fields != 14) begin
        fail($sformatf("%s line %0d: %0d fields read, 14 expected", path, number, fields));
        return;
      end
      v.valid = f[0][0];
      v.addr = f[1][33:0];
      v.seed = f[2][31:0];
      v.be = f[3];
      v.txid = f[4][7:0];
      v.kind = f[5][1:0];
      v.media_ready = f[6][0];
      v.ready = f[7][0];
      v.rsp_valid = f[8][0];
      v.rsp_hold = f[9][0];
      v.rsp_txid = f[10][7:0];
      v.media_valid = f[11][0];
      v.media_addr = f[12][33:0];
      v.media_csum = f[13][31:0];
      vectors.push_back(v);
    end
    $fclose(fd);
    if (header_cycles >= 0 && header_cycles != vectors.size())
      fail($sformatf("%s: header gives %0d cycles, file holds %0d", path, header_cycles, vectors.size()));
    if (vectors.size() == 0)
      fail($sformatf("%s holds no cycles", path));
    vector_stores = header_stores;
  endtask

  task automatic compare_field(input int cycle, input string field, input logic [63:0] expected, input logic [63:0] actual);
    if (expected !== actual)
      fail($sformatf("vector cycle %0d field %s expected %0h actual %0h", cycle, field, expected, actual));
  endtask

  task automatic compare_vector(input int k);
    vector_t v;
    v = vectors[k];
    compare_field(k, "cache_st_ready", 64'(v.ready), 64'(cache_st_ready));
    compare_field(k, "cache_rsp_valid", 64'(v.rsp_valid), 64'(cache_rsp_valid));
    compare_field(k, "cache_rsp_hold", 64'(v.rsp_hold), 64'(cache_rsp_hold));
    compare_field(k, "cache_rsp_txid", 64'(v.rsp_txid), 64'(cache_rsp_txid));
    compare_field(k, "media_wr_valid", 64'(v.media_valid), 64'(media_wr_valid));
    compare_field(k, "media_wr_addr", 64'(v.media_addr), 64'(media_wr_addr));
    compare_field(k, "media_wr_data checksum", 64'(v.media_csum), 64'(checksum(media_wr_data)));
  endtask

  task automatic apply_vector(input int k);
    vector_t v;
    v = vectors[k];
    cache_st_valid = v.valid;
    cache_st_addr = v.addr;
    cache_st_data = seed_data(v.seed);
    cache_st_be = v.be;
    cache_st_txid = v.txid;
    cache_st_kind = v.kind;
    media_wr_ready = v.media_ready;
  endtask

  task automatic report_throughput();
    longint first;
    longint last;
    longint cycles;
    int accepts;
    int writes;
    real intake;
    real media;
    if (transfer_edges.size() == 0) begin
      fail("workload transferred no stores");
      return;
    end

    // steady window as the vector generator takes it: 400 cycles after the first handshake to 100 before the last
    first = transfer_edges[0] + 400;
    last = transfer_edges[transfer_edges.size() - 1] - 101;
    cycles = last - first + 1;
    if (cycles < 256) begin
      fail($sformatf("workload steady window only %0d cycles long", cycles));
      return;
    end
    accepts = 0;
    writes = 0;
    foreach (accept_edges[i])
      if (accept_edges[i] >= first && accept_edges[i] <= last)
        accepts++;
    foreach (media_edges[i])
      if (media_edges[i] >= first && media_edges[i] <= last)
        writes++;
    intake = accepts * 64.0 / (cycles * period_ns);
    media = writes * 64.0 / (cycles * period_ns);
    note($sformatf("FIGURE intake_gbps %0.2f", intake));
    note($sformatf("FIGURE media_gbps %0.2f", media));
    note($sformatf("steady window %0d cycles from clk edge %0d: %0d stores accepted, %0d media writes",
                   cycles, first, accepts, writes));

    foreach (latency_handshake[i])
      if (latency_handshake[i] >= first && latency_handshake[i] <= last &&
          latency_response[i] - latency_handshake[i] > 4)
        fail($sformatf("store transferred at clk edge %0d answered after %0d cycles in the steady window",
                       latency_handshake[i], latency_response[i] - latency_handshake[i]));
    if (intake < LINE_RATE_GBPS * (1.0 - 1e-9))
      fail($sformatf("intake %0.3f GB/s below %0.1f GB/s", intake, LINE_RATE_GBPS));
    if (media < LINE_RATE_GBPS * (1.0 - 1e-9))
      fail($sformatf("media %0.3f GB/s below %0.1f GB/s", media, LINE_RATE_GBPS));
  endtask

  // a case whose header names FLUSH_DELAY has it written while the table initializes
  task automatic write_vector_flush_delay();
    repeat (4) @(negedge pclk);
    apb_write(REG_CTRL, {18'd0, 6'(vector_flush_delay), 7'd0, 1'b1}, 0);
    if (edge_count - reset_edge >= INIT_CYCLES)
      fail($sformatf("FLUSH_DELAY of the vector case written only %0d cycles after reset", edge_count - reset_edge));
  endtask

  task automatic run_vectors(input string name);
    step = {"vectors ", name};
    read_vectors({vector_directory, "/", name, ".vec"});
    measuring = (name == "workload");
    line_image.delete();
    initial_reset();
    if (vector_flush_delay >= 0)
      fork
        write_vector_flush_delay();
      join_none
    for (int k = 0; k < vectors.size(); k++) begin
      @(negedge clk);
      compare_vector(k);
      apply_vector(k);
    end
    measuring = 0;
    @(negedge clk);
    cache_st_valid = 0;
    if (vector_stores >= 0 && transferred_total != vector_stores)
      fail($sformatf("%0d stores transferred, the vector header gives %0d", transferred_total, vector_stores));
    media_wr_ready = 1;
    wait_idle(5000);
    if (name == "workload")
      report_throughput();
  endtask

  // random traffic

  task automatic run_traffic(input int cycles);
    agent_on = 1;
    agent_sending = 1;
    media_on = 1;
    repeat (cycles) @(negedge clk);
    stop_agent();
    configure_media(100, 0, 1);
    wait_idle(4000);
  endtask

  task automatic run_random();
    step = "random traffic";
    initial_reset();
    wait_core_up();
    configure_agent(12, 1, 16, 12, 30, 24, 85);
    configure_media(85, 3, 12);
    run_traffic(3000);
    check_counters();

    // data stores often follow a store to the same line, so that some are offered before it is answered
    set_flush_delay(2);
    configure_agent(16, 32, 16, 16, 40, 10, 95);
    same_line_percent = 20;
    configure_media(95, 0, 1);
    run_traffic(2500);
    check_counters();

    set_flush_delay(40);
    configure_agent(8, 64, 12, 24, 20, 64, 70);
    configure_media(60, 5, 30);
    run_traffic(2500);
    check_counters();
  endtask

  task automatic run_contention();
    step = "contended traffic";
    initial_reset();
    wait_core_up();
    configure_agent(24, 100, 48, 16, 35, 16, 95);
    same_line_percent = 15;
    configure_media(80, 4, 40);
    fork
      run_traffic(6000);
      begin
        for (int i = 0; i < 10; i++) begin
          repeat (500) @(negedge clk);
          if (!agent_sending)
            break;
          apb_write(REG_CTRL, {18'd0, 6'($urandom_range(63)), 7'd0, 1'b1}, 0);
          if (i == 5) begin
            apb_write(REG_CTRL, {18'd0, 6'd8, 7'd0, 1'b0}, 0);
            repeat (60) @(negedge clk);
            apb_write(REG_CTRL, CTRL_RESET, 0);
          end
        end
      end
    join
    check_counters();

    // many transactions, each a single store before its commit
    step = "many short transactions";
    set_flush_delay(0);
    configure_agent(32, 0, 256, 2, 50, 40, 100);
    same_line_percent = 25;
    configure_media(100, 0, 1);
    run_traffic(2500);
    check_counters();
  endtask

  // directed cases

  task automatic single_line_latency(input int delay, input logic [31:0] block, output longint latency);
    int id;
    set_flush_delay(delay);
    wait_idle(500);
    send_accepted(KIND_DATA, {block, 2'd1}, '1, 8'd1, id);
    wait_idle(500);
    latency = write_edge_of[id] - response_edge_of[id];
  endtask

  task automatic directed_flush_delay(output longint base_latency);
    int delays[6] = '{0, 1, 3, 8, 20, 63};
    longint latency;
    int ids[4];
    logic [31:0] block;
    block = DIRECTED_BASE;
    single_line_latency(0, block, base_latency);
    for (int i = 1; i < 6; i++) begin
      block++;
      single_line_latency(delays[i], block, latency);
      if (latency - base_latency != delays[i])
        fail($sformatf("single line with FLUSH_DELAY %0d reached media %0d cycles after its response, %0d with FLUSH_DELAY 0",
                       delays[i], latency, base_latency));
    end

    // a full block leaves at once whatever the delay
    block++;
    set_flush_delay(63);
    for (int l = 0; l < 4; l++)
      send_accepted(KIND_DATA, {block, 2'(l)}, random_enables(), 8'd1, ids[l]);
    wait_idle(500);
    if (write_edge_of[ids[0]] - response_edge_of[ids[3]] != base_latency)
      fail($sformatf("full block reached media %0d cycles after its last line was answered, expected %0d",
                     write_edge_of[ids[0]] - response_edge_of[ids[3]], base_latency));
    for (int l = 1; l < 4; l++)
      if (write_edge_of[ids[l]] != write_edge_of[ids[l - 1]] + 1)
        fail("lines of a full block not written on consecutive cycles");
  endtask

  // Single lines fill entries 0 to 23 at FLUSH_DELAY 63, and block X's four lines follow at once, so X
  // takes entry 24. The near-full drain takes the two oldest lines, and X, full, must then leave ahead
  // of the other single lines, which wait out the delay.
  task automatic directed_full_behind(input logic [31:0] base);
    logic [33:0] addresses[$];
    logic [7:0] txids[$];
    int ids[$];
    int behind;
    set_flush_delay(63);
    wait_idle(500);
    for (int i = 0; i < WINDOW_DEPTH - 8; i++) begin
      addresses.push_back({base + 32'(i), 2'd0});
      txids.push_back(8'd3);
    end
    for (int l = 0; l < 4; l++) begin
      addresses.push_back({base + 32'h40, 2'(l)});
      txids.push_back(8'd3);
    end
    stream_stores(KIND_DATA, addresses, txids, ids);
    wait_idle(800);
    behind = 0;
    for (int i = 0; i < WINDOW_DEPTH - 8; i++)
      if (write_edge_of[ids[i]] > write_edge_of[ids[WINDOW_DEPTH - 8]])
        behind++;
    if (behind < WINDOW_DEPTH - 12)
      fail($sformatf("full block X reached media at clk edge %0d, ahead of only %0d of %0d single lines that wait out FLUSH_DELAY 63",
                     write_edge_of[ids[WINDOW_DEPTH - 8]], behind, WINDOW_DEPTH - 8));
  endtask

  task automatic directed_enable();
    int id;
    int earlier;
    bit hold;
    set_flush_delay(63);
    send_accepted(KIND_DATA, {DIRECTED_BASE + 32'h100, 2'd0}, '1, 8'd1, id);
    apb_write(REG_CTRL, {18'd0, 6'd63, 7'd0, 1'b0}, 0);
    repeat (6) @(negedge clk);
    earlier = transferred_total;
    present(KIND_DATA, {DIRECTED_BASE + 32'h101, 2'd0}, '1, 8'd1, random_line(), -1);
    repeat (100) @(negedge clk);
    if (transferred_total != earlier || cache_st_ready)
      fail("store transferred with CTRL.ENABLE clear");
    if (!write_edge_of.exists(id))
      fail("pending line not drained while CTRL.ENABLE was clear");
    apb_write(REG_CTRL, {18'd0, 6'd63, 7'd0, 1'b1}, 0);
    while (!transfer_seen)
      @(negedge clk);
    cache_st_valid = 0;
    wait_response(last_transfer_id, hold);
    if (hold)
      fail("store to an empty block held after CTRL.ENABLE was set again");
    wait_idle(500);
  endtask

  task automatic directed_near_full(input longint base_latency);
    logic [33:0] addresses[$];
    logic [7:0] txids[$];
    int ids[$];
    int id;
    longint first_write;
    longint threshold;
    set_flush_delay(63);
    send_accepted(KIND_DATA, {DIRECTED_BASE + 32'h200, 2'd0}, '1, 8'd2, id);
    wait_idle(500);
    for (int i = 0; i < WINDOW_DEPTH - 4; i++) begin
      addresses.push_back({DIRECTED_BASE + 32'h201 + 32'(i), 2'd0});
      txids.push_back(8'd2);
    end
    stream_stores(KIND_DATA, addresses, txids, ids);
    wait_idle(800);
    first_write = write_edge_of[ids[0]];
    foreach (ids[i])
      if (write_edge_of[ids[i]] < first_write)
        first_write = write_edge_of[ids[i]];
    threshold = response_edge_of[ids[WINDOW_DEPTH - 9]];
    if (first_write != threshold + base_latency)
      fail($sformatf("near-full window: first write at clk edge %0d, expected %0d (entry %0d answered at %0d)",
                     first_write, threshold + base_latency, WINDOW_DEPTH - 8, threshold));
  endtask

  task automatic directed_backpressure();
    int responses_before;
    int stores;
    logic [31:0] expected;
    set_flush_delay(0);
    send_accepted(KIND_DATA, {DIRECTED_BASE + 32'h300, 2'd0}, '1, 8'd3, stores);
    wait_idle(500);
    media_wr_ready = 0;
    responses_before = accepted_total + held_total;
    stores = 0;
    for (int waits = 0; waits < 100; waits++) begin
      if (!cache_st_valid || transfer_seen) begin
        waits = 0;
        present(KIND_DATA, {DIRECTED_BASE + 32'h301 + 32'(stores), 2'd0}, '1, 8'd3, random_line(), -1);
        stores++;
      end
      @(negedge clk);
    end
    if (accepted_total + held_total - responses_before != MEDIA_BUFFER + DRAIN_DEPTH + WINDOW_DEPTH ||
        held_total != 0)
      fail($sformatf("media stalled: %0d stores answered (%0d held), expected %0d accepted",
                     accepted_total + held_total - responses_before, held_total,
                     MEDIA_BUFFER + DRAIN_DEPTH + WINDOW_DEPTH));
    if (transferred_total - accepted_total != 2)
      fail($sformatf("media stalled: %0d stores in the pipeline, expected 2", transferred_total - accepted_total));
    expected = {11'd0, 5'(DRAIN_DEPTH), 1'b0, 7'(WINDOW_DEPTH), 6'd0, 2'b01};
    apb_check(REG_STATUS, expected, 0);
    media_wr_ready = 1;
    while (cache_st_valid && !transfer_seen)
      @(negedge clk);
    cache_st_valid = 0;
    wait_idle(800);
    apb_check(REG_STATUS, STATUS_IDLE, 0);
  endtask

  task automatic directed_outcomes();
    logic [31:0] block;
    int id;
    set_flush_delay(63);
    block = DIRECTED_BASE + 32'h400;
    send_accepted(KIND_DATA, {block, 2'd0}, '1, 8'd4, id);
    expect_outcome(KIND_LOG, {block, 2'd1}, '1, 8'd4, 1, "undo-log line to a pending data block");
    expect_outcome(KIND_COMMIT, {block, 2'd2}, '1, 8'd4, 1, "commit to a pending data block");
    expect_outcome(KIND_DATA, {block, 2'd1}, 64'h0F0F, 8'd5, 0, "data line of another transaction to a pending data block");
    expect_outcome(KIND_DATA, {block, 2'd1}, 64'hF000, 8'd6, 0, "second store to the same line");
    expect_outcome(KIND_RESERVED, {block + 32'h1, 2'd0}, '1, 8'd4, 1, "reserved kind");

    block++;
    send_accepted(KIND_LOG, {block, 2'd0}, '1, 8'd7, id);
    expect_outcome(KIND_LOG, {block, 2'd1}, '1, 8'd8, 1, "undo-log line of another transaction to a pending log block");
    expect_outcome(KIND_DATA, {block, 2'd1}, '1, 8'd7, 1, "data line to a pending log block");
    expect_outcome(KIND_LOG, {block, 2'd1}, '1, 8'd7, 0, "undo-log line of the same transaction to its log block");

    block++;
    send_accepted(KIND_COMMIT, {block, 2'd0}, '1, 8'd9, id);
    expect_outcome(KIND_COMMIT, {block + 32'h1, 2'd0}, '1, 8'd9, 1, "second commit while the first is pending");
    expect_outcome(KIND_DATA, {block, 2'd1}, '1, 8'd10, 1, "data line to a pending commit block");
    wait_idle(800);

    // a block eligible for four cycles without a grant is closed to coalescing
    set_flush_delay(0);
    media_wr_ready = 0;
    for (int i = 0; i < MEDIA_BUFFER + DRAIN_DEPTH; i++)
      send_accepted(KIND_DATA, {block + 32'h10 + 32'(i), 2'd0}, '1, 8'd11, id);
    send_accepted(KIND_DATA, {block + 32'h40, 2'd0}, '1, 8'd11, id);
    repeat (10) @(negedge clk);
    expect_outcome(KIND_DATA, {block + 32'h40, 2'd1}, '1, 8'd11, 1, "data line to a closed block");
    media_wr_ready = 1;
    wait_idle(800);
  endtask

  task automatic directed_grant_race();
    logic [31:0] block;
    int id;
    set_flush_delay(8);

    // a coalescing store around the grant of its target
    block = DIRECTED_BASE + 32'h500;
    for (int same_line = 0; same_line < 2; same_line++)
      for (int gap = 0; gap < 14; gap++) begin
        send_accepted(KIND_DATA, {block, 2'd0}, '1, 8'd12, id);
        repeat (gap) @(negedge clk);
        send_accepted(KIND_DATA, {block, 2'(1 - same_line)}, random_enables(), 8'd13, id);
        wait_idle(300);
        block++;
      end

    // a data store in S1 around the grant of its own log, window otherwise idle
    for (int gap = 0; gap < 14; gap++) begin
      send_accepted(KIND_LOG, {block, 2'd0}, '1, 8'd14, id);
      repeat (gap) @(negedge clk);
      send_accepted(KIND_DATA, {block + 32'h1, 2'd2}, random_enables(), 8'd14, id);
      send_accepted(KIND_COMMIT, {block + 32'h2, 2'd0}, '1, 8'd14, id);
      wait_idle(300);
      block += 3;
    end
  endtask

  task automatic directed_log_then_data();
    logic [31:0] block;
    int log_id;
    int data_id;
    int id;
    bit hold;
    set_flush_delay(20);
    block = DIRECTED_BASE + 32'h600;

    // own data right behind its log, the block completed by others
    send_accepted(KIND_LOG, {block, 2'd0}, '1, 8'd15, log_id);
    send_accepted(KIND_DATA, {block + 32'h1, 2'd0}, random_enables(), 8'd15, data_id);
    send_accepted(KIND_DATA, {block + 32'h1, 2'd1}, '1, 8'd16, id);
    send_accepted(KIND_DATA, {block + 32'h1, 2'd2}, '1, 8'd17, id);
    send_accepted(KIND_DATA, {block + 32'h1, 2'd3}, '1, 8'd18, id);
    wait_idle(500);
    if (write_edge_of[data_id] <= write_edge_of[log_id])
      fail("data line reached media before its own undo-log line");

    // data right behind its own commit
    send_accepted(KIND_DATA, {block + 32'h2, 2'd0}, '1, 8'd19, id);
    send_accepted(KIND_COMMIT, {block + 32'h3, 2'd0}, '1, 8'd19, id);
    send_store(KIND_DATA, {block + 32'h4, 2'd0}, '1, 8'd19, random_line(), id);
    wait_response(id, hold);
    if (!hold)
      fail("data store right behind its own commit was accepted");
    send_accepted(KIND_DATA, {block + 32'h4, 2'd0}, '1, 8'd19, id);
    send_accepted(KIND_COMMIT, {block + 32'h5, 2'd0}, '1, 8'd19, id);
    wait_idle(500);
  endtask

  // commit whose last record is unpaired, its block held back by a younger log
  task automatic directed_unpaired(input int records, input bit evict, input logic [31:0] base);
    int shared_id;
    int commit_id;
    int id;
    pulse_core_reset(CORE_RESET_CYCLES);
    @(negedge clk);
    wait_core_up();
    set_flush_delay(50);

    // fill the row cache so that the victim pointer comes back to txid 20, whose own fill is an empty commit
    if (evict) begin
      send_accepted(KIND_COMMIT, {base + 32'h40, 2'd0}, '1, 8'd20, id);
      for (int t = 1; t < ROW_SLOTS; t++)
        send_accepted(KIND_DATA, {base + 32'h40 + 32'(t), 2'd0}, '1, 8'(20 + t), id);
    end

    for (int r = 1; r < records; r++)
      send_accepted(KIND_DATA, {base + 32'h10 + 32'(r), 2'd0}, random_enables(), 8'd20, id);
    send_accepted(KIND_DATA, {base, 2'd1}, random_enables(), 8'd20, shared_id);
    if (evict) begin
      send_accepted(KIND_DATA, {base + 32'h60, 2'd0}, '1, 8'd21, id);
      send_accepted(KIND_DATA, {base + 32'h61, 2'd0}, '1, 8'd60, id);
      repeat (4) @(negedge clk);
    end
    send_accepted(KIND_COMMIT, {base + 32'h20, 2'd0}, '1, 8'd20, commit_id);
    send_accepted(KIND_LOG, {base + 32'h30, 2'd0}, '1, 8'd61, id);
    send_accepted(KIND_DATA, {base, 2'd0}, '1, 8'd61, id);
    wait_idle(800);
    if (write_edge_of[commit_id] <= write_edge_of[shared_id])
      fail($sformatf("commit after %0d records%s reached media before its data line %h",
                     records, evict ? " and eviction" : "", {base, 2'd1}));
  endtask

  // a store presented in the cycle before the given clk edge, which must take it
  task automatic send_at(input longint target, input logic [1:0] kind, input logic [33:0] addr, input logic [63:0] be,
                         input logic [7:0] txid, input logic [511:0] fresh, output int id);
    while (edge_count < target - 1)
      @(negedge clk);
    if (edge_count != target - 1)
      fail($sformatf("store for clk edge %0d presented after edge %0d", target, edge_count));
    present(kind, addr, be, txid, fresh, -1);
    @(negedge clk);
    if (!transfer_seen)
      fail($sformatf("store to %h not taken at clk edge %0d", addr, target));
    id = last_transfer_id;
    cache_st_valid = 0;
  endtask

  typedef struct {
    int offset;
    logic [1:0] kind;
    logic [33:0] addr;
    logic [63:0] be;
    logic [7:0] txid;
    logic [511:0] fresh;
  } timed_store_t;

  function automatic timed_store_t timed(input int offset, input logic [1:0] kind, input logic [33:0] addr,
                                         input logic [63:0] be, input logic [7:0] txid);
    timed_store_t store;
    store.offset = offset;
    store.kind = kind;
    store.addr = addr;
    store.be = be;
    store.txid = txid;
    store.fresh = random_line();
    return store;
  endfunction

  // each store at its offset from the second clk edge from now
  task automatic send_timed(input timed_store_t stores[$], output int ids[$]);
    longint start;
    int id;
    ids.delete();
    start = edge_count + 2;
    foreach (stores[i]) begin
      send_at(start + stores[i].offset, stores[i].kind, stores[i].addr, stores[i].be, stores[i].txid, stores[i].fresh,
              id);
      ids.push_back(id);
    end
  endtask

  // each store accepted and written to media before the next
  task automatic send_in_turn(input timed_store_t stores[$]);
    int id;
    foreach (stores[i]) begin
      send_until_accepted(stores[i].kind, stores[i].addr, stores[i].be, stores[i].txid, stores[i].fresh, id);
      wait_idle(500);
    end
  endtask

  // Stores s1 and s2 write the two halves of line L, and s2 is offered before s1 is answered, so its
  // low half is L from before s1. A store between them misses the row cache, and s2 reaches S1 after
  // s1's copy of the block has been drained.
  task automatic directed_stale_open(input bit two_transactions, input logic [31:0] block);
    logic [7:0] first_txid;
    logic [7:0] second_txid;
    logic [33:0] line;
    logic [63:0] low_half;
    logic [511:0] low_mask;
    logic [511:0] old_line;
    logic [511:0] expected;
    timed_store_t stores[$];
    int ids[$];
    int id;
    bit hold;
    first_txid = 8'h40;
    second_txid = two_transactions ? 8'h41 : 8'h40;
    line = {block, 2'd0};
    low_half = 64'h0000_0000_FFFF_FFFF;
    low_mask = {256'd0, {256{1'b1}}};
    pulse_core_reset(CORE_RESET_CYCLES);
    @(negedge clk);
    wait_core_up();
    set_flush_delay(0);

    // the rows of s1 and s2 in the row cache, the middle store's not
    stores.push_back(timed(0, KIND_DATA, {block + 32'h1, 2'd0}, {64{1'b1}}, first_txid));
    stores.push_back(timed(0, KIND_DATA, {block + 32'h2, 2'd0}, {64{1'b1}}, second_txid));
    send_in_turn(stores);

    old_line = image_of(line);
    stores.delete();
    stores.push_back(timed(0, KIND_DATA, line, low_half, first_txid));
    stores.push_back(timed(1, KIND_DATA, {block + 32'h3, 2'd0}, {64{1'b1}}, 8'h42));
    stores.push_back(timed(2, KIND_DATA, line, ~low_half, second_txid));
    send_timed(stores, ids);
    if ((cache_st_data & low_mask) != (old_line & low_mask))
      fail("s2 offered without the low half of L from before s1");

    wait_response(ids[0], hold);
    if (hold)
      fail("s1, the first store to its block, held");
    if (response_edge_of[ids[0]] <= handshake_edge_of[ids[2]])
      fail("s1 answered before s2 was offered");
    wait_response(ids[2], hold);
    if (hold)
      send_until_accepted(KIND_DATA, line, ~low_half, second_txid, stores[2].fresh, id);
    wait_idle(500);

    expected = (stores[0].fresh & low_mask) | (stores[2].fresh & ~low_mask);
    for (int i = 0; i < 64; i++)
      if (written_line[line][8*i +: 8] != expected[8*i +: 8]) begin
        fail($sformatf("last media write of L (%h) byte %0d is %h, %s byte is %h", line, i,
                       written_line[line][8*i +: 8], i < 32 ? "s1's" : "s2's", expected[8*i +: 8]));
        break;
      end
  endtask

  // Store s1 writes the low half of line L. A store p to another block follows two cycles later, and x,
  // the high half of L, is offered in the cycle of s1's response by a cache that formed it at the edge
  // that began that cycle, so x's low half is L from before s1. Only s1's row is in the row cache, so p
  // and x stall, and x reaches S1 after s1's copy of the block has been drained.
  task automatic directed_stale_response(input bit two_transactions, input logic [31:0] block);
    logic [7:0] first_txid;
    logic [7:0] second_txid;
    logic [33:0] line;
    logic [63:0] low_half;
    logic [511:0] low_mask;
    logic [511:0] old_line;
    logic [511:0] expected;
    timed_store_t stores[$];
    int ids[$];
    int id;
    bit hold;
    first_txid = 8'h48;
    second_txid = two_transactions ? 8'h49 : 8'h48;
    line = {block, 2'd0};
    low_half = 64'h0000_0000_FFFF_FFFF;
    low_mask = {256'd0, {256{1'b1}}};
    pulse_core_reset(CORE_RESET_CYCLES);
    @(negedge clk);
    wait_core_up();
    set_flush_delay(0);

    stores.push_back(timed(0, KIND_DATA, {block + 32'h1, 2'd0}, {64{1'b1}}, first_txid));
    send_in_turn(stores);

    old_line = image_of(line);
    stores.delete();
    stores.push_back(timed(0, KIND_DATA, line, low_half, first_txid));
    stores.push_back(timed(2, KIND_DATA, {block + 32'h3, 2'd0}, {64{1'b1}}, 8'h4A));
    stores.push_back(timed(3, KIND_DATA, line, ~low_half, second_txid));
    form_early = 1;
    send_timed(stores, ids);
    form_early = 0;
    if ((cache_st_data & low_mask) != (old_line & low_mask))
      fail("x offered without the low half of L from before s1");
    wait_response(ids[0], hold);
    if (hold)
      fail("s1, the first store to its block, held");
    if (response_edge_of[ids[0]] != handshake_edge_of[ids[2]])
      fail($sformatf("s1 answered at clk edge %0d, not in the cycle of x's offer, which ends at %0d",
                     response_edge_of[ids[0]], handshake_edge_of[ids[2]]));

    wait_response(ids[2], hold);
    if (!hold)
      fail("x, offered before s1's response was seen and opening L in a new copy, accepted");
    else
      send_until_accepted(KIND_DATA, line, ~low_half, second_txid, stores[2].fresh, id);
    wait_idle(500);

    expected = (stores[0].fresh & low_mask) | (stores[2].fresh & ~low_mask);
    for (int i = 0; i < 64; i++)
      if (written_line[line][8*i +: 8] != expected[8*i +: 8]) begin
        fail($sformatf("last media write of L (%h) byte %0d is %h, %s byte is %h", line, i,
                       written_line[line][8*i +: 8], i < 32 ? "s1's" : "x's", expected[8*i +: 8]));
        break;
      end
  endtask

  // Transaction T has one record word, in bank 0, and an unpaired record naming entry 0 at gen 3.
  // Entry 0 is allocated 15 more times, the last time for block Z, so that U's store takes it at gen
  // 3 again in the first cycle of T's walk, and U's record word in bank 0 makes the walker's read of
  // T's word wait. T's chain names no pending entry, so T's commit C must not wait for U's line.
  task automatic directed_walk_refused(input logic [31:0] base);
    logic [7:0] t_txid;
    logic [7:0] u_txid;
    logic [7:0] f_txid;
    logic [7:0] e_txid;
    timed_store_t stores[$];
    int ids[$];
    t_txid = 8'h50;
    u_txid = 8'h51;
    f_txid = 8'h52;
    e_txid = 8'h53;
    pulse_core_reset(CORE_RESET_CYCLES);
    @(negedge clk);
    wait_core_up();
    set_flush_delay(3);

    // gens 1 to 3 of entry 0: T's word in bank 0, then its unpaired record
    for (int k = 0; k < 3; k++)
      stores.push_back(timed(0, KIND_DATA, {base + 32'(k), 2'd0}, {64{1'b1}}, t_txid));

    // gens 4 to 17: U's unpaired record, F's word in bank 1 and eleven empty commits
    stores.push_back(timed(0, KIND_DATA, {base + 32'h10, 2'd0}, {64{1'b1}}, u_txid));
    for (int k = 0; k < 2; k++)
      stores.push_back(timed(0, KIND_DATA, {base + 32'h11 + 32'(k), 2'd0}, {64{1'b1}}, f_txid));
    for (int k = 0; k < 11; k++)
      stores.push_back(timed(0, KIND_COMMIT, {base + 32'h20 + 32'(k), 2'd0}, {64{1'b1}}, e_txid));
    send_in_turn(stores);

    // gen 2: Z completed back to back, with F's words in banks 2 and 3, and granted in the S1 cycle of
    // C, which takes entry 1; U's store then takes entry 0 in C's first walk cycle
    stores.delete();
    for (int l = 0; l < 4; l++)
      stores.push_back(timed(l, KIND_DATA, {base + 32'h30, 2'(l)}, {64{1'b1}}, f_txid));
    stores.push_back(timed(5, KIND_COMMIT, {base + 32'h40, 2'd0}, {64{1'b1}}, t_txid));
    stores.push_back(timed(6, KIND_DATA, {base + 32'h50, 2'd0}, {64{1'b1}}, u_txid));
    send_timed(stores, ids);
    wait_idle(800);

    foreach (ids[i])
      if (response_hold[ids[i]])
        fail($sformatf("store to %h held", stores[i].addr));
    if (write_edge_of[ids[4]] >= write_edge_of[ids[5]])
      fail($sformatf("C reached media at clk edge %0d, not before U's line at %0d, which T's chain does not name",
                     write_edge_of[ids[4]], write_edge_of[ids[5]]));
  endtask

  // the whole directed run, or one of its last cases alone
  task automatic run_directed(input string only);
    string stale_cases[$] = '{"stale_open", "stale_open_split"};
    string response_cases[$] = '{"stale_response", "stale_response_split"};
    longint base_latency;
    media_wr_ready = 1;
    initial_reset();
    wait_core_up();
    if (only == "") begin
      step = "flush delay";
      directed_flush_delay(base_latency);
      step = "enable";
      directed_enable();
      step = "near full";
      directed_near_full(base_latency);
      step = "full block behind single lines";
      directed_full_behind(DIRECTED_BASE + 32'h700);
      step = "backpressure";
      directed_backpressure();
      step = "outcomes";
      directed_outcomes();
      step = "grant race";
      directed_grant_race();
      step = "log then data";
      directed_log_then_data();
      step = "unpaired record";
      directed_unpaired(1, 0, DIRECTED_BASE + 32'h1000);
      directed_unpaired(3, 0, DIRECTED_BASE + 32'h1100);
      directed_unpaired(1, 1, DIRECTED_BASE + 32'h1200);
      directed_unpaired(3, 1, DIRECTED_BASE + 32'h1300);
    end
    foreach (stale_cases[split])
      if (only == "" || only == stale_cases[split]) begin
        step = {"stale line ", stale_cases[split]};
        directed_stale_open(split != 0, DIRECTED_BASE + 32'h1400 + 32'(16 * split));
      end
    foreach (response_cases[split])
      if (only == "" || only == response_cases[split]) begin
        step = {"stale line ", response_cases[split]};
        directed_stale_response(split != 0, DIRECTED_BASE + 32'h1440 + 32'(16 * split));
      end
    if (only == "" || only == "walk_refused") begin
      step = "walk retry";
      directed_walk_refused(DIRECTED_BASE + 32'h1500);
    end
    check_counters();
  endtask

  // registers

  task automatic run_apb();
    logic [11:0] unmapped[6] = '{12'h020, 12'h024, 12'h0FC, 12'h100, 12'h800, 12'hFFC};
    logic [11:0] core_registers[7] = '{REG_STATUS, REG_ACCEPTED, REG_HELD, REG_COALESCED, REG_MEDIA_LINES,
                                       REG_COMMITS, REG_OVERFLOWS};
    logic [31:0] value;
    bit error;
    int id;
    int coalesced;
    int lines;
    int earlier;
    logic [33:0] addresses[$];
    logic [7:0] txids[$];
    int ids[$];

    // first access right after reset, core still initializing
    step = "first access right after reset";
    media_wr_ready = 1;
    repeat (8) @(negedge clk);
    @(negedge pclk);
    rst_n = 1;
    presetn = 1;
    apb_check(REG_CTRL, CTRL_RESET, 0, 1);
    apb_check(REG_STATUS, 0, 1);
    apb_write(REG_STATUS, 32'h1, 1);
    wait_core_up();

    apb_check(REG_CTRL, CTRL_RESET, 0);
    apb_check(REG_STATUS, STATUS_IDLE, 0);
    for (int i = 1; i < 7; i++)
      apb_check(core_registers[i], 0, 0);

    // ctrl fields
    step = "ctrl fields";
    apb_write(REG_CTRL, 32'hFFFF_FFFF, 0);
    apb_check(REG_CTRL, CTRL_MASK, 0);
    apb_write(REG_CTRL, 32'h0, 0);
    apb_check(REG_CTRL, 32'h0, 0);
    repeat (8) @(negedge clk);
    if (cache_st_ready)
      fail("cache_st_ready high with CTRL.ENABLE clear");
    apb_write(REG_CTRL, 32'h0000_2A01, 0);
    apb_check(REG_CTRL, 32'h0000_2A01, 0);
    repeat (8) @(negedge clk);
    if (!cache_st_ready)
      fail("cache_st_ready low with CTRL.ENABLE set");
    apb_write(REG_CTRL, CTRL_RESET, 0);

    // read-only and unmapped
    step = "read-only and unmapped";
    foreach (core_registers[i]) begin
      apb_write(core_registers[i], 32'hFFFF_FFFF, 1);
      apb_check(core_registers[i], i == 0 ? STATUS_IDLE : 32'h0, 0);
    end
    foreach (unmapped[i]) begin
      apb_check(unmapped[i], 0, 1);
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1);
    end
    apb_check(REG_CTRL, CTRL_RESET, 0);

    // counters after mixed traffic
    step = "counters after mixed traffic";
    configure_agent(10, 1, 14, 10, 30, 20, 80);
    configure_media(80, 3, 10);
    run_traffic(1500);
    check_counters();

    // exact coalescing count
    step = "exact coalescing count";
    set_flush_delay(63);
    coalesced = 0;
    apb_read(REG_COALESCED, value, error);
    coalesced = value;
    lines = media_total;
    send_accepted(KIND_DATA, {DIRECTED_BASE + 32'h800, 2'd0}, random_enables(), 8'd1, id);
    send_accepted(KIND_DATA, {DIRECTED_BASE + 32'h800, 2'd1}, random_enables(), 8'd2, id);
    send_accepted(KIND_DATA, {DIRECTED_BASE + 32'h800, 2'd2}, random_enables(), 8'd3, id);
    send_accepted(KIND_DATA, {DIRECTED_BASE + 32'h800, 2'd1}, random_enables(), 8'd1, id);
    wait_idle(500);
    apb_check(REG_COALESCED, coalesced + 3, 0);
    if (media_total != lines + 3)
      fail($sformatf("three lines coalesced from four stores gave %0d media writes", media_total - lines));
    check_counters();

    // record store overflow from a clean start, then every transaction commits
    step = "record store overflow from a clean start";
    set_flush_delay(8);
    pulse_core_reset(CORE_RESET_CYCLES);
    @(negedge clk);
    apb_check(REG_ACCEPTED, 0, 1);
    wait_core_up();
    apb_check(REG_ACCEPTED, 0, 0);
    for (int n = 0; n < 2 * RECORD_WORDS + 64; n++) begin
      addresses.push_back({DIRECTED_BASE + 32'h1_0000 + 32'(n >> 2), 2'(n)});
      txids.push_back(8'(n % 16));
    end
    stream_stores(KIND_DATA, addresses, txids, ids);
    wait_idle(800);
    if (overflow_expected == 0 || !overflow_known)
      fail("overflow phase did not fill the record store from a known state");
    apb_check(REG_OVERFLOWS, overflow_expected, 0);
    earlier = overflow_expected;
    for (int t = 0; t < 16; t++)
      send_accepted(KIND_COMMIT, {COMMIT_BASE + 32'(t), 2'd0}, '1, 8'(t), id);
    wait_idle(800);
    addresses.delete();
    txids.delete();
    for (int n = 0; n < 256; n++) begin
      addresses.push_back({DIRECTED_BASE + 32'h2_0000 + 32'(n >> 2), 2'(n)});
      txids.push_back(8'(n % 16));
    end
    stream_stores(KIND_DATA, addresses, txids, ids);
    for (int t = 0; t < 16; t++)
      send_accepted(KIND_COMMIT, {COMMIT_BASE + 32'h100 + 32'(t), 2'd0}, '1, 8'(t), id);
    wait_idle(800);
    if (overflow_expected != earlier)
      fail("records still short after every transaction committed");
    check_counters();

    // core registers fail during a core reset, ctrl survives it
    step = "core reset with apb accesses";
    apb_write(REG_CTRL, 32'h0000_1501, 0);
    rst_n = 0;
    foreach (core_registers[i])
      apb_check(core_registers[i], 0, 1);
    apb_write(REG_ACCEPTED, 32'h1, 1);
    apb_check(REG_CTRL, 32'h0000_1501, 0);
    apb_write(REG_CTRL, 32'h0000_0701, 0);
    rst_n = 1;
    apb_check(REG_STATUS, 0, 1);
    wait_core_up();
    apb_check(REG_CTRL, 32'h0000_0701, 0);
    for (int i = 1; i < 7; i++)
      apb_check(core_registers[i], 0, 0);

    // apb reset alone, then an access in the first pclk cycle after it
    step = "apb reset alone";
    @(negedge pclk);
    pulse_apb_reset(APB_RESET_CYCLES);
    apb_check(REG_CTRL, CTRL_RESET, 0, 1);
    apb_check(REG_STATUS, STATUS_IDLE, 0);
    check_counters();
  endtask

  // resets in traffic

  task automatic count_transfers(input int cycles, output int count);
    int earlier;
    earlier = transferred_total;
    repeat (cycles) @(negedge clk);
    count = transferred_total - earlier;
  endtask

  task automatic run_resets();
    int count;
    bit hold;
    initial_reset();
    wait_core_up();
    configure_agent(10, 1, 14, 10, 30, 20, 80);
    configure_media(80, 3, 10);
    agent_on = 1;
    agent_sending = 1;
    media_on = 1;
    set_flush_delay(3);
    repeat (600) @(negedge clk);

    // core reset alone
    step = "core reset alone";
    for (int i = 0; i < 3; i++) begin
      #(random_phase());
      pulse_core_reset(CORE_RESET_CYCLES);
      apb_check(REG_ACCEPTED, 0, 1);
      apb_check(REG_CTRL, 32'h0000_0301, 0);
      wait_core_up();
      repeat (400 + $urandom_range(200)) @(negedge clk);
    end

    // apb reset alone, core keeps accepting, access in the first pclk cycle after it
    step = "apb reset alone";
    @(negedge pclk);
    fork
      pulse_apb_reset(APB_RESET_CYCLES);
      count_transfers(30, count);
    join
    if (count == 0)
      fail("no store transferred while presetn was low");
    if (presetn !== 1'b1)
      fail("apb reset longer than its minimum");
    @(negedge pclk);
    apb_check(REG_CTRL, CTRL_RESET, 0, 1);
    repeat (300) @(negedge clk);

    // apb reset restores ENABLE
    step = "apb reset restores ENABLE";
    apb_write(REG_CTRL, 32'h0000_0300, 0);
    repeat (20) @(negedge clk);
    count_transfers(60, count);
    if (count != 0)
      fail("stores transferred with CTRL.ENABLE clear");
    pulse_apb_reset(APB_RESET_CYCLES);
    apb_check(REG_CTRL, CTRL_RESET, 0);
    count_transfers(100, count);
    if (count == 0)
      fail("no store transferred after apb reset set CTRL.ENABLE again");

    // both together, each at its own minimum, then both at the longer one
    step = "both together";
    for (int i = 0; i < 2; i++) begin
      #(random_phase());
      if (i == 0) begin
        pulse_both_resets();
      end else begin
        rst_n = 0;
        presetn = 0;
        #(APB_RESET_CYCLES * PCLK_PERIOD_NS);
        rst_n = 1;
        presetn = 1;
        ctrl_expected = CTRL_RESET;
        enable_expected = 1;
      end
      apb_check(REG_STATUS, 0, 1);
      apb_check(REG_CTRL, CTRL_RESET, 0);
      wait_core_up();
      repeat (500) @(negedge clk);
    end
    stop_agent();
    configure_media(100, 0, 1);
    wait_idle(4000);
    check_counters();

    // store waiting from the first cycle after the core reset ends
    step = "store waiting from the first cycle after the core reset ends";
    rst_n = 0;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1;
    present(KIND_DATA, {DIRECTED_BASE + 32'h901, 2'd0}, '1, 8'd1, random_line(), -1);
    while (!transfer_seen)
      @(negedge clk);
    cache_st_valid = 0;
    wait_response(last_transfer_id, hold);
    if (hold)
      fail("first store after core reset held");
    wait_idle(500);

    // resets arriving with valid and ready both high
    step = "resets arriving with valid and ready both high";
    for (int phase = 1; phase < 10; phase++) begin
      int sent;
      sent = 0;
      while (sent < 20 + phase) begin
        if (!cache_st_valid || transfer_seen) begin
          present(KIND_DATA, {DIRECTED_BASE + 32'hA00 + 32'(sent), 2'(phase)}, random_enables(), 8'(phase),
                  random_line(), -1);
          sent++;
        end
        @(negedge clk);
      end
      if (!cache_st_ready)
        fail("cache_st_ready low before the reset under traffic");
      #(period_ns * phase / 10.0);
      if (phase == 5)
        #(period_ns * 0.05);
      pulse_core_reset(CORE_RESET_CYCLES);
      @(negedge clk);
      wait_core_up();
      while (cache_st_valid && !transfer_seen)
        @(negedge clk);
      cache_st_valid = 0;
      wait_idle(500);
    end
    check_counters();
  endtask

  // resets during the apb snapshot handshake

  task automatic snapshot_under_reset(input int which, input int offset, input int known);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int expected_after;
    case (which)
      0: step = "core reset";
      1: step = "apb reset";
      default: step = "core and apb reset";
    endcase
    step = $sformatf("%s %0d clk cycles into a snapshot read", step, offset);
    fork
      apb_access(0, REG_ACCEPTED, '0, rdata, error, aborted);
      begin
        @(negedge pclk);
        repeat (offset) @(negedge clk);
        #(random_phase());
        case (which)
          0: pulse_core_reset(CORE_RESET_CYCLES);
          1: pulse_apb_reset(APB_RESET_CYCLES);
          default: pulse_both_resets();
        endcase
      end
    join
    if (!aborted && !error && rdata != known)
      fail($sformatf("snapshot read during reset returned %h, expected %h or an error", rdata, known));
    if (!aborted && error && rdata != 0)
      fail("apb_prdata not zero with apb_pslverr");
    if (which == 1 && aborted == 0 && error)
      fail("snapshot read failed under an apb reset alone");
    @(negedge clk);
    if (which != 1)
      wait_core_up();
    expected_after = (which == 1) ? known : 0;
    apb_check(REG_ACCEPTED, expected_after, 0);
  endtask

  task automatic run_reset_phases();
    int id;
    int known;
    media_wr_ready = 1;
    initial_reset();
    wait_core_up();
    for (int which = 0; which < 3; which++)
      for (int offset = 0; offset < 72; offset += (which == 1) ? 1 : 3) begin
        known = accepted_total;
        if (known == 0) begin
          send_accepted(KIND_DATA, {DIRECTED_BASE + 32'hB00 + 32'(offset), 2'd0}, '1, 8'd1, id);
          wait_idle(300);
          known = accepted_total;
        end
        snapshot_under_reset(which, offset, known);
      end
    check_counters();
  endtask

  // the vector cases of a run, one name or several separated by commas
  function automatic bit vector_cases(input string names, output string cases[$]);
    int first;
    first = 0;
    cases.delete();
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names[i] == ",") begin
        cases.push_back(names.substr(first, i - 1));
        first = i + 1;
      end
    foreach (cases[i])
      case (cases[i])
        "workload", "holds", "commits", "many_txns", "overflow", "backpressure", "stale_line", "walk_retry": ;
        default: return 0;
      endcase
    return 1;
  endfunction

  // top level

  initial begin
    string cases[$];
    clk = 0;
    pclk = 0;
    rst_n = 0;
    presetn = 0;
    cache_st_valid = 0;
    cache_st_addr = '0;
    cache_st_data = '0;
    cache_st_be = '0;
    cache_st_txid = '0;
    cache_st_kind = '0;
    media_wr_ready = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;

    failed = 0;
    clocks_started = 0;
    step = "reset";
    edge_count = 0;
    pclk_edge_count = 0;
    reset_edge = 0;
    next_store_id = 1;
    next_item = 0;
    presented_item = -1;
    presented_edge = 0;
    presented_stale = 0;
    presented_early = 0;
    form_early = 0;
    stale_total = 0;
    stale_held = 0;
    stale_written = 0;
    transfer_seen = 0;
    last_transfer_id = 0;
    measuring = 0;
    agent_on = 0;
    agent_sending = 0;
    media_on = 0;
    enable_expected = 1;
    ctrl_expected = CTRL_RESET;
    for (int t = 0; t < 256; t++) begin
      log_cursor[t] = 0;
      commit_cursor[t] = 0;
    end
    configure_agent(8, 1, 8, 8, 30, 16, 80);
    configure_media(100, 0, 1);
    clear_core_state();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    if (!$value$plusargs("vectors=%s", vector_directory))
      vector_directory = "tests/cases";
    void'($urandom(seed));
    pclk_start_ns = 0.25 + $urandom_range(900) / 100.0;

    clocks_started = 1;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(pclk_start_ns);
        forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
      end
      begin
        #(200_000 * period_ns);
        fail("watchdog expired");
      end
    join_none

    if (vector_cases(test_name, cases)) begin
      foreach (cases[i])
        run_vectors(cases[i]);
    end else begin
      case (test_name)
        "random": run_random();
        "contention": run_contention();
        "directed", "stale_open", "stale_open_split", "stale_response", "stale_response_split", "walk_refused":
          run_directed(test_name == "directed" ? "" : test_name);
        "apb": run_apb();
        "resets": run_resets();
        "reset_phases": run_reset_phases();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    end

    repeat (4) @(negedge clk);
    if (!failed) begin
      $display("run %s: %0d stores transferred, %0d media writes since the last core reset", test_name,
               transferred_total, media_total);
      $display("stale stores: %0d offered before an accepted store to their line was answered, %0d held, %0d after it reached media",
               stale_total, stale_held, stale_written);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
