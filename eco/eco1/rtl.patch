--- a/rtl/drr_axis_tx.sv
+++ b/rtl/drr_axis_tx.sv
@@ -20,7 +20,7 @@
   // Results
   input  logic                            result_push,
   input  logic                            fifo_empty,
-  input  logic [TAG_BITS+RESULT_BITS-1:0] fifo_head,
+  input  logic [TAG_BITS+RESULT_BITS:0]   fifo_head,         // steep flag, tag, scaled sum
   output logic                            fifo_pop,
 
   output logic [63:0]                     m_axis_tdata,
@@ -196,8 +196,8 @@
       m_axis_tlast <= 1'b0;
     end
     else begin
-      m_axis_tdata <= {OUT_RESULT, fifo_head[TAG_BITS+RESULT_BITS-1 -: TAG_BITS], 12'd0,
-                       SCALED_BITS'(fifo_head[RESULT_BITS-1:0])};
+      m_axis_tdata <= {OUT_RESULT, fifo_head[TAG_BITS+RESULT_BITS-1 -: TAG_BITS], 11'd0,
+                       fifo_head[TAG_BITS+RESULT_BITS], SCALED_BITS'(fifo_head[RESULT_BITS-1:0])};
       m_axis_tlast <= 1'b1;
     end
   end
--- a/rtl/drr_path_scale.sv
+++ b/rtl/drr_path_scale.sv
@@ -19,7 +19,8 @@
 
   output logic                    result_valid,
   output logic [TAG_BITS-1:0]     result_tag,
-  output logic [RESULT_BITS-1:0]  result_scaled
+  output logic [RESULT_BITS-1:0]  result_scaled,
+  output logic                    result_steep       // |dx| or |dy| above one column per slice
 );
 
   localparam int SIDE_BITS = SPACING_BITS;            // a and b, |dx| and |dy| at most one column per slice
@@ -113,6 +114,16 @@
   logic [SUM_BITS-1:0]    side_sum;
   logic [TAG_BITS-1:0]    side_tag;
 
+  // STEEP RAY FLAG
+  // The flag is worked out once from the captured slopes and travels beside the sum.
+  localparam logic signed [SLOPE_BITS-1:0] SLOPE_LIMIT = SLOPE_BITS'(1 << POS_FRAC);
+
+  logic                   capture_steep;
+  logic                   side_steep;
+
+  assign capture_steep = ($signed(capture_dx) > SLOPE_LIMIT) | ($signed(capture_dx) < -SLOPE_LIMIT)
+                       | ($signed(capture_dy) > SLOPE_LIMIT) | ($signed(capture_dy) < -SLOPE_LIMIT);
+
   assign negative_x = capture_dx[SLOPE_BITS-1];
   assign negative_y = capture_dy[SLOPE_BITS-1];
   assign ones_x = capture_dx[12:0] ^ {13{negative_x}};
@@ -131,6 +142,7 @@
     side_y_low <= 16'(({7'd0, sy} * {16'd0, ones_y[6:0]} + {7'd0, sy & {16{negative_y}}}) >> 7);
     side_y_high <= 21'({6'd0, sy} * {16'd0, ones_y[12:7]});
     side_sum <= capture_sum;
+    side_steep <= capture_steep;
     side_tag <= capture_tag;
   end
 
@@ -140,6 +152,7 @@
   logic [SIDE_BITS-1:0]   side_b;
   logic [SUM_BITS-1:0]    a_sum;
   logic [TAG_BITS-1:0]    a_tag;
+  logic                   a_steep;
 
   always_ff @(posedge clk) begin
     if (!reset_n)
@@ -152,6 +165,7 @@
     side_a <= SIDE_BITS'(({5'd0, side_x_low} + side_x_high) >> (POS_FRAC - 7));
     side_b <= SIDE_BITS'(({5'd0, side_y_low} + side_y_high) >> (POS_FRAC - 7));
     a_sum <= side_sum;
+    a_steep <= side_steep;
     a_tag <= side_tag;
   end
 
@@ -162,6 +176,7 @@
   logic [19:0]            b_rows [4];
   logic [SUM_BITS-1:0]    row_sum;
   logic [TAG_BITS-1:0]    row_tag;
+  logic                   row_steep;
 
   always_ff @(posedge clk) begin
     if (!reset_n)
@@ -176,6 +191,7 @@
       b_rows[i] <= {4'd0, side_b} * {16'd0, side_b[4*i +: 4]};
     end
     row_sum <= a_sum;
+    row_steep <= a_steep;
     row_tag <= a_tag;
   end
 
@@ -187,6 +203,7 @@
   logic [23:0]            b_high;
   logic [SUM_BITS-1:0]    square_sum;
   logic [TAG_BITS-1:0]    square_tag;
+  logic                   square_steep;
 
   always_ff @(posedge clk) begin
     if (!reset_n)
@@ -201,6 +218,7 @@
     b_low <= 16'(({4'd0, b_rows[0]} + {b_rows[1], 4'd0}) >> 8);
     b_high <= {4'd0, b_rows[2]} + {b_rows[3], 4'd0};
     square_sum <= row_sum;
+    square_steep <= row_steep;
     square_tag <= row_tag;
   end
 
@@ -210,6 +228,7 @@
   logic [TERM_BITS-1:0]    b_term;
   logic [SUM_BITS-1:0]     term_sum;
   logic [TAG_BITS-1:0]     term_tag;
+  logic                    term_steep;
 
   always_ff @(posedge clk) begin
     if (!reset_n)
@@ -222,6 +241,7 @@
     a_term <= TERM_BITS'(({9'd0, a_low} + {1'b0, a_high}) >> (POS_FRAC - 8));
     b_term <= TERM_BITS'(({9'd0, b_low} + {1'b0, b_high}) >> (POS_FRAC - 8));
     term_sum <= square_sum;
+    term_steep <= square_steep;
     term_tag <= square_tag;
   end
 
@@ -256,6 +276,7 @@
   logic [15:0]                 first_square;         // S bits still to be shifted in
   logic [SUM_BITS-1:0]         first_sum;
   logic [TAG_BITS-1:0]         first_tag;
+  logic                        first_steep;
 
   assign square = {2'd0, a_term} + {2'd0, b_term} + {2'd0, dz_term};
   assign first_radicand = {square, 10'd0};
@@ -279,6 +300,7 @@
     first_value <= 3'(first_state);
     first_square <= 16'(square);
     first_sum <= term_sum;
+    first_steep <= term_steep;
     first_tag <= term_tag;
   end
 
@@ -291,6 +313,7 @@
   logic [7:0]                  second_square;
   logic [SUM_BITS-1:0]         second_sum;
   logic [TAG_BITS-1:0]         second_tag;
+  logic                        second_steep;
 
   assign second_radicand = {first_square, 10'd0};
 
@@ -313,6 +336,7 @@
     second_value <= 7'(second_state);
     second_square <= 8'(first_square);
     second_sum <= first_sum;
+    second_steep <= first_steep;
     second_tag <= first_tag;
   end
 
@@ -324,6 +348,7 @@
   logic [10:0]                 third_value;
   logic [SUM_BITS-1:0]         third_sum;
   logic [TAG_BITS-1:0]         third_tag;
+  logic                        third_steep;
 
   assign third_radicand = {second_square, 10'd0};
 
@@ -345,6 +370,7 @@
     third_remainder <= 12'(third_state >> LENGTH_BITS);
     third_value <= 11'(third_state);
     third_sum <= second_sum;
+    third_steep <= second_steep;
     third_tag <= second_tag;
   end
 
@@ -355,6 +381,7 @@
   logic [13:0]                 fourth_value;
   logic [SUM_BITS-1:0]         fourth_sum;
   logic [TAG_BITS-1:0]         fourth_tag;
+  logic                        fourth_steep;
 
   always_comb begin
     fourth_state = {REMAINDER_BITS'(third_remainder), LENGTH_BITS'(third_value)};
@@ -374,6 +401,7 @@
     fourth_remainder <= 15'(fourth_state >> LENGTH_BITS);
     fourth_value <= 14'(fourth_state);
     fourth_sum <= third_sum;
+    fourth_steep <= third_steep;
     fourth_tag <= third_tag;
   end
 
@@ -383,6 +411,7 @@
   logic [LENGTH_BITS-1:0]      length;
   logic [SUM_BITS-1:0]         length_sum;
   logic [TAG_BITS-1:0]         length_tag;
+  logic                        length_steep;
 
   always_comb begin
     fifth_state = {REMAINDER_BITS'(fourth_remainder), LENGTH_BITS'(fourth_value)};
@@ -401,6 +430,7 @@
   always_ff @(posedge clk) begin
     length <= LENGTH_BITS'(fifth_state);
     length_sum <= fourth_sum;
+    length_steep <= fourth_steep;
     length_tag <= fourth_tag;
   end
 
@@ -411,6 +441,7 @@
   logic [27:0]             product_2;
   logic [27:0]             product_3;
   logic [TAG_BITS-1:0]     product_tag;
+  logic                    product_steep;
 
   always_ff @(posedge clk) begin
     if (!reset_n)
@@ -425,6 +456,7 @@
     product_2 <= {4'd0, length_sum} * {24'd0, length[11:8]};
     product_3 <= {4'd0, length_sum} * {24'd0, length[15:12]};
     product_tag <= length_tag;
+    product_steep <= length_steep;
   end
 
   // SCALED SUM, SECOND STAGE
@@ -439,6 +471,7 @@
     result_scaled <= RESULT_BITS'(({12'd0, product_0} + {8'd0, product_1} + {4'd0, product_2, 4'd0}
                                  + {product_3, 8'd0}) >> 7);
     result_tag <= product_tag;
+    result_steep <= product_steep;
   end
 
 endmodule
--- a/rtl/drr_top.sv
+++ b/rtl/drr_top.sv
@@ -101,9 +101,10 @@
   logic                             result_valid;
   logic [TAG_BITS-1:0]              result_tag;
   logic [RESULT_BITS-1:0]           result_scaled;
+  logic                             result_steep;
   logic                             fifo_pop;
   logic                             fifo_empty;
-  logic [TAG_BITS+RESULT_BITS-1:0]  fifo_head;
+  logic [TAG_BITS+RESULT_BITS:0]    fifo_head;          // steep flag above tag and scaled sum
 
   // WEST END
   drr_reset_dist #(
@@ -358,17 +359,18 @@
     .ray_tag       (ray_data[NUM_SLABS][RAY_TAG_LSB +: TAG_BITS]),
     .result_valid  (result_valid),
     .result_tag    (result_tag),
-    .result_scaled (result_scaled)
+    .result_scaled (result_scaled),
+    .result_steep  (result_steep)
   );
 
   drr_result_fifo #(
-    .WIDTH (TAG_BITS + RESULT_BITS)
+    .WIDTH (TAG_BITS + RESULT_BITS + 1)
   ) u_fifo (
     .clk       (clk),
     .reset_n   (east_reset_n[1]),
     .scan_en   (scan_en),
     .push      (result_valid),
-    .push_data ({result_tag, result_scaled}),
+    .push_data ({result_steep, result_tag, result_scaled}),
     .pop       (fifo_pop),
     .empty     (fifo_empty),
     .head_data (fifo_head)
