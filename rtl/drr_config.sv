// Ray setup registers, written from the input parser and read by the ray setup.
module drr_config
  import drr_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,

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
  output logic [SETUP_SLOPE_BITS-1:0]  dyv
);

  localparam int REGISTERS = 14;
  localparam logic [15:0] ADDRESS [REGISTERS] = '{
    REG_GRID, REG_WZ, REG_X0, REG_XU, REG_XV, REG_Y0, REG_YU, REG_YV,
    REG_DX0, REG_DXU, REG_DXV, REG_DY0, REG_DYU, REG_DYV
  };

  // One clock gate a register, open during reset so that every register takes its reset value.
  logic [REGISTERS-1:0] register_clk;

  for (genvar i = 0; i < REGISTERS; i++) begin : g_gate
    drr_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_valid & (write_addr == ADDRESS[i]) | !reset_n),
      .scan_en   (scan_en),
      .gated_clk (register_clk[i])
    );
  end

  // SETUP REGISTERS
  always_ff @(posedge register_clk[0]) begin
    if (!reset_n)
      grid <= '0;
    else
      grid <= write_data[15:0];
  end

  always_ff @(posedge register_clk[1]) begin
    if (!reset_n)
      wz <= '0;
    else
      wz <= write_data[WZ_BITS-1:0];
  end

  always_ff @(posedge register_clk[2]) begin
    if (!reset_n)
      x0 <= '0;
    else
      x0 <= write_data;
  end

  always_ff @(posedge register_clk[3]) begin
    if (!reset_n)
      xu <= '0;
    else
      xu <= write_data;
  end

  always_ff @(posedge register_clk[4]) begin
    if (!reset_n)
      xv <= '0;
    else
      xv <= write_data;
  end

  always_ff @(posedge register_clk[5]) begin
    if (!reset_n)
      y0 <= '0;
    else
      y0 <= write_data;
  end

  always_ff @(posedge register_clk[6]) begin
    if (!reset_n)
      yu <= '0;
    else
      yu <= write_data;
  end

  always_ff @(posedge register_clk[7]) begin
    if (!reset_n)
      yv <= '0;
    else
      yv <= write_data;
  end

  always_ff @(posedge register_clk[8]) begin
    if (!reset_n)
      dx0 <= '0;
    else
      dx0 <= write_data[SETUP_SLOPE_BITS-1:0];
  end

  always_ff @(posedge register_clk[9]) begin
    if (!reset_n)
      dxu <= '0;
    else
      dxu <= write_data[SETUP_SLOPE_BITS-1:0];
  end

  always_ff @(posedge register_clk[10]) begin
    if (!reset_n)
      dxv <= '0;
    else
      dxv <= write_data[SETUP_SLOPE_BITS-1:0];
  end

  always_ff @(posedge register_clk[11]) begin
    if (!reset_n)
      dy0 <= '0;
    else
      dy0 <= write_data[SETUP_SLOPE_BITS-1:0];
  end

  always_ff @(posedge register_clk[12]) begin
    if (!reset_n)
      dyu <= '0;
    else
      dyu <= write_data[SETUP_SLOPE_BITS-1:0];
  end

  always_ff @(posedge register_clk[13]) begin
    if (!reset_n)
      dyv <= '0;
    else
      dyv <= write_data[SETUP_SLOPE_BITS-1:0];
  end

endmodule
