// Ray setup registers and the table write path to the slabs.
module drr_config
  import drr_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,

  input  logic                         write_valid,
  input  logic [15:0]                  write_addr,
  input  logic [SETUP_POS_BITS-1:0]    write_data,

  output logic [15:0]                  grid,
  output logic [WZ_BITS-1:0]           wz,
  output logic [SETUP_POS_BITS-1:0]    x0,
  output logic [SETUP_POS_BITS-1:0]    xu,
  output logic [SETUP_POS_BITS-1:0]    xv,
  output logic [SETUP_POS_BITS-1:0]    y0,
  output logic [SETUP_POS_BITS-1:0]    yu,
  output logic [SETUP_POS_BITS-1:0]    yv,
  output logic [SETUP_SLOPE_BITS-1:0]  dx0,
  output logic [SETUP_SLOPE_BITS-1:0]  dxu,
  output logic [SETUP_SLOPE_BITS-1:0]  dxv,
  output logic [SETUP_SLOPE_BITS-1:0]  dy0,
  output logic [SETUP_SLOPE_BITS-1:0]  dyu,
  output logic [SETUP_SLOPE_BITS-1:0]  dyv,

  output logic                         table_valid,
  output logic [CFG_ADDR_BITS-1:0]     table_addr,
  output logic [TABLE_BITS-1:0]        table_data
);

  // SETUP REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grid <= '0;
      wz <= '0;
      x0 <= '0;
      xu <= '0;
      xv <= '0;
      y0 <= '0;
      yu <= '0;
      yv <= '0;
      dx0 <= '0;
      dxu <= '0;
      dxv <= '0;
      dy0 <= '0;
      dyu <= '0;
      dyv <= '0;
    end
    else if (write_valid) begin
      case (write_addr)
        REG_GRID: grid <= write_data[15:0];
        REG_WZ: wz <= write_data[WZ_BITS-1:0];
        REG_X0: x0 <= write_data;
        REG_XU: xu <= write_data;
        REG_XV: xv <= write_data;
        REG_Y0: y0 <= write_data;
        REG_YU: yu <= write_data;
        REG_YV: yv <= write_data;
        REG_DX0: dx0 <= write_data[SETUP_SLOPE_BITS-1:0];
        REG_DXU: dxu <= write_data[SETUP_SLOPE_BITS-1:0];
        REG_DXV: dxv <= write_data[SETUP_SLOPE_BITS-1:0];
        REG_DY0: dy0 <= write_data[SETUP_SLOPE_BITS-1:0];
        REG_DYU: dyu <= write_data[SETUP_SLOPE_BITS-1:0];
        REG_DYV: dyv <= write_data[SETUP_SLOPE_BITS-1:0];
        default: ;
      endcase
    end
  end

  // TABLE WRITES
  // Spine stage 0 registers these, so they leave here without a register of their own.
  assign table_valid = write_valid & (write_addr[15:CFG_ADDR_BITS] == REG_TABLE[15:CFG_ADDR_BITS]);
  assign table_addr = write_addr[CFG_ADDR_BITS-1:0];
  assign table_data = write_data[TABLE_BITS-1:0];

endmodule
