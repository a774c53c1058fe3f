// Ray packet input register at the west pins and the four-entry packet buffer.
module slab_ray_in
  import drr_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             ray_in_valid,
  input  logic [RAY_W-1:0] ray_in_data,
  input  logic             packet_done,   // last sample added, the head entry is free
  output logic             ray_valid,
  output logic [RAY_W-1:0] ray_data,
  output logic [RAY_W-1:0] packet_head    // oldest packet in flight, x and y already advanced
);

  localparam int ENTRIES = 4;

  logic [POS_BITS-1:0]           next_x;
  logic [POS_BITS-1:0]           next_y;
  logic [RAY_W-1:0]              packet;
  logic [1:0]                    write_pointer;
  logic [1:0]                    read_pointer;
  logic [ENTRIES-1:0]            entry_clk;
  logic [ENTRIES-1:0][RAY_W-1:0] entry;

  // INPUT REGISTER
  // Valid only in the cycle after ray_in_valid, and the units copy what they need then.
  always_ff @(posedge clk) begin
    if (!reset_n)
      ray_valid <= 1'b0;
    else
      ray_valid <= ray_in_valid;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      ray_data <= '0;
    else
      ray_data <= ray_in_data;
  end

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
    logic [RAY_W-1:0] packet_held;

    drr_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    ((ray_valid & (write_pointer == 2'(i))) | !reset_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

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
    else if (packet_done)
      read_pointer <= read_pointer + 2'd1;
  end

  assign packet_head = entry[read_pointer];

endmodule
