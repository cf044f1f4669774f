module loe_intake #(
  parameter int DEPTH = 48
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             init_done,
  input  logic             enable,

  input  logic             cache_st_valid,
  output logic             cache_st_ready,
  input  logic [33:0]      cache_st_addr,
  input  logic [511:0]     cache_st_data,
  input  logic [63:0]      cache_st_be,
  input  logic [7:0]       cache_st_txid,
  input  logic [1:0]       cache_st_kind,
  output logic             cache_rsp_valid,
  output logic             cache_rsp_hold,
  output logic [7:0]       cache_rsp_txid,

  output logic             s1_valid,
  output logic [31:0]      s1_tag,
  output logic [1:0]       s1_kind,
  output logic [7:0]       s1_txid,
  input  logic             s1_hit,
  input  logic             s1_coalesce,
  input  logic             s1_alloc,
  input  logic [5:0]       s1_target,
  output logic [1:0]       s1_line,
  input  logic             s1_line_set,
  input  logic [DEPTH-1:0] s1_log_row,
  input  logic [6:0]       valid_count,
  input  logic [6:0]       free_blocks,
  input  logic [2:0]       walk_count,

  output logic             s2_valid,
  output logic             s2_alloc,
  output logic             s2_accept,
  output logic [31:0]      s2_tag,
  output logic [1:0]       s2_kind,
  output logic [7:0]       s2_txid,
  output logic [5:0]       s2_entry,
  input  logic [5:0]       next_free_entry,
  input  logic [5:0]       next_free_block,
  input  logic             target_granted,
  input  logic [3:0]       target_gen,
  input  logic [5:0]       target_block,
  input  logic [3:0]       target_mask,
  output logic [DEPTH-1:0] keepout_row,
  output logic             insert_valid,
  output logic             coalesce_valid,
  output logic [1:0]       store_line,
  output logic [DEPTH-1:0] store_row,
  output logic             store_schedulable,
  output logic             store_all_entries,

  output logic             append_valid,
  output logic [63:0]      append_record,
  output logic             commit_valid,
  input  logic [1:0]       commit_class,
  input  logic             overflow_event,

  output logic             write_valid,
  output logic [7:0]       write_line,
  output logic [511:0]     write_data,
  output logic [63:0]      write_be,

  output logic             idle,
  output logic [31:0]      accepted,
  output logic [31:0]      held,
  output logic [31:0]      coalesced,
  output logic [31:0]      commits,
  output logic [31:0]      overflows
);

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_COMMIT = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;
  localparam logic [1:0] CLASS_OVERFLOWED = 2'd1;
  localparam logic [1:0] CLASS_WALK = 2'd2;
  localparam logic [7:0] WINDOW_SLOTS = 8'(DEPTH);

  logic             ready_q;
  logic [1:0]       fifo_count;
  logic [1:0]       fifo_count_next;
  logic             push;
  logic             pop;
  logic             head_valid;
  logic             stall;
  logic             window_full;
  logic             blocks_empty;
  logic             walks_full;

  logic [33:0]      head_addr;
  logic [511:0]     head_data;
  logic [63:0]      head_be;
  logic [7:0]       head_txid;
  logic [1:0]       head_kind;
  logic [33:0]      skid_addr;
  logic [511:0]     skid_data;
  logic [63:0]      skid_be;
  logic [7:0]       skid_txid;
  logic [1:0]       skid_kind;
  logic [1:0]       head_ahead;
  logic [1:0]       skid_ahead;

  logic             push_q;
  logic [1:0]       unanswered;
  logic [1:0]       ahead_q;
  logic [1:0]       push_ahead;
  logic             recent_accepted [3];
  logic [33:0]      recent_addr [3];
  logic [2:0]       recent_hit;
  logic             stale_hit;
  logic             stale_open;

  logic             s2_valid_q;
  logic             s2_alloc_q;
  logic             s2_coalesce_q;
  logic [33:0]      s2_addr_q;
  logic [511:0]     s2_data_q;
  logic [63:0]      s2_be_q;
  logic [7:0]       s2_txid_q;
  logic [1:0]       s2_kind_q;
  logic [5:0]       s2_target_q;
  logic [DEPTH-1:0] s1_target_row;
  logic [DEPTH-1:0] s2_keepout_q;
  logic [DEPTH-1:0] s2_row_q;
  logic             s2_commit_alloc;
  logic             s2_hold;
  logic [3:0]       record_gen;
  logic [5:0]       block;
  logic             line_open;

  // input fifo, head is the S0 register
  assign push = cache_st_valid & ready_q;
  assign head_valid = fifo_count != 2'd0;
  assign fifo_count_next = fifo_count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= '0;
      ready_q <= 1'b0;
    end else begin
      fifo_count <= fifo_count_next;
      ready_q <= init_done & enable & (fifo_count_next != 2'd2);
    end
  end

  assign cache_st_ready = ready_q & rst_n;

  // Stores that may have been unanswered when a store was offered: its fields can be on the port
  // from the cycle after the store before it transferred, and a cache may have formed them at the
  // edge that began that cycle, before it saw that cycle's response. The stores unanswered then are
  // those in the FIFO, S2 and S3 in that cycle. Their number travels with the store, and it is at
  // most 3, because the FIFO and S2 hold at most two stores in the cycle after a transfer.
  assign unanswered = fifo_count + 2'(s2_valid_q) + 2'(cache_rsp_valid);
  assign push_ahead = push_q ? unanswered : ahead_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_q <= 1'b0;
      ahead_q <= '0;
    end else begin
      push_q <= push;
      if (push_q) begin
        ahead_q <= unanswered;
      end
    end
  end

  // a store arrives only while a slot is free, so the skid slot loads whenever it is empty
  always_ff @(posedge clk) begin
    if (fifo_count != 2'd2) begin
      skid_addr <= cache_st_addr;
      skid_data <= cache_st_data;
      skid_be <= cache_st_be;
      skid_txid <= cache_st_txid;
      skid_kind <= cache_st_kind;
      skid_ahead <= push_ahead;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_count == 2'd2) begin
      if (pop) begin
        head_addr <= skid_addr;
        head_data <= skid_data;
        head_be <= skid_be;
        head_txid <= skid_txid;
        head_kind <= skid_kind;
        head_ahead <= skid_ahead;
      end
    end else if (fifo_count == 2'd0 || pop) begin
      head_addr <= cache_st_addr;
      head_data <= cache_st_data;
      head_be <= cache_st_be;
      head_txid <= cache_st_txid;
      head_kind <= cache_st_kind;
      head_ahead <= push_ahead;
    end
  end

  // S1
  assign s1_valid = head_valid & (head_kind != KIND_RESERVED);
  assign s1_tag = head_addr[33:2];
  assign s1_kind = head_kind;
  assign s1_txid = head_txid;
  assign s1_line = head_addr[1:0];

  // stale-line hold: the store would open its line, so its bytes outside the enables are the cache's
  // copy of the line from when it was offered, and a store to the same line that may have been
  // unanswered then was accepted. The recent stores are those that left S2, newest first; the store
  // in S2, if any, is the nearest ahead and needs no check, since a store to the same line accepted
  // there sets the line bit that this store then finds.
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      recent_hit[j] = recent_accepted[j] & (recent_addr[j] == head_addr) &
                      ((3'(j) + 3'd1 + 3'(s2_valid_q)) <= {1'b0, head_ahead});
    end
  end
  assign stale_hit = |recent_hit;
  assign stale_open = stale_hit & (s1_alloc | (s1_coalesce & ~s1_line_set));

  assign s2_commit_alloc = s2_alloc_q & (s2_kind_q == KIND_COMMIT);
  assign window_full = ({1'b0, valid_count} + 8'(s2_alloc_q)) == WINDOW_SLOTS;
  assign blocks_empty = free_blocks == 7'(s2_alloc_q);
  assign walks_full = ({1'b0, walk_count} + 4'(s2_commit_alloc)) >= 4'd4;
  assign stall = (s1_valid & ~s1_hit) | (s1_alloc & ~stale_hit & (window_full | blocks_empty | ((head_kind == KIND_COMMIT) & walks_full)));
  assign pop = head_valid & ~stall;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      s1_target_row[i] = s1_coalesce & ~stale_open & (s1_target == 6'(i));
    end
  end

  // S2 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid_q <= 1'b0;
      s2_alloc_q <= 1'b0;
      s2_coalesce_q <= 1'b0;
      s2_keepout_q <= '0;
    end else begin
      s2_valid_q <= pop;
      s2_alloc_q <= pop & s1_alloc & ~stale_open;
      s2_coalesce_q <= pop & s1_coalesce & ~stale_open;
      s2_keepout_q <= s1_target_row & {DEPTH{pop}};
    end
  end

  always_ff @(posedge clk) begin
    s2_addr_q <= head_addr;
    s2_data_q <= head_data;
    s2_be_q <= head_be;
    s2_txid_q <= head_txid;
    s2_kind_q <= head_kind;
    s2_target_q <= s1_target;
    s2_row_q <= s1_log_row;
  end

  // S2 decision
  assign s2_valid = s2_valid_q;
  assign s2_alloc = s2_alloc_q;
  assign s2_accept = s2_alloc_q | (s2_coalesce_q & ~target_granted);
  assign s2_hold = s2_valid_q & ~s2_accept;
  assign s2_tag = s2_addr_q[33:2];
  assign s2_kind = s2_kind_q;
  assign s2_txid = s2_txid_q;
  assign s2_entry = s2_alloc_q ? next_free_entry : s2_target_q;

  // window insert and coalesce
  // the keep-out row is decoded from the S1 target and registered, to keep the
  // s2_entry decode out of the grant select
  assign keepout_row = s2_keepout_q;
  assign insert_valid = s2_alloc_q;
  assign coalesce_valid = s2_coalesce_q & ~target_granted;
  assign store_line = s2_addr_q[1:0];
  assign store_row = s2_row_q & {DEPTH{s2_kind_q == KIND_DATA}};
  assign store_schedulable = (s2_kind_q != KIND_COMMIT) | (commit_class != CLASS_WALK);
  assign store_all_entries = (s2_kind_q == KIND_COMMIT) & (commit_class == CLASS_OVERFLOWED);

  // record and commit
  assign record_gen = s2_alloc_q ? target_gen + 4'd1 : target_gen;
  assign append_valid = s2_accept & ~s2_kind_q[1];
  assign append_record = {18'd0, s2_addr_q[33:2], s2_addr_q[1:0], s2_kind_q, record_gen, s2_entry};
  assign commit_valid = s2_accept & (s2_kind_q == KIND_COMMIT);

  // staging write
  // the first store to a line in its block writes all 64 bytes, because its disabled
  // bytes carry the line's current value while staging still holds an older block's data;
  // the stale-line hold keeps out a store whose disabled bytes may be older than an accepted store
  assign block = s2_alloc_q ? next_free_block : target_block;
  assign line_open = s2_alloc_q | ~target_mask[s2_addr_q[1:0]];
  assign write_valid = s2_accept;
  assign write_line = {block, s2_addr_q[1:0]};
  assign write_data = s2_data_q;
  assign write_be = s2_be_q | {64{line_open}};

  // stores that left S2, newest first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 0; j < 3; j++) begin
        recent_accepted[j] <= 1'b0;
      end
    end else if (s2_valid_q) begin
      recent_accepted[0] <= s2_accept;
      recent_accepted[1] <= recent_accepted[0];
      recent_accepted[2] <= recent_accepted[1];
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid_q) begin
      recent_addr[0] <= s2_addr_q;
      recent_addr[1] <= recent_addr[0];
      recent_addr[2] <= recent_addr[1];
    end
  end

  // S3 response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_rsp_valid <= 1'b0;
      cache_rsp_hold <= 1'b0;
      cache_rsp_txid <= '0;
    end else begin
      cache_rsp_valid <= s2_valid_q;
      cache_rsp_hold <= s2_hold;
      cache_rsp_txid <= s2_txid_q & {8{s2_valid_q}};
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= '0;
      held <= '0;
      coalesced <= '0;
      commits <= '0;
      overflows <= '0;
    end else begin
      accepted <= accepted + 32'(s2_accept);
      held <= held + 32'(s2_hold);
      coalesced <= coalesced + 32'(coalesce_valid);
      commits <= commits + 32'(commit_valid);
      overflows <= overflows + 32'(overflow_event);
    end
  end

  assign idle = ~head_valid & ~s2_valid_q & ~cache_rsp_valid;

endmodule
