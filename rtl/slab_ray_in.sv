// Ray packet input register at the west pins.
module slab_ray_in
  import drr_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             ray_in_valid,
  input  logic [RAY_W-1:0] ray_in_data,
  output logic             ray_valid,
  output logic [RAY_W-1:0] ray_data
);

  // VALID
  always_ff @(posedge clk) begin
    if (!reset_n)
      ray_valid <= 1'b0;
    else
      ray_valid <= ray_in_valid;
  end

  // PACKET
  // Valid only in the cycle after ray_in_valid, and the units copy what they need then.
  always_ff @(posedge clk) begin
    if (!reset_n)
      ray_data <= '0;
    else
      ray_data <= ray_in_data;
  end

endmodule
