module loe_candidate #(
  parameter int DEPTH = 48
) (
  input  logic [DEPTH-1:0] dependency,
  input  logic             eligible,
  input  logic             keepout,
  input  logic             drain_full,
  output logic             candidate
);

  assign candidate = eligible & ~|dependency & ~keepout & ~drain_full;

endmodule
