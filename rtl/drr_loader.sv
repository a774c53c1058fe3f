// Column assembly from two voxel beats into the spine's voxel lanes, which also carry the command words.
module drr_loader
  import drr_pkg::*;
#(
  parameter int NUM_SLABS = 8
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,

  input  logic [251:0]            head_data,
  input  logic                    voxel_take,
  input  logic [12:0]             voxel_index,
  input  logic [59:0]             command_word,

  output logic                    load_valid,
  output logic [2*COLUMN_BITS-1:0] load_addr,
  output logic [NUM_SLABS*SLAB_SLICES*VOXEL_BITS+VOXEL_BITS-1:0] lanes,
  output logic                    load_idle
);

  localparam int SLAB_BITS = SLAB_SLICES * VOXEL_BITS;
  localparam int LANE_BITS = NUM_SLABS * SLAB_BITS + VOXEL_BITS;          // voxels 0 to 4N, halo included once
  localparam int SECOND_BITS = LANE_BITS - BEAT_VOXELS * VOXEL_BITS * (BEATS_PER_COLUMN - 1);
  localparam int SETTLE_CYCLES = NUM_SLABS + 4;                          // spine stages and the slab's load registers

  logic [BEAT_VOXELS*VOXEL_BITS-1:0] first_beat;
  logic                              first_clk;
  logic [4:0]                        settle;

  // FIRST BEAT OF A COLUMN
  // The first beat has no valid bit of its own and reaches slab 0's load word, so it is reset to keep that word known
  // from power-up in gate-level simulation.
  drr_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (voxel_take & !voxel_index[0] | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    if (!reset_n)
      first_beat <= '0;
    else
      first_beat <= head_data;
  end

  // LANES
  // Slab k reads voxels 4k to 4k+4 from lane bits 48k+59 to 48k, and its table write from bits 48k+20 to 48k.
  // A command word is repeated in the low bits of every slab's group, and the east end reads it whole from the
  // last group.
  always_comb begin
    if (voxel_take) begin
      lanes = {head_data[SECOND_BITS-1:0], first_beat};
    end
    else begin
      lanes = {command_word[59:SLAB_BITS], {NUM_SLABS{command_word[SLAB_BITS-1:0]}}};
    end
  end

  assign load_valid = voxel_take & voxel_index[0];
  assign load_addr = voxel_index[12:1];

  // LAST WRITE SETTLED
  always_ff @(posedge clk) begin
    if (!reset_n)
      settle <= '0;
    else if (load_valid)
      settle <= 5'(SETTLE_CYCLES);
    else if (settle != 5'd0)
      settle <= settle - 5'd1;
  end

  assign load_idle = settle == 5'd0;

endmodule
