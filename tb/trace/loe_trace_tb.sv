module loe_trace_tb;

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         cache_st_valid;
  logic         cache_st_ready;
  logic [33:0]  cache_st_addr;
  logic [511:0] cache_st_data;
  logic [63:0]  cache_st_be;
  logic [7:0]   cache_st_txid;
  logic [1:0]   cache_st_kind;
  logic         cache_rsp_valid;
  logic         cache_rsp_hold;
  logic [7:0]   cache_rsp_txid;
  logic         media_wr_valid;
  logic         media_wr_ready;
  logic [33:0]  media_wr_addr;
  logic [511:0] media_wr_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  charadrius_loe dut (.*);

  // clocks
  initial clk = 1'b0;
  always #0.625 clk = ~clk;
  initial pclk = 1'b0;
  always #5.0 pclk = ~pclk;

  function automatic logic [511:0] seed_data(input logic [31:0] seed);
    logic [511:0] data;
    for (int k = 0; k < 16; k++)
      data[32*k +: 32] = (seed ^ (32'(k) * 32'h01010101)) * 32'h9e3779b1;
    return data;
  endfunction

  string path;
  int fd;
  int fields;
  int cycle;
  int grants;
  int flush_delay;
  string text;
  logic [63:0] f[7];

  initial begin
    if (!$value$plusargs("vec=%s", path)) begin
      $display("TRACE ERROR no +vec given");
      $finish;
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("TRACE ERROR cannot open %s", path);
      $finish;
    end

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

    // reset released at a falling edge, so the next rising edge is edge 0
    rst_n = 0;
    presetn = 0;
    repeat (8) @(negedge clk);
    rst_n = 1;
    presetn = 1;

    cycle = -1;
    grants = 0;
    while ($fgets(text, fd) != 0) begin
      if (text.len() == 0 || text[0] == "\n")
        continue;

      // a case that names FLUSH_DELAY has it forced at the core side, where the model takes it
      if (text[0] == "#") begin
        if ($sscanf(text, "# flush_delay %d", flush_delay) == 1)
          force dut.flush_delay = 6'(flush_delay);
        continue;
      end

      fields = $sscanf(text, "%h %h %h %h %h %h %h", f[0], f[1], f[2], f[3], f[4], f[5], f[6]);
      if (fields != 7) begin
        $display("TRACE ERROR line not understood: %s", text);
        $finish;
      end
      @(posedge clk);
      cycle++;
      @(negedge clk);
      if (|dut.u_window.grant) begin
        grants++;
        for (int i = 0; i < $bits(dut.u_window.grant); i++)
          if (dut.u_window.grant[i])
            $display("GRANT %0d %0d %0d %0d", cycle, i, dut.u_window.drain_kind, dut.u_window.drain_txid);
      end
      cache_st_valid = f[0][0];
      cache_st_addr = f[1][33:0];
      cache_st_data = seed_data(f[2][31:0]);
      cache_st_be = f[3];
      cache_st_txid = f[4][7:0];
      cache_st_kind = f[5][1:0];
      media_wr_ready = f[6][0];
    end
    $fclose(fd);
    $display("TRACE END %0d cycles %0d grants", cycle + 1, grants);
    $finish;
  end

endmodule
