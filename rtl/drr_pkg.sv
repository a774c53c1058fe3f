// Widths, field positions and codes shared by the slab and the top.
package drr_pkg;

  // BRICK GEOMETRY
  localparam int COLUMN_BITS = 6;                    // x and y of a column, 0 to 63
  localparam int VOXEL_BITS = 12;
  localparam int SLAB_SLICES = 4;
  localparam int WORD_VOXELS = SLAB_SLICES + 1;      // four slices and the halo
  localparam int WORD_BITS = WORD_VOXELS * VOXEL_BITS;   // 60
  localparam int MACRO_BITS = 64;
  localparam int MACRO_WORDS = 256;
  localparam int BEAT_VOXELS = 21;
  localparam int BEATS_PER_COLUMN = 2;
  localparam int BRICK_BEATS = 8192;

  // RAY PACKET
  localparam int TAG_BITS = 16;
  localparam int POS_BITS = 20;                      // signed Q8.12
  localparam int POS_FRAC = 12;
  localparam int SLOPE_BITS = 14;                    // signed Q2.12
  localparam int WZ_BITS = 8;
  localparam int SUM_BITS = 24;
  localparam int RAY_W = 116;

  localparam int RAY_SUM_LSB = 0;
  localparam int RAY_X_LSB = 24;
  localparam int RAY_Y_LSB = 44;
  localparam int RAY_DX_LSB = 64;
  localparam int RAY_DY_LSB = 78;
  localparam int RAY_WZ_LSB = 92;
  localparam int RAY_TAG_LSB = 100;

  // TABLE
  localparam int TABLE_SEGMENTS = 16;
  localparam int TABLE_BITS = 16;
  localparam int CFG_ADDR_BITS = 5;                  // {segment, select}, select 1 is the slope
  localparam int ATTEN_BITS = 17;

  // INPUT BEAT KINDS, bits [255:252]
  localparam logic [3:0] KIND_VOX_FIRST = 4'h1;
  localparam logic [3:0] KIND_VOX = 4'h2;
  localparam logic [3:0] KIND_HEADER = 4'h8;
  localparam logic [3:0] KIND_DATA = 4'h9;

  // HEADER OPCODES, bits [7:0]; count in [15:8], address or code in [31:16]
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_RENDER = 8'h02;
  localparam logic [7:0] OP_MBIST = 8'h03;
  localparam logic [7:0] OP_STATUS = 8'h04;

  // REGISTER ADDRESSES
  localparam logic [15:0] REG_GRID = 16'h0000;
  localparam logic [15:0] REG_WZ = 16'h0001;
  localparam logic [15:0] REG_SPACING = 16'h0002;
  localparam logic [15:0] REG_X0 = 16'h0010;
  localparam logic [15:0] REG_XU = 16'h0011;
  localparam logic [15:0] REG_XV = 16'h0012;
  localparam logic [15:0] REG_Y0 = 16'h0013;
  localparam logic [15:0] REG_YU = 16'h0014;
  localparam logic [15:0] REG_YV = 16'h0015;
  localparam logic [15:0] REG_DX0 = 16'h0016;
  localparam logic [15:0] REG_DXU = 16'h0017;
  localparam logic [15:0] REG_DXV = 16'h0018;
  localparam logic [15:0] REG_DY0 = 16'h0019;
  localparam logic [15:0] REG_DYU = 16'h001A;
  localparam logic [15:0] REG_DYV = 16'h001B;
  localparam logic [15:0] REG_TABLE = 16'h0020;      // 0x0020 to 0x003F, address bits [4:0] are cfg_addr

  localparam int SETUP_POS_BITS = 28;                // signed Q8.20
  localparam int SETUP_SLOPE_BITS = 22;              // signed Q2.20
  localparam int SPACING_BITS = 16;                  // unsigned Q4.12, mm

  // ERROR FLAGS
  localparam int ERR_KIND = 0;
  localparam int ERR_OPCODE = 1;
  localparam int ERR_DATA = 2;
  localparam int ERR_VOX = 3;
  localparam int ERR_ABORT = 4;
  localparam int ERR_FRAME = 5;
  localparam int ERR_LAST = 6;
  localparam int ERR_ADDR = 7;

  // OUTPUT WORD TYPES, bits [63:60]
  localparam logic [3:0] OUT_RESULT = 4'h1;
  localparam logic [3:0] OUT_STATUS = 4'h2;
  localparam logic [3:0] OUT_MBIST_SUMMARY = 4'h3;
  localparam logic [3:0] OUT_MBIST_SLAB = 4'h4;

  // CREDITS AND PATH LENGTH
  localparam int RESULT_FIFO_DEPTH = 48;
  localparam int LENGTH_BITS = 16;                   // unsigned Q5.11, mm per slice
  localparam int SCALED_BITS = 32;

endpackage
