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

  localparam int SUM_WIDTH = 20;

  logic [8:0][SUM_WIDTH-1:0] row;
  logic [1:0][SUM_WIDTH-1:0] level1_a;
  logic [1:0][SUM_WIDTH-1:0] level1_b;
  logic [1:0][SUM_WIDTH-1:0] level1_c;
  logic [1:0][SUM_WIDTH-1:0] level2_a;
  logic [1:0][SUM_WIDTH-1:0] level2_b;
  logic [1:0][SUM_WIDTH-1:0] level3;
  logic [1:0][SUM_WIDTH-1:0] level4;
  logic [1:0][SUM_WIDTH-1:0] level4_held;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SUM_WIDTH-1:0]      total;            // bits [7:0] are the dropped fraction
  /* verilator lint_on UNUSEDSIGNAL */

  // Full adders on every bit, giving the sum word and the carry word shifted up one place.
  function automatic logic [1:0][SUM_WIDTH-1:0] compress(input logic [SUM_WIDTH-1:0] first,
                                                          input logic [SUM_WIDTH-1:0] second,
                                                          input logic [SUM_WIDTH-1:0] third);
    compress[0] = first ^ second ^ third;
    compress[1] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // ROWS OF THE WEIGHTED SUM
  // a + sum of (w[i] ? b : a) << i equals 256 a + w (b - a), so no subtraction precedes the product.
  assign row[0] = SUM_WIDTH'(low);
  for (genvar i = 0; i < 8; i++) begin : g_row
    assign row[i+1] = SUM_WIDTH'(weight[i] ? high : low) << i;
  end

  // CARRY-SAVE TREE, nine rows to two
  // The carry propagation is left to the second stage, so the first holds only the selects and four adder levels.
  assign level1_a = compress(row[0], row[1], row[2]);
  assign level1_b = compress(row[3], row[4], row[5]);
  assign level1_c = compress(row[6], row[7], row[8]);
  assign level2_a = compress(level1_a[0], level1_a[1], level1_b[0]);
  assign level2_b = compress(level1_b[1], level1_c[0], level1_c[1]);
  assign level3 = compress(level2_a[0], level2_a[1], level2_b[0]);
  assign level4 = compress(level3[0], level3[1], level2_b[1]);

  always_ff @(posedge clk) begin
    if (!reset_n)
      level4_held <= '0;
    else
      level4_held <= level4;
  end

  // FINAL SUM
  // Every word is taken modulo 2^20, which holds the sum, so bits [19:8] are the floor.
  assign total = level4_held[0] + level4_held[1];

  always_ff @(posedge clk) begin
    if (!reset_n)
      result <= '0;
    else
      result <= total[19:8];
  end

endmodule
