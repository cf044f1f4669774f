module loe_txn_table (
  input  logic         clk,
  input  logic         rst_n,
  output logic         init_done,

  input  logic         s1_valid,
  input  logic [7:0]   s1_txid,
  output logic         s1_hit,
  output logic         s1_commit_pending,

  // s2_valid is not needed because a miss leaves a bubble in s2 in its install cycle,
  // so the victim slot never belongs to the s2 transaction
  // verilator lint_off UNUSEDSIGNAL
  input  logic         s2_valid,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [7:0]   s2_txid,
  input  logic         append_valid,
  // record bits 63:46 are zero by format and are not stored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  append_record,
  // verilator lint_on UNUSEDSIGNAL
  output logic         append_overflowed,

  output logic         word_request,
  output logic [127:0] word_data,
  input  logic         word_available,
  input  logic [9:0]   word_address,

  input  logic         commit_valid,
  input  logic [5:0]   commit_entry,
  output logic [1:0]   commit_class,
  output logic         job_push,
  output logic [96:0]  job,

  input  logic         commit_clear_valid,
  input  logic [7:0]   commit_clear_txid,
  output logic         overflow_event
);

  localparam int SLOTS = 16;
  localparam int RECORD_BITS = 46;

  logic [SLOTS-1:0]       slot_valid;
  logic [SLOTS-1:0]       slot_dirty;
  logic [7:0]             slot_txid [SLOTS];
  logic [9:0]             slot_last_word [SLOTS];
  logic [10:0]            slot_word_count [SLOTS];
  logic [SLOTS-1:0]       slot_unpaired_valid;
  logic [RECORD_BITS-1:0] slot_unpaired [SLOTS];

  logic [255:0] commit_pending;
  logic [255:0] overflow;

  logic [7:0]   init_row;
  logic         read_pending;
  logic [3:0]   victim;
  logic         miss_read;
  logic         evict_write;
  logic         table_enable;
  logic         table_write;
  logic [7:0]   table_address;
  logic [127:0] table_write_data;
  // verilator lint_off UNUSEDSIGNAL
  logic [127:0] table_read_data;
  // verilator lint_on UNUSEDSIGNAL

  logic [SLOTS-1:0]       s2_match;
  logic [9:0]             row_last_word;
  logic [10:0]            row_word_count;
  logic                   row_unpaired_valid;
  logic [RECORD_BITS-1:0] row_unpaired;
  logic                   row_has_words;
  logic                   row_has_records;
  logic                   overflowed;
  logic                   overflow_now;

  // row cache lookup
  always_comb begin
    s1_hit = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      s1_hit = s1_hit | (slot_valid[i] & (slot_txid[i] == s1_txid));
    end
  end

  assign s1_commit_pending = commit_pending[s1_txid];

  // row of the s2 transaction
  always_comb begin
    row_last_word = '0;
    row_word_count = '0;
    row_unpaired_valid = 1'b0;
    row_unpaired = '0;
    for (int i = 0; i < SLOTS; i++) begin
      s2_match[i] = slot_valid[i] & (slot_txid[i] == s2_txid);
      row_last_word = row_last_word | ({10{s2_match[i]}} & slot_last_word[i]);
      row_word_count = row_word_count | ({11{s2_match[i]}} & slot_word_count[i]);
      row_unpaired_valid = row_unpaired_valid | (s2_match[i] & slot_unpaired_valid[i]);
      row_unpaired = row_unpaired | ({RECORD_BITS{s2_match[i]}} & slot_unpaired[i]);
    end
  end

  assign overflowed = overflow[s2_txid];
  assign row_has_words = row_word_count != '0;
  assign row_has_records = row_has_words | row_unpaired_valid;

  // record append
  assign word_request = append_valid & ~overflowed & row_unpaired_valid;
  assign overflow_now = word_request & ~word_available;
  assign append_overflowed = overflowed | (row_unpaired_valid & ~word_available);
  assign overflow_event = append_valid & append_overflowed;

  assign word_data = {7'b0, row_has_words, row_last_word, append_record[RECORD_BITS-1:0], 18'b0, row_unpaired};

  // commit classification and walk job
  always_comb begin
    if (overflowed) begin
      commit_class = 2'd1;
    end else if (row_has_records) begin
      commit_class = 2'd2;
    end else begin
      commit_class = 2'd0;
    end
  end

  assign job_push = commit_valid & (overflowed ? row_has_words : row_has_records);
  assign job = {4'b0, overflowed, commit_entry, row_last_word, row_word_count, row_unpaired_valid, 18'b0, row_unpaired};

  // table port
  // a dirty victim is written straight to the table in the install cycle, when the
  // port is otherwise idle, so no write-back buffer is kept
  assign miss_read = s1_valid & ~s1_hit & ~read_pending;
  assign evict_write = read_pending & slot_valid[victim] & slot_dirty[victim];
  assign table_enable = ~init_done | miss_read | evict_write;
  assign table_write = ~init_done | evict_write;

  always_comb begin
    if (!init_done) begin
      table_address = init_row;
    end else if (read_pending) begin
      table_address = slot_txid[victim];
    end else begin
      table_address = s1_txid;
    end
  end

  // slot contents are random until installed, so the initializer forces zero rows
  assign table_write_data = init_done ? {60'b0, slot_unpaired[victim], slot_unpaired_valid[victim], slot_word_count[victim], slot_last_word[victim]} : '0;

  loe_sram_sp256x128 u_table (
    .clk        (clk),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (table_write_data),
    .read_data  (table_read_data)
  );

  // initializer and miss control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_row <= '0;
      init_done <= 1'b0;
      read_pending <= 1'b0;
      victim <= '0;
      slot_valid <= '0;
    end else begin
      if (!init_done) begin
        init_row <= init_row + 8'd1;
        if (init_row == 8'd255) begin
          init_done <= 1'b1;
        end
      end

      read_pending <= miss_read;

      if (read_pending) begin
        slot_valid[victim] <= 1'b1;
        victim <= victim + 4'd1;
      end
    end
  end

  // slot rows
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (read_pending && victim == 4'(i)) begin
        slot_txid[i] <= s1_txid;
        slot_last_word[i] <= table_read_data[9:0];
        slot_word_count[i] <= table_read_data[20:10];
        slot_unpaired_valid[i] <= table_read_data[21];
        slot_unpaired[i] <= table_read_data[67:22];
        slot_dirty[i] <= 1'b0;
      end else if (s2_match[i] && commit_valid) begin
        slot_last_word[i] <= '0;
        slot_word_count[i] <= '0;
        slot_unpaired_valid[i] <= 1'b0;
        slot_dirty[i] <= 1'b1;
      end else if (s2_match[i] && append_valid && !overflowed) begin
        slot_dirty[i] <= 1'b1;
        if (!slot_unpaired_valid[i]) begin
          slot_unpaired_valid[i] <= 1'b1;
          slot_unpaired[i] <= append_record[RECORD_BITS-1:0];
        end else begin
          slot_unpaired_valid[i] <= 1'b0;
          if (word_available) begin
            slot_last_word[i] <= word_address;
            slot_word_count[i] <= row_word_count + 11'd1;
          end
        end
      end
    end
  end

  // commit and overflow flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pending <= '0;
      overflow <= '0;
    end else begin
      if (commit_clear_valid) begin
        commit_pending[commit_clear_txid] <= 1'b0;
      end

      if (commit_valid) begin
        commit_pending[s2_txid] <= 1'b1;
        overflow[s2_txid] <= 1'b0;
      end

      if (overflow_now) begin
        overflow[s2_txid] <= 1'b1;
      end
    end
  end

endmodule
