// Column assembly from two voxel beats into one word for every slab.
module drr_loader
  import drr_pkg::*;
#(
  parameter int NUM_SLABS = 8
) (
  input  logic                            clk,
  input  logic                            reset_n,

  input  logic                            voxel_valid,
  input  logic [12:0]                     voxel_index,
  input  logic [251:0]                    beat_data,

  output logic                            load_valid,
  output logic [2*COLUMN_BITS-1:0]        load_addr,
  output logic [NUM_SLABS*WORD_BITS-1:0]  load_words,
  output logic                            load_idle
);

  localparam int COLUMN_VOXELS = SLAB_SLICES * NUM_SLABS + 1;
  localparam int SECOND_VOXELS = COLUMN_VOXELS - BEAT_VOXELS * (BEATS_PER_COLUMN - 1);
  localparam int BEAT_BITS = BEAT_VOXELS * VOXEL_BITS;
  localparam int SETTLE_CYCLES = NUM_SLABS + 4;   // spine stages and the slab's load registers

  logic [BEAT_BITS-1:0]                 first_beat;
  logic [COLUMN_VOXELS*VOXEL_BITS-1:0]  column;
  logic [4:0]                           settle;

  // FIRST BEAT OF A COLUMN
  always_ff @(posedge clk) begin
    if (voxel_valid & !voxel_index[0])
      first_beat <= beat_data;
  end

  // SLAB WORDS
  assign column = {beat_data[SECOND_VOXELS*VOXEL_BITS-1:0], first_beat};

  always_comb begin
    for (int k = 0; k < NUM_SLABS; k++) begin
      load_words[k*WORD_BITS +: WORD_BITS] = column[k*SLAB_SLICES*VOXEL_BITS +: WORD_BITS];
    end
  end

  assign load_valid = voxel_valid & voxel_index[0];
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

  assign load_idle = !voxel_valid & (settle == 5'd0);

endmodule
