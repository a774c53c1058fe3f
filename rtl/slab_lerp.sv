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

  logic [12:0]            difference;        // b - a, two's complement
  logic [16:0]            product_low;
  logic [15:0]            product_high;
  logic [VOXEL_BITS-1:0]  low_held;
  logic [16:0]            product_low_held;
  logic [15:0]            product_high_held;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0]            total;             // bits [7:0] are the dropped fraction
  /* verilator lint_on UNUSEDSIGNAL */

  // SUBTRACT AND HALF PRODUCTS
  // The 8-bit weight is split into two nibbles so that each stage holds half of the multiply.
  // Products are taken modulo their width, which holds every signed result.
  assign difference = {1'b0, high} - {1'b0, low};
  assign product_low = {{4{difference[12]}}, difference} * {13'd0, weight[3:0]};
  assign product_high = {{3{difference[12]}}, difference} * {12'd0, weight[7:4]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      low_held <= '0;
      product_low_held <= '0;
      product_high_held <= '0;
    end
    else begin
      low_held <= low;
      product_low_held <= product_low;
      product_high_held <= product_high;
    end
  end

  // SUM OF PARTS
  // (a << 8) + w * (b - a) is never negative and below 2^20, so a 20-bit sum is exact and bits [19:8] are the floor.
  assign total = {low_held, 8'd0} + {product_high_held, 4'd0} + {{3{product_low_held[16]}}, product_low_held};

  always_ff @(posedge clk) begin
    if (!reset_n)
      result <= '0;
    else
      result <= total[19:8];
  end

endmodule
