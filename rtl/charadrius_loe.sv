module charadrius_loe #(
  parameter int WINDOW_DEPTH = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         cache_st_valid,
  output logic         cache_st_ready,
  input  logic [33:0]  cache_st_addr,
  input  logic [511:0] cache_st_data,
  input  logic [63:0]  cache_st_be,
  input  logic [7:0]   cache_st_txid,
  input  logic [1:0]   cache_st_kind,
  output logic         cache_rsp_valid,
  output logic         cache_rsp_hold,
  output logic [7:0]   cache_rsp_txid,

  output logic         media_wr_valid,
  input  logic         media_wr_ready,
  output logic [33:0]  media_wr_addr,
  output logic [511:0] media_wr_data,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         scan_mode,
  // the scan chains are stitched after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  localparam int DEPTH = WINDOW_DEPTH;

  logic                rst_core_n;
  logic                rst_apb_n;

  logic                init_done;
  logic                enable_core;
  logic [5:0]          flush_delay;

  logic                s1_valid;
  logic [31:0]         s1_tag;
  logic [1:0]          s1_kind;
  logic [7:0]          s1_txid;
  logic                s1_hit;
  logic                s1_commit_pending;
  logic                s1_coalesce;
  logic                s1_alloc;
  logic [5:0]          s1_target;
  logic [1:0]          s1_line;
  logic                s1_line_set;
  logic [DEPTH-1:0]    s1_log_row;

  logic                s2_valid;
  logic                s2_alloc;
  logic                s2_accept;
  logic [31:0]         s2_tag;
  logic [1:0]          s2_kind;
  logic [7:0]          s2_txid;
  logic [5:0]          s2_entry;
  logic [DEPTH-1:0]    keepout_row;
  logic                insert_valid;
  logic                coalesce_valid;
  logic [1:0]          store_line;
  logic [DEPTH-1:0]    store_row;
  logic                store_schedulable;
  logic                store_all_entries;
  logic                target_granted;
  logic [3:0]          target_gen;
  logic [5:0]          target_block;
  logic [3:0]          target_mask;
  logic [5:0]          next_free_entry;
  logic [6:0]          valid_count;

  logic [DEPTH-1:0]    entry_valid;
  logic [DEPTH*32-1:0] entry_tag;
  logic [DEPTH*2-1:0]  entry_kind;
  logic [DEPTH*8-1:0]  entry_txid;
  logic [DEPTH*4-1:0]  entry_gen;
  logic [DEPTH*4-1:0]  entry_mask;
  logic [DEPTH-1:0]    entry_closed;
  logic [DEPTH-1:0]    grant;

  logic                drain_push;
  logic [31:0]         push_tag;
  logic [5:0]          push_block;
  logic [3:0]          push_mask;
  logic [1:0]          push_kind;
  logic [7:0]          push_txid;
  logic [15:0]         drain_valid;
  logic [16*32-1:0]    drain_tag;
  logic                drain_full;
  logic [4:0]          drain_count;

  logic                append_valid;
  logic [63:0]         append_record;
  logic                word_request;
  logic [127:0]        word_data;
  logic                word_available;
  logic [9:0]          word_address;
  logic                commit_valid;
  logic [1:0]          commit_class;
  logic                job_push;
  logic [96:0]         job;
  logic                commit_clear_valid;
  logic [7:0]          commit_clear_txid;
  logic                overflow_event;

  logic [2:0]          walk_count;
  logic                walk_read_valid;
  logic [9:0]          walk_read_address;
  logic                walk_read_granted;
  logic [127:0]        walk_read_data;
  logic                free_valid;
  logic [9:0]          free_address;
  logic                finish_valid;
  logic [5:0]          finish_entry;
  logic [DEPTH-1:0]    finish_row;

  logic                write_valid;
  logic [7:0]          write_line;
  logic [511:0]        write_data;
  logic [63:0]         write_be;
  logic                read_valid;
  logic [7:0]          read_line;
  logic [511:0]        read_data;
  logic                release_valid;
  logic [5:0]          release_block;
  logic [5:0]          next_free_block;
  logic [6:0]          free_blocks;

  logic                intake_idle;
  logic                media_idle;
  logic [31:0]         status;
  logic [31:0]         accepted;
  logic [31:0]         held;
  logic [31:0]         coalesced;
  logic [31:0]         commits;
  logic [31:0]         overflows;
  logic [31:0]         media_lines;

  // resets
  loe_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_core_n)
  );

  loe_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .scan_mode (scan_mode),
    .rst_n_out (rst_apb_n)
  );

  // intake pipeline
  loe_intake #(
    .DEPTH (DEPTH)
  ) u_intake (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .init_done         (init_done),
    .enable            (enable_core),
    .cache_st_valid    (cache_st_valid),
    .cache_st_ready    (cache_st_ready),
    .cache_st_addr     (cache_st_addr),
    .cache_st_data     (cache_st_data),
    .cache_st_be       (cache_st_be),
    .cache_st_txid     (cache_st_txid),
    .cache_st_kind     (cache_st_kind),
    .cache_rsp_valid   (cache_rsp_valid),
    .cache_rsp_hold    (cache_rsp_hold),
    .cache_rsp_txid    (cache_rsp_txid),
    .s1_valid          (s1_valid),
    .s1_tag            (s1_tag),
    .s1_kind           (s1_kind),
    .s1_txid           (s1_txid),
    .s1_hit            (s1_hit),
    .s1_coalesce       (s1_coalesce),
    .s1_alloc          (s1_alloc),
    .s1_target         (s1_target),
    .s1_line           (s1_line),
    .s1_line_set       (s1_line_set),
    .s1_log_row        (s1_log_row),
    .valid_count       (valid_count),
    .free_blocks       (free_blocks),
    .walk_count        (walk_count),
    .s2_valid          (s2_valid),
    .s2_alloc          (s2_alloc),
    .s2_accept         (s2_accept),
    .s2_tag            (s2_tag),
    .s2_kind           (s2_kind),
    .s2_txid           (s2_txid),
    .s2_entry          (s2_entry),
    .next_free_entry   (next_free_entry),
    .next_free_block   (next_free_block),
    .target_granted    (target_granted),
    .target_gen        (target_gen),
    .target_block      (target_block),
    .target_mask       (target_mask),
    .keepout_row       (keepout_row),
    .insert_valid      (insert_valid),
    .coalesce_valid    (coalesce_valid),
    .store_line        (store_line),
    .store_row         (store_row),
    .store_schedulable (store_schedulable),
    .store_all_entries (store_all_entries),
    .append_valid      (append_valid),
    .append_record     (append_record),
    .commit_valid      (commit_valid),
    .commit_class      (commit_class),
    .overflow_event    (overflow_event),
    .write_valid       (write_valid),
    .write_line        (write_line),
    .write_data        (write_data),
    .write_be          (write_be),
    .idle              (intake_idle),
    .accepted          (accepted),
    .held              (held),
    .coalesced         (coalesced),
    .commits           (commits),
    .overflows         (overflows)
  );

  // conflict check
  loe_lookup #(
    .DEPTH (DEPTH)
  ) u_lookup (
    .store_tag      (s1_tag),
    .store_line     (s1_line),
    .store_kind     (s1_kind),
    .store_txid     (s1_txid),
    .commit_pending (s1_commit_pending),
    .entry_valid    (entry_valid),
    .entry_tag      (entry_tag),
    .entry_kind     (entry_kind),
    .entry_txid     (entry_txid),
    .entry_closed   (entry_closed),
    .entry_mask     (entry_mask),
    .drain_valid    (drain_valid),
    .drain_tag      (drain_tag),
    .s2_alloc       (s2_alloc),
    .s2_accept      (s2_accept),
    .s2_tag         (s2_tag),
    .s2_kind        (s2_kind),
    .s2_txid        (s2_txid),
    .s2_entry       (s2_entry),
    .coalesce       (s1_coalesce),
    .alloc          (s1_alloc),
    .target         (s1_target),
    .line_set       (s1_line_set),
    .log_row        (s1_log_row)
  );

  // flush window
  loe_window #(
    .DEPTH (DEPTH)
  ) u_window (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .flush_delay       (flush_delay),
    .drain_full        (drain_full),
    .target_entry      (s2_entry),
    .keepout_row       (keepout_row),
    .insert_valid      (insert_valid),
    .coalesce_valid    (coalesce_valid),
    .store_tag         (s2_tag),
    .store_line        (store_line),
    .store_kind        (s2_kind),
    .store_txid        (s2_txid),
    .store_block       (next_free_block),
    .store_schedulable (store_schedulable),
    .store_all_entries (store_all_entries),
    .store_row         (store_row),
    .target_granted    (target_granted),
    .target_gen        (target_gen),
    .target_block      (target_block),
    .target_mask       (target_mask),
    .next_free_entry   (next_free_entry),
    .valid_count       (valid_count),
    .finish_valid      (finish_valid),
    .finish_entry      (finish_entry),
    .finish_row        (finish_row),
    .entry_valid       (entry_valid),
    .entry_tag         (entry_tag),
    .entry_kind        (entry_kind),
    .entry_txid        (entry_txid),
    .entry_gen         (entry_gen),
    .entry_mask        (entry_mask),
    .entry_closed      (entry_closed),
    .grant             (grant),
    .drain_push        (drain_push),
    .drain_tag         (push_tag),
    .drain_block       (push_block),
    .drain_mask        (push_mask),
    .drain_kind        (push_kind),
    .drain_txid        (push_txid)
  );

  // transaction table, records and walker
  loe_txn_table u_txn_table (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .init_done          (init_done),
    .s1_valid           (s1_valid),
    .s1_txid            (s1_txid),
    .s1_hit             (s1_hit),
    .s1_commit_pending  (s1_commit_pending),
    .s2_valid           (s2_valid),
    .s2_txid            (s2_txid),
    .append_valid       (append_valid),
    .append_record      (append_record),
    // overflow_event already counts the stores taken without a record
    // verilator lint_off PINCONNECTEMPTY
    .append_overflowed  (),
    // verilator lint_on PINCONNECTEMPTY
    .word_request       (word_request),
    .word_data          (word_data),
    .word_available     (word_available),
    .word_address       (word_address),
    .commit_valid       (commit_valid),
    .commit_entry       (s2_entry),
    .commit_class       (commit_class),
    .job_push           (job_push),
    .job                (job),
    .commit_clear_valid (commit_clear_valid),
    .commit_clear_txid  (commit_clear_txid),
    .overflow_event     (overflow_event)
  );

  loe_record_store u_record_store (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .word_request      (word_request),
    .word_data         (word_data),
    .word_available    (word_available),
    .word_address      (word_address),
    .walk_read_valid   (walk_read_valid),
    .walk_read_address (walk_read_address),
    .walk_read_granted (walk_read_granted),
    .walk_read_data    (walk_read_data),
    .free_valid        (free_valid),
    .free_address      (free_address),
    // verilator lint_off PINCONNECTEMPTY
    .free_words        ()
    // verilator lint_on PINCONNECTEMPTY
  );

  loe_commit_walk #(
    .DEPTH (DEPTH)
  ) u_commit_walk (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .job_push          (job_push),
    .job               (job),
    .walk_count        (walk_count),
    .window_valid      (entry_valid),
    .window_gen        (entry_gen),
    .window_kind       (entry_kind),
    .grant             (grant),
    .walk_read_valid   (walk_read_valid),
    .walk_read_address (walk_read_address),
    .walk_read_granted (walk_read_granted),
    .walk_read_data    (walk_read_data),
    .free_valid        (free_valid),
    .free_address      (free_address),
    .finish_valid      (finish_valid),
    .finish_entry      (finish_entry),
    .finish_row        (finish_row)
  );

  // staging and media
  loe_staging u_staging (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .write_valid     (write_valid),
    .write_line      (write_line),
    .write_data      (write_data),
    .write_be        (write_be),
    .read_valid      (read_valid),
    .read_line       (read_line),
    .read_data       (read_data),
    .alloc_valid     (insert_valid),
    .release_valid   (release_valid),
    .release_block   (release_block),
    .next_free_block (next_free_block),
    .free_blocks     (free_blocks)
  );

  loe_media u_media (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .scan_en            (scan_en),
    .drain_push         (drain_push),
    .push_tag           (push_tag),
    .push_block         (push_block),
    .push_mask          (push_mask),
    .push_kind          (push_kind),
    .push_txid          (push_txid),
    .drain_valid        (drain_valid),
    .drain_tag          (drain_tag),
    .drain_full         (drain_full),
    .drain_count        (drain_count),
    .read_valid         (read_valid),
    .read_line          (read_line),
    .read_data          (read_data),
    .release_valid      (release_valid),
    .release_block      (release_block),
    .media_wr_valid     (media_wr_valid),
    .media_wr_ready     (media_wr_ready),
    .media_wr_addr      (media_wr_addr),
    .media_wr_data      (media_wr_data),
    .commit_clear_valid (commit_clear_valid),
    .commit_clear_txid  (commit_clear_txid),
    .idle               (media_idle),
    .media_lines        (media_lines)
  );

  // registers
  assign status = {11'd0, drain_count, 1'b0, valid_count, 6'd0, intake_idle & media_idle & (valid_count == 7'd0), init_done};

  loe_apb_regs u_apb_regs (
    .pclk         (pclk),
    .presetn_sync (rst_apb_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .clk          (clk),
    .rst_n        (rst_core_n),
    .flush_delay  (flush_delay),
    .enable       (enable_core),
    .init_done    (init_done),
    .status       (status),
    .accepted     (accepted),
    .held         (held),
    .coalesced    (coalesced),
    .media_lines  (media_lines),
    .commits      (commits),
    .overflows    (overflows)
  );

  assign scan_out = '0;

endmodule
