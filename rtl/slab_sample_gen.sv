// Sample positions, bank addresses and the per-sample side band.
module slab_sample_gen
  import drr_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  ray_valid,
  input  logic [RAY_W-1:0]      ray_data,
  output logic                  read_valid,
  output logic [3:0][7:0]       read_address,  // per bank, {y[3:1], x[5:1]}
  output logic [3:0][1:0]       read_macro,    // per bank, y[5:4]
  output logic                  sample_valid,  // aligned with the read registers
  output logic                  sample_first,
  output logic                  sample_last,
  output logic [1:0]            sample_index,
  output logic                  sample_x_odd,
  output logic                  sample_y_odd,
  output logic [7:0]            sample_fx,
  output logic [7:0]            sample_fy,
  output logic [WZ_BITS-1:0]    sample_wz
);

  localparam int WIDE = 22;
  localparam int SIDE_BITS = 31;

  logic                   active;
  logic [1:0]             index;
  logic [WIDE-1:0]        position_x;
  logic [WIDE-1:0]        position_y;
  logic                   issue;
  logic [1:0]             current_index;
  logic [WIDE-1:0]        current_x;
  logic [WIDE-1:0]        current_y;
  logic                   held_clk;
  logic [SLOPE_BITS-1:0]  held_dx;
  logic [SLOPE_BITS-1:0]  held_dy;
  logic [WZ_BITS-1:0]     held_wz;
  logic [SLOPE_BITS-1:0]  current_dx;
  logic [SLOPE_BITS-1:0]  current_dy;
  logic [WZ_BITS-1:0]     current_wz;
  logic [WIDE-1:0]        step_x;
  logic [WIDE-1:0]        step_y;
  logic [9:0]             column_x;
  logic [9:0]             column_y;
  logic                   in_brick;
  logic [4:0]             half_x_even;
  logic [4:0]             half_x_odd;
  logic [4:0]             half_y_even;
  logic [4:0]             half_y_odd;
  logic [SIDE_BITS-1:0]   side_next;
  logic [SIDE_BITS-1:0]   side_bank;
  logic [SIDE_BITS-1:0]   side_macro;
  logic [SIDE_BITS-1:0]   side_read;

  // SAMPLE COUNTER
  always_ff @(posedge clk) begin
    if (!reset_n)
      active <= 1'b0;
    else if (ray_valid)
      active <= 1'b1;
    else if (index == 2'd3)
      active <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      index <= 2'd0;
    else if (ray_valid)
      index <= 2'd1;
    else if (active)
      index <= index + 2'd1;
  end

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

  // Packets arrive at least four cycles apart, so a new one never meets samples 1 to 3.
  assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1) !(ray_valid && active));
`endif

  assign issue = ray_valid | active;
  assign current_index = ray_valid ? 2'd0 : index;

  // PACKET FIELDS FOR SAMPLES 1 TO 3
  drr_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (ray_valid | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (!reset_n) begin
      held_dx <= '0;
      held_dy <= '0;
      held_wz <= '0;
    end
    else begin
      held_dx <= ray_data[RAY_DX_LSB +: SLOPE_BITS];
      held_dy <= ray_data[RAY_DY_LSB +: SLOPE_BITS];
      held_wz <= ray_data[RAY_WZ_LSB +: WZ_BITS];
    end
  end

  assign current_dx = ray_valid ? ray_data[RAY_DX_LSB +: SLOPE_BITS] : held_dx;
  assign current_dy = ray_valid ? ray_data[RAY_DY_LSB +: SLOPE_BITS] : held_dy;
  assign current_wz = ray_valid ? ray_data[RAY_WZ_LSB +: WZ_BITS] : held_wz;

  // POSITION OF SAMPLE J
  assign current_x = ray_valid ? {{(WIDE-POS_BITS){ray_data[RAY_X_LSB+POS_BITS-1]}}, ray_data[RAY_X_LSB +: POS_BITS]} : position_x;
  assign current_y = ray_valid ? {{(WIDE-POS_BITS){ray_data[RAY_Y_LSB+POS_BITS-1]}}, ray_data[RAY_Y_LSB +: POS_BITS]} : position_y;
  assign step_x = {{(WIDE-SLOPE_BITS){current_dx[SLOPE_BITS-1]}}, current_dx};
  assign step_y = {{(WIDE-SLOPE_BITS){current_dy[SLOPE_BITS-1]}}, current_dy};

  always_ff @(posedge clk) begin
    if (!reset_n)
      position_x <= '0;
    else if (issue)
      position_x <= current_x + step_x;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      position_y <= '0;
    else if (issue)
      position_y <= current_y + step_y;
  end

  // BANK ADDRESSES
  // A bank of even x parity holds column xi when xi is even and xi + 1 when xi is odd.
  assign column_x = current_x[WIDE-1:POS_FRAC];
  assign column_y = current_y[WIDE-1:POS_FRAC];
  assign in_brick = (column_x[9:6] == 4'd0) && (column_x[5:0] != 6'd63) && (column_y[9:6] == 4'd0) && (column_y[5:0] != 6'd63);
  assign half_x_even = column_x[5:1] + {4'd0, column_x[0]};
  assign half_x_odd = column_x[5:1];
  assign half_y_even = column_y[5:1] + {4'd0, column_y[0]};
  assign half_y_odd = column_y[5:1];

  assign read_valid = issue & in_brick;

  assign read_address[0] = {half_y_even[2:0], half_x_even};
  assign read_address[1] = {half_y_even[2:0], half_x_odd};
  assign read_address[2] = {half_y_odd[2:0], half_x_even};
  assign read_address[3] = {half_y_odd[2:0], half_x_odd};
  assign read_macro[0] = half_y_even[4:3];
  assign read_macro[1] = half_y_even[4:3];
  assign read_macro[2] = half_y_odd[4:3];
  assign read_macro[3] = half_y_odd[4:3];

  // SIDE BAND TO THE READ REGISTERS
  assign side_next = {
    read_valid,
    issue & (current_index == 2'd0),
    issue & (current_index == 2'd3),
    current_index,
    column_x[0],
    column_y[0],
    current_x[POS_FRAC-1:4],
    current_y[POS_FRAC-1:4],
    current_wz
  };

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      side_bank <= '0;
      side_macro <= '0;
      side_read <= '0;
    end
    else begin
      side_bank <= side_next;
      side_macro <= side_bank;
      side_read <= side_macro;
    end
  end

  assign sample_valid = side_read[30];
  assign sample_first = side_read[29];
  assign sample_last = side_read[28];
  assign sample_index = side_read[27:26];
  assign sample_x_odd = side_read[25];
  assign sample_y_odd = side_read[24];
  assign sample_fx = side_read[23:16];
  assign sample_fy = side_read[15:8];
  assign sample_wz = side_read[7:0];

endmodule
