// Path length of each returning ray from its slopes and the voxel spacings, and the scaled sum.
module drr_path_scale
  import drr_pkg::*;
#(
  parameter int RESULT_BITS = SUM_BITS + LENGTH_BITS - 11     // scaled sums stay below 2^29
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,

  input  logic                    spacing_valid,
  input  logic [47:0]             spacing_data,

  input  logic                    ray_valid,
  input  logic [SUM_BITS-1:0]     ray_sum,
  input  logic [SLOPE_BITS-1:0]   ray_dx,
  input  logic [SLOPE_BITS-1:0]   ray_dy,
  input  logic [TAG_BITS-1:0]     ray_tag,

  output logic                    result_valid,
  output logic [TAG_BITS-1:0]     result_tag,
  output logic [RESULT_BITS-1:0]  result_scaled,
  output logic                    result_steep       // |dx| or |dy| above one column per slice
);

  localparam int SIDE_BITS = SPACING_BITS;            // a and b, |dx| and |dy| at most one column per slice
  localparam int TERM_BITS = 2 * SIDE_BITS - POS_FRAC;
  localparam int SQUARE_BITS = TERM_BITS + 2;         // S, Q10.12
  localparam int RADICAND_BITS = 2 * LENGTH_BITS;     // S << 10
  localparam int REMAINDER_BITS = LENGTH_BITS + 2;
  localparam int ROOT_STATE_BITS = REMAINDER_BITS + LENGTH_BITS;

  // SPACINGS
  logic [SPACING_BITS-1:0] sx;
  logic [SPACING_BITS-1:0] sy;
  logic [SPACING_BITS-1:0] dz;
  logic [19:0]             dz_rows [4];         // dz * dz[4i+3:4i]
  logic [15:0]             dz_low;              // dz * dz[7:0], bits 23 to 8
  logic [23:0]             dz_high;             // dz * dz[15:8]
  logic [TERM_BITS-1:0]    dz_term;

  logic                    spacing_clk;

  drr_clock_gate u_spacing_gate (
    .clk       (clk),
    .enable    (spacing_valid | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (spacing_clk)
  );

  always_ff @(posedge spacing_clk) begin
    if (!reset_n) begin
      sx <= '0;
      sy <= '0;
      dz <= '0;
    end
    else begin
      sx <= spacing_data[15:0];
      sy <= spacing_data[31:16];
      dz <= spacing_data[47:32];
    end
  end

  // A spacing write waits until every ray has passed, so dz^2 may take its three stages while no ray needs it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dz_rows <= '{default: '0};
      dz_low <= '0;
      dz_high <= '0;
      dz_term <= '0;
    end
    else begin
      for (int i = 0; i < 4; i++) begin
        dz_rows[i] <= {4'd0, dz} * {16'd0, dz[4*i +: 4]};
      end
      dz_low <= 16'(({4'd0, dz_rows[0]} + {dz_rows[1], 4'd0}) >> 8);
      dz_high <= {4'd0, dz_rows[2]} + {dz_rows[3], 4'd0};
      dz_term <= TERM_BITS'(({9'd0, dz_low} + {1'b0, dz_high}) >> (POS_FRAC - 8));
    end
  end

  // CAPTURE
  logic                   capture_valid;
  logic [SUM_BITS-1:0]    capture_sum;
  logic [SLOPE_BITS-1:0]  capture_dx;
  logic [SLOPE_BITS-1:0]  capture_dy;
  logic [TAG_BITS-1:0]    capture_tag;

  always_ff @(posedge clk) begin
    if (!reset_n)
      capture_valid <= 1'b0;
    else
      capture_valid <= ray_valid;
  end

  always_ff @(posedge clk) begin
    capture_sum <= ray_sum;
    capture_dx <= ray_dx;
    capture_dy <= ray_dy;
    capture_tag <= ray_tag;
  end

  // SIDES a AND b, FIRST STAGE
  // |d| = ~d + 1 for a negative slope, so the extra spacing term stands in for the +1.
  logic                   negative_x;
  logic                   negative_y;
  logic [12:0]            ones_x;
  logic [12:0]            ones_y;
  logic                   side_valid;
  logic [15:0]            side_x_low;            // sx * |dx[6:0]|, bits 22 to 7
  logic [20:0]            side_x_high;           // sx * dx[12:7], up to the bits that reach a
  logic [15:0]            side_y_low;
  logic [20:0]            side_y_high;
  logic [SUM_BITS-1:0]    side_sum;
  logic [TAG_BITS-1:0]    side_tag;

  // STEEP RAY FLAG
  // The flag is worked out once from the captured slopes and travels beside the sum.
  localparam logic signed [SLOPE_BITS-1:0] SLOPE_LIMIT = SLOPE_BITS'(1 << POS_FRAC);

  logic                   capture_steep;
  logic                   side_steep;

  assign capture_steep = ($signed(capture_dx) > SLOPE_LIMIT) | ($signed(capture_dx) < -SLOPE_LIMIT)
                       | ($signed(capture_dy) > SLOPE_LIMIT) | ($signed(capture_dy) < -SLOPE_LIMIT);

  assign negative_x = capture_dx[SLOPE_BITS-1];
  assign negative_y = capture_dy[SLOPE_BITS-1];
  assign ones_x = capture_dx[12:0] ^ {13{negative_x}};
  assign ones_y = capture_dy[12:0] ^ {13{negative_y}};

  always_ff @(posedge clk) begin
    if (!reset_n)
      side_valid <= 1'b0;
    else
      side_valid <= capture_valid;
  end

  always_ff @(posedge clk) begin
    side_x_low <= 16'(({7'd0, sx} * {16'd0, ones_x[6:0]} + {7'd0, sx & {16{negative_x}}}) >> 7);
    side_x_high <= 21'({6'd0, sx} * {16'd0, ones_x[12:7]});
    side_y_low <= 16'(({7'd0, sy} * {16'd0, ones_y[6:0]} + {7'd0, sy & {16{negative_y}}}) >> 7);
    side_y_high <= 21'({6'd0, sy} * {16'd0, ones_y[12:7]});
    side_sum <= capture_sum;
    side_steep <= capture_steep;
    side_tag <= capture_tag;
  end

  // SIDES a AND b, SECOND STAGE
  logic                   a_valid;
  logic [SIDE_BITS-1:0]   side_a;
  logic [SIDE_BITS-1:0]   side_b;
  logic [SUM_BITS-1:0]    a_sum;
  logic [TAG_BITS-1:0]    a_tag;
  logic                   a_steep;

  always_ff @(posedge clk) begin
    if (!reset_n)
      a_valid <= 1'b0;
    else
      a_valid <= side_valid;
  end

  always_ff @(posedge clk) begin
    side_a <= SIDE_BITS'(({5'd0, side_x_low} + side_x_high) >> (POS_FRAC - 7));
    side_b <= SIDE_BITS'(({5'd0, side_y_low} + side_y_high) >> (POS_FRAC - 7));
    a_sum <= side_sum;
    a_steep <= side_steep;
    a_tag <= side_tag;
  end

  // SQUARES, FIRST STAGE
  // Each square is built from four products of four rows, which the next two stages add in pairs and then whole.
  logic                   row_valid;
  logic [19:0]            a_rows [4];            // a * a[4i+3:4i]
  logic [19:0]            b_rows [4];
  logic [SUM_BITS-1:0]    row_sum;
  logic [TAG_BITS-1:0]    row_tag;
  logic                   row_steep;

  always_ff @(posedge clk) begin
    if (!reset_n)
      row_valid <= 1'b0;
    else
      row_valid <= a_valid;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      a_rows[i] <= {4'd0, side_a} * {16'd0, side_a[4*i +: 4]};
      b_rows[i] <= {4'd0, side_b} * {16'd0, side_b[4*i +: 4]};
    end
    row_sum <= a_sum;
    row_steep <= a_steep;
    row_tag <= a_tag;
  end

  // SQUARES, PAIRS
  logic                   square_valid;
  logic [15:0]            a_low;                 // a * a[7:0], bits 23 to 8
  logic [23:0]            a_high;                // a * a[15:8]
  logic [15:0]            b_low;
  logic [23:0]            b_high;
  logic [SUM_BITS-1:0]    square_sum;
  logic [TAG_BITS-1:0]    square_tag;
  logic                   square_steep;

  always_ff @(posedge clk) begin
    if (!reset_n)
      square_valid <= 1'b0;
    else
      square_valid <= row_valid;
  end

  always_ff @(posedge clk) begin
    a_low <= 16'(({4'd0, a_rows[0]} + {a_rows[1], 4'd0}) >> 8);
    a_high <= {4'd0, a_rows[2]} + {a_rows[3], 4'd0};
    b_low <= 16'(({4'd0, b_rows[0]} + {b_rows[1], 4'd0}) >> 8);
    b_high <= {4'd0, b_rows[2]} + {b_rows[3], 4'd0};
    square_sum <= row_sum;
    square_steep <= row_steep;
    square_tag <= row_tag;
  end

  // SQUARES, WHOLE
  logic                    term_valid;
  logic [TERM_BITS-1:0]    a_term;                // a * a >> 12
  logic [TERM_BITS-1:0]    b_term;
  logic [SUM_BITS-1:0]     term_sum;
  logic [TAG_BITS-1:0]     term_tag;
  logic                    term_steep;

  always_ff @(posedge clk) begin
    if (!reset_n)
      term_valid <= 1'b0;
    else
      term_valid <= square_valid;
  end

  always_ff @(posedge clk) begin
    a_term <= TERM_BITS'(({9'd0, a_low} + {1'b0, a_high}) >> (POS_FRAC - 8));
    b_term <= TERM_BITS'(({9'd0, b_low} + {1'b0, b_high}) >> (POS_FRAC - 8));
    term_sum <= square_sum;
    term_steep <= square_steep;
    term_tag <= square_tag;
  end

  // SQUARE ROOT OF S << 10, ONE BIT AN ITERATION
  // Iteration t yields root bit 15 - t. The mask keeps the bits that its remainder can hold, so synthesis narrows
  // the early comparisons.
  function automatic logic [ROOT_STATE_BITS-1:0] root_step(
    input logic [ROOT_STATE_BITS-1:0] state,
    input logic [1:0]                 pair,
    input int                         iteration
  );
    logic [REMAINDER_BITS-1:0] remainder;
    logic [LENGTH_BITS-1:0]    value;
    logic [REMAINDER_BITS-1:0] shifted;
    logic [REMAINDER_BITS-1:0] trial;

    {remainder, value} = state;
    shifted = REMAINDER_BITS'({remainder, pair}) & ((REMAINDER_BITS'(1) << (iteration + 3)) - REMAINDER_BITS'(1));
    trial = {value, 2'b01};
    if (shifted >= trial)
      return {shifted - trial, LENGTH_BITS'({value, 1'b1})};
    return {shifted, LENGTH_BITS'({value, 1'b0})};
  endfunction

  // S, and root bits 15 to 13
  logic [SQUARE_BITS-1:0]      square;
  logic [RADICAND_BITS-1:0]    first_radicand;
  logic [ROOT_STATE_BITS-1:0]  first_state;
  logic                        first_valid;
  logic [3:0]                  first_remainder;
  logic [2:0]                  first_value;
  logic [15:0]                 first_square;         // S bits still to be shifted in
  logic [SUM_BITS-1:0]         first_sum;
  logic [TAG_BITS-1:0]         first_tag;
  logic                        first_steep;

  assign square = {2'd0, a_term} + {2'd0, b_term} + {2'd0, dz_term};
  assign first_radicand = {square, 10'd0};

  always_comb begin
    first_state = '0;
    for (int t = 0; t < 3; t++) begin
      first_state = root_step(first_state, first_radicand[2 * (LENGTH_BITS - 1 - t) +: 2], t);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      first_valid <= 1'b0;
    else
      first_valid <= term_valid;
  end

  always_ff @(posedge clk) begin
    first_remainder <= 4'(first_state >> LENGTH_BITS);
    first_value <= 3'(first_state);
    first_square <= 16'(square);
    first_sum <= term_sum;
    first_steep <= term_steep;
    first_tag <= term_tag;
  end

  // Root bits 12 to 9
  logic [25:0]                 second_radicand;
  logic [ROOT_STATE_BITS-1:0]  second_state;
  logic                        second_valid;
  logic [7:0]                  second_remainder;
  logic [6:0]                  second_value;
  logic [7:0]                  second_square;
  logic [SUM_BITS-1:0]         second_sum;
  logic [TAG_BITS-1:0]         second_tag;
  logic                        second_steep;

  assign second_radicand = {first_square, 10'd0};

  always_comb begin
    second_state = {REMAINDER_BITS'(first_remainder), LENGTH_BITS'(first_value)};
    for (int t = 3; t < 7; t++) begin
      second_state = root_step(second_state, second_radicand[2 * (LENGTH_BITS - 1 - t) +: 2], t);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      second_valid <= 1'b0;
    else
      second_valid <= first_valid;
  end

  always_ff @(posedge clk) begin
    second_remainder <= 8'(second_state >> LENGTH_BITS);
    second_value <= 7'(second_state);
    second_square <= 8'(first_square);
    second_sum <= first_sum;
    second_steep <= first_steep;
    second_tag <= first_tag;
  end

  // Root bits 8 to 5, where the radicand runs into the zeros of the shift
  logic [17:0]                 third_radicand;
  logic [ROOT_STATE_BITS-1:0]  third_state;
  logic                        third_valid;
  logic [11:0]                 third_remainder;
  logic [10:0]                 third_value;
  logic [SUM_BITS-1:0]         third_sum;
  logic [TAG_BITS-1:0]         third_tag;
  logic                        third_steep;

  assign third_radicand = {second_square, 10'd0};

  always_comb begin
    third_state = {REMAINDER_BITS'(second_remainder), LENGTH_BITS'(second_value)};
    for (int t = 7; t < 11; t++) begin
      third_state = root_step(third_state, third_radicand[2 * (LENGTH_BITS - 1 - t) +: 2], t);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      third_valid <= 1'b0;
    else
      third_valid <= second_valid;
  end

  always_ff @(posedge clk) begin
    third_remainder <= 12'(third_state >> LENGTH_BITS);
    third_value <= 11'(third_state);
    third_sum <= second_sum;
    third_steep <= second_steep;
    third_tag <= second_tag;
  end

  // Root bits 4 to 2
  logic [ROOT_STATE_BITS-1:0]  fourth_state;
  logic                        fourth_valid;
  logic [14:0]                 fourth_remainder;
  logic [13:0]                 fourth_value;
  logic [SUM_BITS-1:0]         fourth_sum;
  logic [TAG_BITS-1:0]         fourth_tag;
  logic                        fourth_steep;

  always_comb begin
    fourth_state = {REMAINDER_BITS'(third_remainder), LENGTH_BITS'(third_value)};
    for (int t = 11; t < 14; t++) begin
      fourth_state = root_step(fourth_state, 2'b00, t);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      fourth_valid <= 1'b0;
    else
      fourth_valid <= third_valid;
  end

  always_ff @(posedge clk) begin
    fourth_remainder <= 15'(fourth_state >> LENGTH_BITS);
    fourth_value <= 14'(fourth_state);
    fourth_sum <= third_sum;
    fourth_steep <= third_steep;
    fourth_tag <= third_tag;
  end

  // Root bits 1 and 0
  logic [ROOT_STATE_BITS-1:0]  fifth_state;
  logic                        length_valid;
  logic [LENGTH_BITS-1:0]      length;
  logic [SUM_BITS-1:0]         length_sum;
  logic [TAG_BITS-1:0]         length_tag;
  logic                        length_steep;

  always_comb begin
    fifth_state = {REMAINDER_BITS'(fourth_remainder), LENGTH_BITS'(fourth_value)};
    for (int t = 14; t < LENGTH_BITS; t++) begin
      fifth_state = root_step(fifth_state, 2'b00, t);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      length_valid <= 1'b0;
    else
      length_valid <= fourth_valid;
  end

  always_ff @(posedge clk) begin
    length <= LENGTH_BITS'(fifth_state);
    length_sum <= fourth_sum;
    length_steep <= fourth_steep;
    length_tag <= fourth_tag;
  end

  // SCALED SUM, FIRST STAGE
  logic                    product_valid;
  logic [23:0]             product_0;          // sum * length[3:0], bits 27 to 4
  logic [27:0]             product_1;          // sum * length[7:4]
  logic [27:0]             product_2;
  logic [27:0]             product_3;
  logic [TAG_BITS-1:0]     product_tag;
  logic                    product_steep;

  always_ff @(posedge clk) begin
    if (!reset_n)
      product_valid <= 1'b0;
    else
      product_valid <= length_valid;
  end

  always_ff @(posedge clk) begin
    product_0 <= 24'(({4'd0, length_sum} * {24'd0, length[3:0]}) >> 4);
    product_1 <= {4'd0, length_sum} * {24'd0, length[7:4]};
    product_2 <= {4'd0, length_sum} * {24'd0, length[11:8]};
    product_3 <= {4'd0, length_sum} * {24'd0, length[15:12]};
    product_tag <= length_tag;
    product_steep <= length_steep;
  end

  // SCALED SUM, SECOND STAGE
  always_ff @(posedge clk) begin
    if (!reset_n)
      result_valid <= 1'b0;
    else
      result_valid <= product_valid;
  end

  always_ff @(posedge clk) begin
    result_scaled <= RESULT_BITS'(({12'd0, product_0} + {8'd0, product_1} + {4'd0, product_2, 4'd0}
                                 + {product_3, 8'd0}) >> 7);
    result_tag <= product_tag;
    result_steep <= product_steep;
  end

endmodule
