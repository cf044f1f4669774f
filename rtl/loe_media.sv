module loe_media (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic           drain_push,
  input  logic [31:0]    push_tag,
  input  logic [5:0]     push_block,
  input  logic [3:0]     push_mask,
  input  logic [1:0]     push_kind,
  input  logic [7:0]     push_txid,
  output logic [15:0]    drain_valid,
  output logic [16*32-1:0] drain_tag,
  output logic           drain_full,
  output logic [4:0]     drain_count,

  output logic           read_valid,
  output logic [7:0]     read_line,
  input  logic [511:0]   read_data,
  output logic           release_valid,
  output logic [5:0]     release_block,

  output logic           media_wr_valid,
  input  logic           media_wr_ready,
  output logic [33:0]    media_wr_addr,
  output logic [511:0]   media_wr_data,

  output logic           commit_clear_valid,
  output logic [7:0]     commit_clear_txid,
  output logic           idle,
  output logic [31:0]    media_lines
);

  localparam logic [1:0] KIND_COMMIT = 2'd2;

  logic [3:0]   write_pointer;
  logic [3:0]   read_pointer;
  logic [31:0]  queue_tag [16];
  logic [5:0]   queue_block [16];
  logic         queue_commit [16];
  logic [7:0]   queue_txid [16];
  logic [3:0]   queue_mask [16];

  logic [31:0]  head_tag;
  logic [5:0]   head_block;
  logic         head_commit;
  logic [7:0]   head_txid;
  logic [3:0]   head_mask;
  logic [1:0]   line;
  logic [3:0]   remaining;
  logic         issue;
  logic         pop;

  logic         request_valid;
  logic [7:0]   request_line;
  logic [33:0]  request_addr;
  logic         request_commit;
  logic [7:0]   request_txid;
  logic         macro_valid;
  logic [33:0]  macro_addr;
  logic         macro_commit;
  logic [7:0]   macro_txid;

  logic         out_valid;
  logic         out_commit;
  logic [7:0]   out_txid;
  logic         out_clk;
  logic         handshake;
  logic         take_skid;
  logic         take_macro;
  logic         skid_push;
  logic [1:0]   skid_count;
  logic [1:0]   skid_read;
  logic [1:0]   skid_write;
  logic [33:0]  skid_addr [3];
  logic [511:0] skid_data [3];
  logic         skid_commit [3];
  logic [7:0]   skid_txid [3];
  logic [2:0]   buffer_count;
  logic [3:0]   committed_lines;

  // drain queue
  for (genvar j = 0; j < 16; j++) begin : g_queue
    logic        entry_clk;
    logic [31:0] tag_q;
    logic [5:0]  block_q;
    logic        commit_q;
    logic [7:0]  txid_q;

    loe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (drain_push & (write_pointer == 4'(j))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tag_q <= push_tag;
      block_q <= push_block;
      commit_q <= push_kind == KIND_COMMIT;
      txid_q <= push_txid;
    end

    assign queue_tag[j] = tag_q;
    assign queue_block[j] = block_q;
    assign queue_commit[j] = commit_q;
    assign queue_txid[j] = txid_q;
    assign drain_tag[32*j +: 32] = tag_q;
  end

  assign head_tag = queue_tag[read_pointer];
  assign head_block = queue_block[read_pointer];
  assign head_commit = queue_commit[read_pointer];
  assign head_txid = queue_txid[read_pointer];
  assign head_mask = queue_mask[read_pointer];

  // lowest remaining line of the head block
  always_comb begin
    line = 2'd3;
    for (int i = 2; i >= 0; i--) begin
      if (head_mask[i]) begin
        line = 2'(i);
      end
    end
  end

  assign remaining = head_mask & ~(4'b0001 << line);
  assign buffer_count = 3'(out_valid) + 3'(skid_count);
  assign committed_lines = 4'(buffer_count) + 4'(request_valid) + 4'(macro_valid);
  assign issue = (drain_count != 5'd0) & (committed_lines < 4'd4);
  assign pop = issue & (remaining == 4'd0);
  assign drain_full = drain_count == 5'd16;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      drain_count <= '0;
      drain_valid <= '0;
    end else begin
      if (drain_push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      drain_count <= drain_count + 5'(drain_push) - 5'(pop);
      drain_valid <= (drain_valid & ~(16'(pop) << read_pointer)) | (16'(drain_push) << write_pointer);
    end
  end

  // a push never lands on the issuing head, since the queue would then be empty
  always_ff @(posedge clk) begin
    for (int j = 0; j < 16; j++) begin
      if (drain_push && write_pointer == 4'(j)) begin
        queue_mask[j] <= push_mask;
      end else if (issue && read_pointer == 4'(j)) begin
        queue_mask[j] <= remaining;
      end
    end
  end

  assign release_valid = pop;
  assign release_block = head_block;

  // staging read request, then the macro stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      macro_valid <= 1'b0;
    end else begin
      request_valid <= issue;
      macro_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_line <= {head_block, line};
    request_addr <= {head_tag, line};
    request_commit <= head_commit;
    request_txid <= head_txid;
    macro_addr <= request_addr;
    macro_commit <= request_commit;
    macro_txid <= request_txid;
  end

  assign read_valid = request_valid;
  assign read_line = request_line;

  // output register and three skid entries
  assign handshake = out_valid & media_wr_ready;
  assign take_skid = (~out_valid | handshake) & (skid_count != 2'd0);
  assign take_macro = (~out_valid | handshake) & (skid_count == 2'd0) & macro_valid;
  assign skid_push = macro_valid & ~take_macro;

  for (genvar k = 0; k < 3; k++) begin : g_skid
    logic         entry_clk;
    logic [33:0]  addr_q;
    logic [511:0] data_q;
    logic         commit_q;
    logic [7:0]   txid_q;

    loe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (skid_push & (skid_write == 2'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      addr_q <= macro_addr;
      data_q <= read_data;
      commit_q <= macro_commit;
      txid_q <= macro_txid;
    end

    assign skid_addr[k] = addr_q;
    assign skid_data[k] = data_q;
    assign skid_commit[k] = commit_q;
    assign skid_txid[k] = txid_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= '0;
      skid_read <= '0;
      skid_write <= '0;
    end else begin
      skid_count <= skid_count + 2'(skid_push) - 2'(take_skid);
      if (skid_push) begin
        skid_write <= (skid_write == 2'd2) ? 2'd0 : skid_write + 2'd1;
      end
      if (take_skid) begin
        skid_read <= (skid_read == 2'd2) ? 2'd0 : skid_read + 2'd1;
      end
    end
  end

  // address and data must read zero while valid is low, so the register also loads
  // when it empties and during reset
  loe_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (handshake | (~out_valid & macro_valid) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_commit <= 1'b0;
      out_txid <= '0;
      media_wr_addr <= '0;
      media_wr_data <= '0;
    end else if (take_skid) begin
      out_valid <= 1'b1;
      out_commit <= skid_commit[skid_read];
      out_txid <= skid_txid[skid_read];
      media_wr_addr <= skid_addr[skid_read];
      media_wr_data <= skid_data[skid_read];
    end else if (take_macro) begin
      out_valid <= 1'b1;
      out_commit <= macro_commit;
      out_txid <= macro_txid;
      media_wr_addr <= macro_addr;
      media_wr_data <= read_data;
    end else begin
      out_valid <= 1'b0;
      out_commit <= 1'b0;
      out_txid <= '0;
      media_wr_addr <= '0;
      media_wr_data <= '0;
    end
  end

  assign media_wr_valid = out_valid & rst_n;
  assign commit_clear_valid = handshake & out_commit;
  assign commit_clear_txid = out_txid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      media_lines <= '0;
    end else begin
      media_lines <= media_lines + 32'(handshake);
    end
  end

  assign idle = (drain_count == 5'd0) & ~request_valid & ~macro_valid & ~out_valid;

endmodule
