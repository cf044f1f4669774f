module loe_commit_walk #(
  parameter int DEPTH = 48
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               job_push,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [96:0]        job,
  // verilator lint_on UNUSEDSIGNAL
  output logic [2:0]         walk_count,

  input  logic [DEPTH-1:0]   window_valid,
  input  logic [DEPTH*4-1:0] window_gen,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [DEPTH*2-1:0] window_kind,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [DEPTH-1:0]   grant,

  output logic               walk_read_valid,
  output logic [9:0]         walk_read_address,
  input  logic               walk_read_granted,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0]       walk_read_data,
  // verilator lint_on UNUSEDSIGNAL

  output logic               free_valid,
  output logic [9:0]         free_address,

  output logic               finish_valid,
  output logic [5:0]         finish_entry,
  output logic [DEPTH-1:0]   finish_row
);

  logic        queue_release_only [4];
  logic [5:0]  queue_entry [4];
  logic [9:0]  queue_last_word [4];
  logic [10:0] queue_word_count [4];
  logic        queue_unpaired_valid [4];
  logic [9:0]  queue_unpaired [4];
  logic [1:0]  head;
  logic [1:0]  tail;

  logic        head_release_only;
  logic [5:0]  head_entry;
  logic [9:0]  head_last_word;
  logic [10:0] head_word_count;
  logic        head_unpaired_valid;
  logic [9:0]  head_unpaired;

  logic        starting;
  logic        reading;
  logic        retrying;
  logic        finish;
  logic [10:0] remaining;
  logic [9:0]  read_address_q;
  logic [9:0]  read_link;

  logic [9:0]       record_first;
  logic [9:0]       record_second;
  logic             first_enable;
  logic             second_enable;
  logic [DEPTH-1:0] live;
  logic [DEPTH-1:0] first_bits;
  logic [DEPTH-1:0] second_bits;
  logic [DEPTH-1:0] row;
  logic [DEPTH-1:0] merged;

  assign head_release_only = queue_release_only[head];
  assign head_entry = queue_entry[head];
  assign head_last_word = queue_last_word[head];
  assign head_word_count = queue_word_count[head];
  assign head_unpaired_valid = queue_unpaired_valid[head];
  assign head_unpaired = queue_unpaired[head];

  // walk phase
  assign starting = (walk_count != 3'd0) & ~reading & ~retrying;
  assign finish = (starting & (head_word_count == 11'd0)) | (reading & (remaining == 11'd1));

  // the link goes from the macro output to the bank address through one mux, the tightest path of the walk
  assign read_link = walk_read_data[119:110];
  assign walk_read_valid = (starting & (head_word_count != 11'd0)) | (reading & (remaining != 11'd1)) | retrying;

  always_comb begin
    if (reading) begin
      walk_read_address = read_link;
    end else if (retrying) begin
      walk_read_address = read_address_q;
    end else begin
      walk_read_address = head_last_word;
    end
  end

  assign free_valid = reading;
  assign free_address = read_address_q;

  // record evaluation
  assign record_first = reading ? walk_read_data[9:0] : head_unpaired;
  assign record_second = walk_read_data[73:64];
  assign first_enable = ~head_release_only & (reading | (starting & head_unpaired_valid));
  assign second_enable = ~head_release_only & reading;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      live[i] = window_valid[i] & ~window_kind[2*i+1];
      first_bits[i] = live[i] & first_enable & (record_first[5:0] == 6'(i)) & (record_first[9:6] == window_gen[4*i +: 4]);
      second_bits[i] = live[i] & second_enable & (record_second[5:0] == 6'(i)) & (record_second[9:6] == window_gen[4*i +: 4]);
    end
  end

  assign merged = (row | first_bits | second_bits) & ~grant;

  assign finish_valid = finish & ~head_release_only;
  assign finish_entry = head_entry;
  assign finish_row = merged;

  // walker state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      retrying <= 1'b0;
      row <= '0;
    end else begin
      reading <= walk_read_valid & walk_read_granted;
      // a refused read is issued again in the next cycle, the first read of a walk too, so that the
      // walk's starting cycle, which evaluates the unpaired record, comes once
      retrying <= walk_read_valid & ~walk_read_granted;
      row <= finish ? '0 : merged;
    end
  end

  always_ff @(posedge clk) begin
    read_address_q <= walk_read_address;
    if (starting) begin
      remaining <= head_word_count;
    end else if (reading) begin
      remaining <= remaining - 11'd1;
    end
  end

  // job queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      walk_count <= '0;
    end else begin
      if (job_push) begin
        tail <= tail + 2'd1;
      end
      if (finish) begin
        head <= head + 2'd1;
      end
      walk_count <= walk_count + 3'(job_push) - 3'(finish);
    end
  end

  always_ff @(posedge clk) begin
    if (job_push) begin
      queue_release_only[tail] <= job[92];
      queue_entry[tail] <= job[91:86];
      queue_last_word[tail] <= job[85:76];
      queue_word_count[tail] <= job[75:65];
      queue_unpaired_valid[tail] <= job[64];
      queue_unpaired[tail] <= job[9:0];
    end
  end

endmodule
