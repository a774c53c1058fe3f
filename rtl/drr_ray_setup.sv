// Ray issue for one render at a time, stepping x, y, dx and dy across the base-plane grid.
module drr_ray_setup
  import drr_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,

  input  logic                         render_start,
  input  logic [15:0]                  grid,
  input  logic [WZ_BITS-1:0]           wz,
  input  logic [SETUP_POS_BITS-1:0]    x0,
  input  logic [SETUP_POS_BITS-1:0]    xu,
  input  logic [SETUP_POS_BITS-1:0]    xv,
  input  logic [SETUP_POS_BITS-1:0]    y0,
  input  logic [SETUP_POS_BITS-1:0]    yu,
  input  logic [SETUP_POS_BITS-1:0]    yv,
  input  logic [SETUP_SLOPE_BITS-1:0]  dx0,
  input  logic [SETUP_SLOPE_BITS-1:0]  dxu,
  input  logic [SETUP_SLOPE_BITS-1:0]  dxv,
  input  logic [SETUP_SLOPE_BITS-1:0]  dy0,
  input  logic [SETUP_SLOPE_BITS-1:0]  dyu,
  input  logic [SETUP_SLOPE_BITS-1:0]  dyv,

  input  logic                         ray_captured,      // a result entered the FIFO
  input  logic                         ray_popped,        // a result left the FIFO

  output logic                         ray_valid,
  output logic [RAY_W-1:0]             ray_data,

  output logic                         render_busy,
  output logic                         drained,
  output logic                         rays_in_flight,
  output logic [15:0]                  rays_issued
);

  localparam int CREDIT_BITS = 6;       // counts up to RESULT_FIFO_DEPTH
  localparam int SPACING = 4;            // cycles between two issues

  logic                          active;
  logic [7:0]                    u;
  logic [7:0]                    v;
  logic [SETUP_POS_BITS-1:0]     x_row;
  logic [SETUP_POS_BITS-1:0]     x_ray;
  logic [SETUP_POS_BITS-1:0]     y_row;
  logic [SETUP_POS_BITS-1:0]     y_ray;
  logic [SETUP_SLOPE_BITS-1:0]   dx_row;
  logic [SETUP_SLOPE_BITS-1:0]   dx_ray;
  logic [SETUP_SLOPE_BITS-1:0]   dy_row;
  logic [SETUP_SLOPE_BITS-1:0]   dy_ray;
  logic [1:0]                    gap;
  logic [CREDIT_BITS-1:0]        credits;
  logic [CREDIT_BITS-1:0]        in_flight;
  logic                          issue;
  logic                          row_end;
  logic                          grid_end;

  assign issue = active & (gap == 2'd0) & (credits != '0);
  assign row_end = u == grid[7:0];
  assign grid_end = row_end & (v == grid[15:8]);

  // GRID WALK
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      u <= '0;
      v <= '0;
    end
    else if (render_start) begin
      active <= 1'b1;
      u <= '0;
      v <= '0;
    end
    else if (issue & row_end) begin
      active <= !grid_end;
      u <= '0;
      v <= v + 8'd1;
    end
    else if (issue) begin
      u <= u + 8'd1;
    end
  end

  // STEPPING ADDERS
  logic row_clk;
  logic ray_clk;

  drr_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (render_start | issue & row_end | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (!reset_n) begin
      x_row <= '0;
      y_row <= '0;
      dx_row <= '0;
      dy_row <= '0;
    end
    else if (render_start) begin
      x_row <= x0;
      y_row <= y0;
      dx_row <= dx0;
      dy_row <= dy0;
    end
    else begin
      x_row <= x_row + xv;
      y_row <= y_row + yv;
      dx_row <= dx_row + dxv;
      dy_row <= dy_row + dyv;
    end
  end

  drr_clock_gate u_ray_gate (
    .clk       (clk),
    .enable    (render_start | issue | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (ray_clk)
  );

  always_ff @(posedge ray_clk) begin
    if (!reset_n) begin
      x_ray <= '0;
      y_ray <= '0;
      dx_ray <= '0;
      dy_ray <= '0;
    end
    else if (render_start) begin
      x_ray <= x0;
      y_ray <= y0;
      dx_ray <= dx0;
      dy_ray <= dy0;
    end
    else if (row_end) begin
      x_ray <= x_row + xv;
      y_ray <= y_row + yv;
      dx_ray <= dx_row + dxv;
      dy_ray <= dy_row + dyv;
    end
    else begin
      x_ray <= x_ray + xu;
      y_ray <= y_ray + yu;
      dx_ray <= dx_ray + dxu;
      dy_ray <= dy_ray + dyu;
    end
  end

  // ISSUE REGISTER
  logic issue_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ray_valid <= 1'b0;
      gap <= '0;
    end
    else begin
      ray_valid <= issue;
      if (issue)
        gap <= 2'(SPACING - 1);
      else if (gap != 2'd0)
        gap <= gap - 2'd1;
    end
  end

  drr_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (issue | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (!reset_n) begin
      ray_data <= '0;
    end
    else begin
      ray_data <= {v, u, wz, dy_ray[SETUP_SLOPE_BITS-1 -: SLOPE_BITS], dx_ray[SETUP_SLOPE_BITS-1 -: SLOPE_BITS],
                   y_ray[SETUP_POS_BITS-1 -: POS_BITS], x_ray[SETUP_POS_BITS-1 -: POS_BITS], {SUM_BITS{1'b0}}};
    end
  end

  // CREDITS AND RAYS IN FLIGHT
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= CREDIT_BITS'(RESULT_FIFO_DEPTH);
      in_flight <= '0;
      rays_issued <= '0;
    end
    else begin
      credits <= credits - CREDIT_BITS'(issue) + CREDIT_BITS'(ray_popped);
      in_flight <= in_flight + CREDIT_BITS'(issue) - CREDIT_BITS'(ray_captured);
      rays_issued <= rays_issued + 16'(issue);
    end
  end

  assign render_busy = render_start | active;
  assign drained = !render_busy & (in_flight == '0);
  assign rays_in_flight = in_flight != '0;

`ifndef SYNTHESIS
  // Invariants are judged once a reset of at least eight cycles has acted. From a random start state the reset
  // distribution's stages hold random values, so a shorter low pulse can release a unit while its neighbours still
  // send whatever they started with.
  logic       reset_seen;
  logic [3:0] reset_low_cycles;
  initial begin
    reset_seen = 1'b0;
    reset_low_cycles = '0;
  end
  always @(posedge clk) begin
    reset_low_cycles <= (reset_n === 1'b0) ? reset_low_cycles + 4'((reset_low_cycles != 4'hf)) : '0;
    if (reset_low_cycles >= 4'd7 && reset_n === 1'b0)
      reset_seen <= 1'b1;
  end

  // INVARIANTS
  credits_in_range: assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1) credits <= CREDIT_BITS'(RESULT_FIFO_DEPTH));
  flight_in_range: assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1) in_flight <= CREDIT_BITS'(RESULT_FIFO_DEPTH));
`endif

endmodule
