// One linear interpolation pass, a + ((w * (b - a)) >>> 8), over two stages.
module slab_lerp
  import drr_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic [VOXEL_BITS-1:0] low,
  input  logic [VOXEL_BITS-1:0] high,
  input  logic [7:0]            weight,
  output logic [VOXEL_BITS-1:0] result
);

  logic [7:0][VOXEL_BITS-1:0] row;
  logic [15:0]                partial_low;
  logic [15:0]                partial_high;
  logic [15:0]                partial_low_held;
  logic [15:0]                partial_high_held;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0]                total;           // bits [7:0] are the dropped fraction
  /* verilator lint_on UNUSEDSIGNAL */

  // ROWS OF THE WEIGHTED SUM
  // a + sum of (w[i] ? b : a) << i equals 256 a + w (b - a), so no subtraction precedes the product.
  for (genvar i = 0; i < 8; i++) begin : g_row
    assign row[i] = weight[i] ? high : low;
  end

  // HALF SUMS, one nibble of the weight each
  assign partial_low = {4'd0, low} + {4'd0, row[0]} + {3'd0, row[1], 1'd0} + {2'd0, row[2], 2'd0} + {1'd0, row[3], 3'd0};
  assign partial_high = {4'd0, row[4]} + {3'd0, row[5], 1'd0} + {2'd0, row[6], 2'd0} + {1'd0, row[7], 3'd0};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      partial_low_held <= '0;
      partial_high_held <= '0;
    end
    else begin
      partial_low_held <= partial_low;
      partial_high_held <= partial_high;
    end
  end

  // FINAL SUM
  // The sum is below 2^20, and bits [19:8] are the floor of the interpolation.
  assign total = {4'd0, partial_low_held} + {partial_high_held, 4'd0};

  always_ff @(posedge clk) begin
    if (!reset_n)
      result <= '0;
    else
      result <= total[19:8];
  end

endmodule
