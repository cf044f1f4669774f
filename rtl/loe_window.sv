module loe_window #(
  parameter int DEPTH = 48
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [5:0]          flush_delay,
  input  logic                drain_full,

  input  logic [5:0]          target_entry,
  input  logic [DEPTH-1:0]    keepout_row,
  input  logic                insert_valid,
  input  logic                coalesce_valid,
  input  logic [31:0]         store_tag,
  input  logic [1:0]          store_line,
  input  logic [1:0]          store_kind,
  input  logic [7:0]          store_txid,
  input  logic [5:0]          store_block,
  input  logic                store_schedulable,
  input  logic                store_all_entries,
  input  logic [DEPTH-1:0]    store_row,
  output logic                target_granted,
  output logic [3:0]          target_gen,
  output logic [5:0]          target_block,
  output logic [3:0]          target_mask,
  output logic [5:0]          next_free_entry,
  output logic [6:0]          valid_count,

  input  logic                finish_valid,
  input  logic [5:0]          finish_entry,
  input  logic [DEPTH-1:0]    finish_row,

  output logic [DEPTH-1:0]    entry_valid,
  output logic [DEPTH*32-1:0] entry_tag,
  output logic [DEPTH*2-1:0]  entry_kind,
  output logic [DEPTH*8-1:0]  entry_txid,
  output logic [DEPTH*4-1:0]  entry_gen,
  output logic [DEPTH*4-1:0]  entry_mask,
  output logic [DEPTH-1:0]    entry_closed,

  output logic [DEPTH-1:0]    grant,
  output logic                drain_push,
  output logic [31:0]         drain_tag,
  output logic [5:0]          drain_block,
  output logic [3:0]          drain_mask,
  output logic [1:0]          drain_kind,
  output logic [7:0]          drain_txid
);

  localparam logic [6:0] NEAR_FULL_COUNT = 7'(DEPTH - 8);
  localparam logic [2:0] CLOSE_CYCLES = 3'd4;
  localparam logic [5:0] WAIT_MAX = 6'd63;

  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] schedulable;
  logic [DEPTH-1:0] grant_q;
  logic [3:0]       gen [DEPTH];
  logic [5:0]       waited [DEPTH];
  logic [2:0]       eligible_count [DEPTH];

  logic [31:0]      tag [DEPTH];
  logic [1:0]       kind [DEPTH];
  logic [7:0]       txid [DEPTH];
  logic [5:0]       block [DEPTH];
  logic [3:0]       mask [DEPTH];
  logic [DEPTH-1:0] dependency [DEPTH];
  logic [DEPTH-1:0] older [DEPTH];

  logic [DEPTH-1:0] target_onehot;
  logic [DEPTH-1:0] insert_onehot;
  logic [DEPTH-1:0] coalesce_onehot;
  logic [DEPTH-1:0] finish_onehot;
  logic [DEPTH-1:0] keepout;
  logic [DEPTH-1:0] log_or_data;
  logic [DEPTH-1:0] row_add;
  logic [3:0]       line_onehot;
  logic [DEPTH-1:0] free_entries;

  logic             near_full;
  logic [DEPTH-1:0] eligible;
  logic [DEPTH-1:0] candidate;

  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    lowest_of_eight = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_of_eight = 3'(i);
      end
    end
  endfunction

  // group of eight first, then the bit inside it
  function automatic logic [5:0] lowest_index(input logic [63:0] bits);
    logic [7:0] group_any;
    logic [2:0] group;
    logic [7:0] group_bits;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |bits[8*g +: 8];
    end
    group = lowest_of_eight(group_any);
    group_bits = bits[8*group +: 8];
    lowest_index = {group, lowest_of_eight(group_bits)};
  endfunction

  // S2 target and walker decode
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      target_onehot[i] = target_entry == 6'(i);
      finish_onehot[i] = finish_valid & (finish_entry == 6'(i));
    end
  end

  assign insert_onehot = target_onehot & {DEPTH{insert_valid}};
  assign coalesce_onehot = keepout_row & {DEPTH{coalesce_valid}};
  assign keepout = keepout_row;
  assign line_onehot = 4'b0001 << store_line;
  assign row_add = (store_row | (log_or_data & {DEPTH{store_all_entries}})) & valid;

  always_comb begin
    target_gen = '0;
    target_block = '0;
    target_mask = '0;
    for (int i = 0; i < DEPTH; i++) begin
      target_gen = target_gen | (gen[i] & {4{target_onehot[i]}});
      target_block = target_block | (block[i] & {6{target_onehot[i]}});
      target_mask = target_mask | (mask[i] & {4{target_onehot[i]}});
    end
  end

  // only read while S2 coalesces, when the keep-out row is the target
  assign target_granted = |(grant_q & keepout_row);

  // eligibility
  assign near_full = valid_count >= NEAR_FULL_COUNT;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      eligible[i] = valid[i] & schedulable[i] & ((mask[i] == 4'hf) | (waited[i] >= flush_delay) | near_full);
    end
  end

  // ready and candidate, a cell an entry that synthesis keeps
  for (genvar i = 0; i < DEPTH; i++) begin : g_candidate
    loe_candidate #(.DEPTH(DEPTH)) u_candidate (
      .dependency(dependency[i]),
      .eligible(eligible[i]),
      .keepout(keepout[i]),
      .drain_full(drain_full),
      .candidate(candidate[i])
    );
  end

  // oldest select
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      grant[i] = candidate[i] & ~|(older[i] & candidate);
    end
  end

  // the age order is total over valid entries, so some candidate always wins
  assign drain_push = |candidate;

  // granted entry to the drain queue
  always_comb begin
    drain_tag = '0;
    drain_block = '0;
    drain_mask = '0;
    drain_kind = '0;
    drain_txid = '0;
    for (int i = 0; i < DEPTH; i++) begin
      drain_tag = drain_tag | (tag[i] & {32{grant[i]}});
      drain_block = drain_block | (block[i] & {6{grant[i]}});
      drain_mask = drain_mask | (mask[i] & {4{grant[i]}});
      drain_kind = drain_kind | (kind[i] & {2{grant[i]}});
      drain_txid = drain_txid | (txid[i] & {8{grant[i]}});
    end
  end

  // entry state
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    localparam logic [DEPTH-1:0] SELF = DEPTH'(1) << i;

    logic             fields_clk;
    logic             mask_clk;
    logic             row_clk;
    logic             age_clk;
    logic [31:0]      tag_q;
    logic [1:0]       kind_q;
    logic [7:0]       txid_q;
    logic [5:0]       block_q;
    logic [3:0]       mask_q;
    logic [DEPTH-1:0] row_q;
    logic [DEPTH-1:0] row_next;
    logic [DEPTH-1:0] age_q;

    loe_clock_gate u_fields_gate (
      .clk         (clk),
      .enable      (insert_onehot[i]),
      .test_enable (scan_en),
      .gated_clk   (fields_clk)
    );

    always_ff @(posedge fields_clk) begin
      tag_q <= store_tag;
      kind_q <= store_kind;
      txid_q <= store_txid;
      block_q <= store_block;
    end

    loe_clock_gate u_mask_gate (
      .clk         (clk),
      .enable      (insert_onehot[i] | coalesce_onehot[i]),
      .test_enable (scan_en),
      .gated_clk   (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      if (insert_onehot[i]) begin
        mask_q <= line_onehot;
      end else begin
        mask_q <= mask_q | line_onehot;
      end
    end

    // dependency row
    loe_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (valid[i] | insert_onehot[i]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    assign row_next = insert_onehot[i] ? row_add :
                      finish_onehot[i] ? finish_row :
                      coalesce_onehot[i] ? (row_q | row_add) :
                      row_q;

    // the column clear masks every written row as well
    always_ff @(posedge row_clk) begin
      row_q <= row_next & ~grant & ~SELF;
    end

    // age row
    // a new entry is marked younger than every other slot, valid or not, to keep the
    // grant out of this row's input; a bit toward a free slot never meets a candidate,
    // and that slot's own insert clears the column
    loe_clock_gate u_age_gate (
      .clk         (clk),
      .enable      (insert_valid),
      .test_enable (scan_en),
      .gated_clk   (age_clk)
    );

    always_ff @(posedge age_clk) begin
      age_q <= (age_q | {DEPTH{insert_onehot[i]}}) & ~insert_onehot & ~SELF;
    end

    assign log_or_data[i] = ~kind_q[1];
    assign tag[i] = tag_q;
    assign kind[i] = kind_q;
    assign txid[i] = txid_q;
    assign block[i] = block_q;
    assign mask[i] = mask_q;
    assign dependency[i] = row_q;
    assign older[i] = age_q;
  end

  // control state
  assign free_entries = ~valid & ~insert_onehot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      grant_q <= '0;
      valid_count <= '0;
      next_free_entry <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        gen[i] <= '0;
      end
    end else begin
      valid <= (valid & ~grant) | insert_onehot;
      grant_q <= grant;
      valid_count <= valid_count + 7'(insert_valid) - 7'(drain_push);
      next_free_entry <= lowest_index(64'(free_entries));
      for (int i = 0; i < DEPTH; i++) begin
        if (insert_onehot[i]) begin
          gen[i] <= gen[i] + 4'd1;
        end
      end
    end
  end

  // written at insert before first use
  always_ff @(posedge clk) begin
    schedulable <= (schedulable & ~insert_onehot) | (insert_onehot & {DEPTH{store_schedulable}}) | finish_onehot;
    for (int i = 0; i < DEPTH; i++) begin
      if (insert_onehot[i]) begin
        waited[i] <= '0;
        eligible_count[i] <= '0;
      end else begin
        if (valid[i] && waited[i] != WAIT_MAX) begin
          waited[i] <= waited[i] + 6'd1;
        end
        if (eligible[i] && eligible_count[i] != CLOSE_CYCLES) begin
          eligible_count[i] <= eligible_count[i] + 3'd1;
        end
      end
    end
  end

  // state for the conflict check and the walker
  assign entry_valid = valid;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_tag[32*i +: 32] = tag[i];
      entry_kind[2*i +: 2] = kind[i];
      entry_txid[8*i +: 8] = txid[i];
      entry_gen[4*i +: 4] = gen[i];
      entry_mask[4*i +: 4] = mask[i];
      entry_closed[i] = eligible_count[i] == CLOSE_CYCLES;
    end
  end

endmodule
