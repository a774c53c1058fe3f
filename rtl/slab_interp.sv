// Trilinear sample as four z-passes, two x-passes and one y-pass.
module slab_interp
  import drr_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic [3:0][MACRO_BITS-1:0] read_word,   // per bank, b = {y[0], x[0]}
  input  logic                       sample_valid,
  input  logic                       sample_first,
  input  logic                       sample_last,
  input  logic [1:0]                 sample_index,
  input  logic                       sample_x_odd,
  input  logic                       sample_y_odd,
  input  logic [7:0]                 sample_fx,
  input  logic [7:0]                 sample_fy,
  input  logic [WZ_BITS-1:0]         sample_wz,
  output logic [VOXEL_BITS-1:0]      value,
  output logic                       value_valid,
  output logic                       value_first,
  output logic                       value_last
);

  localparam int FLAG_BITS = 3;

  logic [3:0][VOXEL_BITS-1:0] voxel_low;
  logic [3:0][VOXEL_BITS-1:0] voxel_high;
  logic [3:0][VOXEL_BITS-1:0] bank_value;
  logic [3:0][VOXEL_BITS-1:0] corner;          // c00, c10, c01, c11
  logic [1:0][VOXEL_BITS-1:0] row_value;       // r0, r1

  logic [1:0][FLAG_BITS-1:0] flags_z;
  logic [1:0][FLAG_BITS-1:0] flags_x;
  logic [1:0][FLAG_BITS-1:0] flags_y;
  logic [1:0][7:0]           fx_z;
  logic [1:0][7:0]           fy_z;
  logic [1:0][7:0]           fy_x;
  logic [1:0]                x_odd_z;
  logic [1:0]                y_odd_z;

  // Z-PASSES, voxels j and j + 1 of each column
  for (genvar b = 0; b < 4; b++) begin : g_z
    assign voxel_low[b] = read_word[b][VOXEL_BITS*sample_index +: VOXEL_BITS];
    assign voxel_high[b] = read_word[b][VOXEL_BITS*sample_index + VOXEL_BITS +: VOXEL_BITS];

    slab_lerp u_lerp (
      .clk     (clk),
      .reset_n (reset_n),
      .low     (voxel_low[b]),
      .high    (voxel_high[b]),
      .weight  (sample_wz),
      .result  (bank_value[b])
    );
  end

  // X-PASSES
  // Banks are put in corner order by the parity of the sample's own column.
  assign corner[0] = bank_value[{y_odd_z[1], x_odd_z[1]}];
  assign corner[1] = bank_value[{y_odd_z[1], ~x_odd_z[1]}];
  assign corner[2] = bank_value[{~y_odd_z[1], x_odd_z[1]}];
  assign corner[3] = bank_value[{~y_odd_z[1], ~x_odd_z[1]}];

  slab_lerp u_lerp_row0 (
    .clk     (clk),
    .reset_n (reset_n),
    .low     (corner[0]),
    .high    (corner[1]),
    .weight  (fx_z[1]),
    .result  (row_value[0])
  );

  slab_lerp u_lerp_row1 (
    .clk     (clk),
    .reset_n (reset_n),
    .low     (corner[2]),
    .high    (corner[3]),
    .weight  (fx_z[1]),
    .result  (row_value[1])
  );

  // Y-PASS
  slab_lerp u_lerp_column (
    .clk     (clk),
    .reset_n (reset_n),
    .low     (row_value[0]),
    .high    (row_value[1]),
    .weight  (fy_x[1]),
    .result  (value)
  );

  // SIDE BAND
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flags_z <= '0;
      flags_x <= '0;
      flags_y <= '0;
      fx_z <= '0;
      fy_z <= '0;
      fy_x <= '0;
      x_odd_z <= '0;
      y_odd_z <= '0;
    end
    else begin
      flags_z <= {flags_z[0], {sample_valid, sample_first, sample_last}};
      flags_x <= {flags_x[0], flags_z[1]};
      flags_y <= {flags_y[0], flags_x[1]};
      fx_z <= {fx_z[0], sample_fx};
      fy_z <= {fy_z[0], sample_fy};
      fy_x <= {fy_x[0], fy_z[1]};
      x_odd_z <= {x_odd_z[0], sample_x_odd};
      y_odd_z <= {y_odd_z[0], sample_y_odd};
    end
  end

  assign value_valid = flags_y[1][2];
  assign value_first = flags_y[1][1];
  assign value_last = flags_y[1][0];

endmodule
