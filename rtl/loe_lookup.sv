module loe_lookup #(
  parameter int DEPTH = 48
) (
  input  logic [31:0]         store_tag,
  input  logic [1:0]          store_line,
  input  logic [1:0]          store_kind,
  input  logic [7:0]          store_txid,
  input  logic                commit_pending,

  input  logic [DEPTH-1:0]    entry_valid,
  input  logic [DEPTH*32-1:0] entry_tag,
  input  logic [DEPTH*2-1:0]  entry_kind,
  input  logic [DEPTH*8-1:0]  entry_txid,
  input  logic [DEPTH-1:0]    entry_closed,
  input  logic [DEPTH*4-1:0]  entry_mask,

  input  logic [15:0]         drain_valid,
  input  logic [16*32-1:0]    drain_tag,

  input  logic                s2_alloc,
  input  logic                s2_accept,
  input  logic [31:0]         s2_tag,
  input  logic [1:0]          s2_kind,
  input  logic [7:0]          s2_txid,
  input  logic [5:0]          s2_entry,

  output logic                coalesce,
  output logic                alloc,
  output logic [5:0]          target,
  output logic                line_set,
  output logic [DEPTH-1:0]    log_row
);

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_LOG = 2'd1;
  localparam logic [1:0] KIND_COMMIT = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  logic [DEPTH-1:0] window_hit;
  logic [DEPTH-1:0] window_fits;
  logic [DEPTH-1:0] line_hit;
  logic [DEPTH-1:0] same_txid;
  logic [DEPTH-1:0] s2_onehot;
  logic [15:0]      drain_hit;
  logic             s2_same_txid;
  logic             s2_hit;
  logic             s2_fits;
  logic             s2_log;
  logic             commit_busy;
  logic             held;
  logic             block_hit;
  logic             fits;

  assign s2_same_txid = s2_txid == store_txid;
  assign s2_log = s2_accept & (s2_kind == KIND_LOG) & s2_same_txid;

  // tag and transaction compares
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      window_hit[i] = entry_valid[i] & (entry_tag[32*i +: 32] == store_tag);
      same_txid[i] = entry_txid[8*i +: 8] == store_txid;
      line_hit[i] = window_hit[i] & entry_mask[4*i + int'(store_line)];
      window_fits[i] = (entry_kind[2*i +: 2] == store_kind) & ((store_kind == KIND_DATA) | same_txid[i]) & ~entry_closed[i];
      s2_onehot[i] = s2_entry == 6'(i);
      log_row[i] = (entry_valid[i] & (entry_kind[2*i +: 2] == KIND_LOG) & same_txid[i]) | (s2_log & s2_onehot[i]);
    end
  end

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      drain_hit[j] = drain_valid[j] & (drain_tag[32*j +: 32] == store_tag);
    end
  end

  // block that S2 opens this cycle
  assign s2_hit = s2_alloc & (s2_tag == store_tag);
  assign s2_fits = (s2_kind == store_kind) & ((store_kind == KIND_DATA) | s2_same_txid);

  // outcome
  assign commit_busy = commit_pending | (s2_alloc & (s2_kind == KIND_COMMIT) & s2_same_txid);
  assign held = (store_kind == KIND_RESERVED) | commit_busy | (|drain_hit);
  assign block_hit = (|window_hit) | s2_hit;
  assign fits = ((|(window_hit & window_fits)) | (s2_hit & s2_fits)) & (store_kind != KIND_COMMIT);
  assign coalesce = ~held & block_hit & fits;
  assign alloc = ~held & ~block_hit;

  // the store's line bit in the window entry of its block; an entry that S2 allocates in this
  // cycle is not yet in the window and counts as clear
  assign line_set = |line_hit;

  // one block has at most one pending copy, so the hit vector is onehot
  always_comb begin
    target = s2_entry & {6{s2_hit}};
    for (int i = 0; i < DEPTH; i++) begin
      target = target | (6'(i) & {6{window_hit[i]}});
    end
  end

endmodule
