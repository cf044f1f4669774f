module loe_staging (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic [7:0]   write_line,
  input  logic [511:0] write_data,
  input  logic [63:0]  write_be,

  input  logic         read_valid,
  input  logic [7:0]   read_line,
  output logic [511:0] read_data,

  input  logic         alloc_valid,
  input  logic         release_valid,
  input  logic [5:0]   release_block,
  output logic [5:0]   next_free_block,
  output logic [6:0]   free_blocks
);

  logic         staged_valid;
  logic [7:0]   staged_line;
  logic [511:0] staged_data;
  logic [63:0]  staged_be;
  logic [511:0] staged_mask;
  logic         write_clk;
  logic         read_bank;
  logic [511:0] bank_data [2];

  logic [63:0]  free_map;
  logic [63:0]  alloc_onehot;
  logic [63:0]  release_onehot;
  logic [63:0]  free_after_alloc;

  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    lowest_of_eight = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_of_eight = 3'(i);
      end
    end
  endfunction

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

  // S3 write register
  loe_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    staged_line <= write_line;
    staged_data <= write_data;
    staged_be <= write_be;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= write_valid;
    end
  end

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      staged_mask[8*j +: 8] = {8{staged_be[j]}};
    end
  end

  // two banks of eight macros, macro k holds bytes 8k to 8k+7
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar k = 0; k < 8; k++) begin : g_macro
      loe_sram_2p128x64 u_sram (
        .clk           (clk),
        .write         (staged_valid & (staged_line[7] == 1'(b))),
        .write_address (staged_line[6:0]),
        .write_data    (staged_data[64*k +: 64]),
        .write_mask    (staged_mask[64*k +: 64]),
        .read          (read_valid & (read_line[7] == 1'(b))),
        .read_address  (read_line[6:0]),
        .read_data     (bank_data[b][64*k +: 64])
      );
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= read_line[7];
  end

  assign read_data = read_bank ? bank_data[1] : bank_data[0];

  // free block pool
  assign alloc_onehot = 64'(alloc_valid) << next_free_block;
  assign release_onehot = 64'(release_valid) << release_block;
  assign free_after_alloc = free_map & ~alloc_onehot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
      free_blocks <= 7'd64;
      next_free_block <= '0;
    end else begin
      free_map <= free_after_alloc | release_onehot;
      free_blocks <= free_blocks - 7'(alloc_valid) + 7'(release_valid);
      next_free_block <= lowest_index(free_after_alloc);
    end
  end

endmodule
