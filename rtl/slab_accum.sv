// Four-entry packet buffer, the saturating sum and the east output registers.
module slab_accum
  import drr_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  ray_valid,
  input  logic [RAY_W-1:0]      ray_data,
  input  logic [ATTEN_BITS-1:0] contribution,
  input  logic                  contribution_first,
  input  logic                  contribution_last,
  output logic                  ray_out_valid,
  output logic [RAY_W-1:0]      ray_out_data
);

  localparam int ENTRIES = 4;
  localparam int FIELD_BITS = RAY_W - SUM_BITS;

  logic [POS_BITS-1:0]               next_x;
  logic [POS_BITS-1:0]               next_y;
  logic [RAY_W-1:0]                  packet;
  logic [1:0]                        write_pointer;
  logic [1:0]                        read_pointer;
  logic [ENTRIES-1:0]                entry_clk;
  logic [ENTRIES-1:0][RAY_W-1:0]     entry;
  logic [RAY_W-1:0]                  head;
  logic [SUM_BITS-1:0]               addend;
  logic [SUM_BITS:0]                 sum;
  logic [SUM_BITS-1:0]               accumulator;
  logic                              fields_clk;
  logic [FIELD_BITS-1:0]             fields;

  // PACKET BUFFER
  // The next slab's first sample is four slices on, so x and y advance by 4 dx and 4 dy.
  assign next_x = ray_data[RAY_X_LSB +: POS_BITS] + {{(POS_BITS-SLOPE_BITS-2){ray_data[RAY_DX_LSB+SLOPE_BITS-1]}}, ray_data[RAY_DX_LSB +: SLOPE_BITS], 2'd0};
  assign next_y = ray_data[RAY_Y_LSB +: POS_BITS] + {{(POS_BITS-SLOPE_BITS-2){ray_data[RAY_DY_LSB+SLOPE_BITS-1]}}, ray_data[RAY_DY_LSB +: SLOPE_BITS], 2'd0};

  always_comb begin
    packet = ray_data;
    packet[RAY_X_LSB +: POS_BITS] = next_x;
    packet[RAY_Y_LSB +: POS_BITS] = next_y;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      write_pointer <= '0;
    else if (ray_valid)
      write_pointer <= write_pointer + 2'd1;
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    drr_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    ((ray_valid & (write_pointer == 2'(i))) | !reset_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [RAY_W-1:0] packet_held;

    always_ff @(posedge entry_clk[i]) begin
      if (!reset_n)
        packet_held <= '0;
      else
        packet_held <= packet;
    end

    assign entry[i] = packet_held;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      read_pointer <= '0;
    else if (contribution_first)
      read_pointer <= read_pointer + 2'd1;
  end

  assign head = entry[read_pointer];

  // SUM, the output register itself, loaded with the packet's sum at sample 0
  assign addend = contribution_first ? head[RAY_SUM_LSB +: SUM_BITS] : accumulator;
  assign sum = {1'b0, addend} + {{(SUM_BITS+1-ATTEN_BITS){1'b0}}, contribution};

  always_ff @(posedge clk) begin
    if (!reset_n)
      accumulator <= '0;
    else if (sum[SUM_BITS])
      accumulator <= {SUM_BITS{1'b1}};
    else
      accumulator <= sum[SUM_BITS-1:0];
  end

  // OUTPUT FIELDS
  drr_clock_gate u_fields_gate (
    .clk       (clk),
    .enable    (contribution_first | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    if (!reset_n)
      fields <= '0;
    else
      fields <= head[RAY_W-1:SUM_BITS];
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      ray_out_valid <= 1'b0;
    else
      ray_out_valid <= contribution_last;
  end

  assign ray_out_data = {fields, accumulator};

endmodule
