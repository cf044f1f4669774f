module loe_apb_regs (
  input  logic        pclk,
  input  logic        presetn_sync,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  // only the ctrl fields are written
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] apb_pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        rst_n,
  output logic [5:0]  flush_delay,
  output logic        enable,
  input  logic        init_done,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] status,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] accepted,
  input  logic [31:0] held,
  input  logic [31:0] coalesced,
  input  logic [31:0] media_lines,
  input  logic [31:0] commits,
  input  logic [31:0] overflows
);

  logic        ctrl_enable;
  logic [5:0]  ctrl_flush_delay;
  logic [31:0] ctrl_word;
  logic        ctrl_select;
  logic        core_select;
  logic        start;
  logic        pending;
  logic        snapshot_req;
  logic        ack_sync;
  logic        init_done_sync;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic [31:0] snapshot_word;

  logic        req_sync;
  logic        snapshot_ack;
  logic        capture;
  logic [13:0] snapshot_status;
  logic [31:0] snapshot_accepted;
  logic [31:0] snapshot_held;
  logic [31:0] snapshot_coalesced;
  logic [31:0] snapshot_media_lines;
  logic [31:0] snapshot_commits;
  logic [31:0] snapshot_overflows;

  // address decode
  assign ctrl_select = apb_paddr == 12'h000;
  assign core_select = (apb_paddr[11:5] == 7'd0) & (apb_paddr[4:2] != 3'd0) & (apb_paddr[1:0] == 2'd0);
  assign ctrl_word = {18'b0, ctrl_flush_delay, 7'b0, ctrl_enable};

  always_comb begin
    case (apb_paddr[4:2])
      3'd1: snapshot_word = {11'b0, snapshot_status[13:9], 1'b0, snapshot_status[8:2], 6'b0, snapshot_status[1:0]};
      3'd2: snapshot_word = snapshot_accepted;
      3'd3: snapshot_word = snapshot_held;
      3'd4: snapshot_word = snapshot_coalesced;
      3'd5: snapshot_word = snapshot_media_lines;
      3'd6: snapshot_word = snapshot_commits;
      default: snapshot_word = snapshot_overflows;
    endcase
  end

  // a transfer starts on psel alone, so an access phase that began while the
  // slave was still held in reset is answered rather than left waiting
  assign start = apb_psel & ~pending & ~pready_q;

  // transfer control
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      pending <= 1'b0;
      snapshot_req <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
    end else begin
      pready_q <= 1'b0;

      if (start) begin
        if (ctrl_select) begin
          pready_q <= 1'b1;
          pslverr_q <= 1'b0;
          prdata_q <= ctrl_word;
        end else if (core_select && !apb_pwrite) begin
          pending <= 1'b1;
          snapshot_req <= ~ack_sync;
        end else begin
          pready_q <= 1'b1;
          pslverr_q <= 1'b1;
          prdata_q <= '0;
        end
      end

      // the request rises only after the previous acknowledge has fallen. the core state
      // is judged only while waiting, so a read that starts just after initialization
      // is not refused on the synchronizer's stale view of init_done.
      if (pending) begin
        if (snapshot_req && ack_sync) begin
          pending <= 1'b0;
          snapshot_req <= 1'b0;
          pready_q <= 1'b1;
          pslverr_q <= 1'b0;
          prdata_q <= snapshot_word;
        end else if (!init_done_sync) begin
          pending <= 1'b0;
          snapshot_req <= 1'b0;
          pready_q <= 1'b1;
          pslverr_q <= 1'b1;
          prdata_q <= '0;
        end else if (!ack_sync) begin
          snapshot_req <= 1'b1;
        end
      end
    end
  end

  assign apb_pready = pready_q & presetn_sync;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata = prdata_q;

  // control register
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      ctrl_enable <= 1'b1;
      ctrl_flush_delay <= 6'd8;
    end else if (apb_psel && apb_penable && pready_q && apb_pwrite && ctrl_select) begin
      ctrl_enable <= apb_pwdata[0];
      ctrl_flush_delay <= apb_pwdata[13:8];
    end
  end

  loe_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_enable_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ctrl_enable),
    .q     (enable)
  );

  loe_sync #(.WIDTH(6), .RESET_VALUE(6'd8)) u_flush_delay_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ctrl_flush_delay),
    .q     (flush_delay)
  );

  // snapshot handshake, core side
  loe_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snapshot_req),
    .q     (req_sync)
  );

  assign capture = req_sync & init_done & ~snapshot_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_ack <= 1'b0;
    end else begin
      snapshot_ack <= req_sync & (snapshot_ack | init_done);
    end
  end

  // snapshot data stays unreset so that it holds through a core reset while acknowledged
  always_ff @(posedge clk) begin
    if (capture) begin
      snapshot_status <= {status[20:16], status[14:8], status[1:0]};
      snapshot_accepted <= accepted;
      snapshot_held <= held;
      snapshot_coalesced <= coalesced;
      snapshot_media_lines <= media_lines;
      snapshot_commits <= commits;
      snapshot_overflows <= overflows;
    end
  end

  // acknowledge and core state into the apb domain
  loe_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (presetn_sync),
    .d     (snapshot_ack),
    .q     (ack_sync)
  );

  // resets to 1, so a read right after an apb reset waits for the real core state
  // instead of failing on the reset value
  loe_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_init_done_sync (
    .clk   (pclk),
    .rst_n (presetn_sync),
    .d     (init_done),
    .q     (init_done_sync)
  );

endmodule
