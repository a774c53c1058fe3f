// Register chain of the synchronous reset at one end of the spine, with the port qualifier.
module drr_reset_dist #(
  parameter int STAGES = 9
) (
  input  logic clk,
  input  logic rst_n,
  output logic reset_n,                 // last stage, resets the logic at this end
  output logic port_open                // every stage released
);

  logic [STAGES-1:0] stage_n;

  always_ff @(posedge clk) begin
    stage_n <= {stage_n[STAGES-2:0], rst_n};
  end

  assign reset_n = stage_n[STAGES-1];

  // The port closes with the first stage and opens one cycle after the last stage releases.
  assign port_open = &stage_n;

endmodule
