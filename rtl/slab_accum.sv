// Saturating sum of the four contributions and the east output registers.
module slab_accum
  import drr_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic [RAY_W-1:0]      packet_head,
  input  logic [ATTEN_BITS-1:0] contribution,
  input  logic                  contribution_first,
  input  logic                  contribution_last,
  output logic                  ray_out_valid,
  output logic [RAY_W-1:0]      ray_out_data
);

  localparam int FIELD_BITS = RAY_W - SUM_BITS;

  logic [SUM_BITS-1:0]   addend;
  logic [SUM_BITS:0]     sum;
  logic [SUM_BITS-1:0]   accumulator;
  logic                  fields_clk;
  logic [FIELD_BITS-1:0] fields;

  // SUM, the output register itself, loaded with the packet's sum at sample 0
  assign addend = contribution_first ? packet_head[RAY_SUM_LSB +: SUM_BITS] : accumulator;
  assign sum = {1'b0, addend} + {{(SUM_BITS+1-ATTEN_BITS){1'b0}}, contribution};

  always_ff @(posedge clk) begin
    if (!reset_n)
      accumulator <= '0;
    else if (sum[SUM_BITS])
      accumulator <= {SUM_BITS{1'b1}};
    else
      accumulator <= sum[SUM_BITS-1:0];
  end

  // OTHER FIELDS, loaded with sample 3
  drr_clock_gate u_fields_gate (
    .clk       (clk),
    .enable    (contribution_last | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    if (!reset_n)
      fields <= '0;
    else
      fields <= packet_head[RAY_W-1:SUM_BITS];
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      ray_out_valid <= 1'b0;
    else
      ray_out_valid <= contribution_last;
  end

  assign ray_out_data = {fields, accumulator};

endmodule
