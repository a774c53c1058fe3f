// Register chain of the synchronous reset at one end of the spine, with the port qualifier.
module drr_reset_dist #(
  parameter int STAGES = 9,
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic [COPIES-1:0] reset_n,         // last stage, one copy for each unit at this end
  output logic              port_open_next   // every stage released after this edge
);

  logic [STAGES-2:0] stage_n;

  always_ff @(posedge clk) begin
    stage_n <= {stage_n[STAGES-3:0], rst_n};
  end

  // The last stage has one flop for each unit, so that no reset net spans the whole end.
  always_ff @(posedge clk) begin
    reset_n <= {COPIES{stage_n[STAGES-2]}};
  end

  // The port's own register takes the next value of every stage, so the port closes at the first edge that samples
  // rst_n low and opens in the cycle after the last stage releases.
  assign port_open_next = rst_n & (&stage_n);

endmodule
