// Attenuation table at the configuration pins and its piecewise-linear lookup.
module slab_atten
  import drr_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,
  input  logic                     cfg_valid,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [TABLE_BITS-1:0]    cfg_data,
  input  logic [VOXEL_BITS-1:0]    value,
  input  logic                     value_valid,
  input  logic                     value_first,
  input  logic                     value_last,
  output logic [ATTEN_BITS-1:0]    contribution,
  output logic                     contribution_first,
  output logic                     contribution_last
);

  localparam int ENTRIES = 2 * TABLE_SEGMENTS;

  logic                                   write_valid;
  logic [CFG_ADDR_BITS-1:0]               write_address;
  logic [TABLE_BITS-1:0]                  write_data;
  logic [ENTRIES-1:0]                     entry_clk;
  logic [ENTRIES-1:0][TABLE_BITS-1:0]     entry;

  logic [TABLE_BITS-1:0]                  base_lookup;
  logic [TABLE_BITS-1:0]                  slope_lookup;
  logic [7:0]                             fraction_lookup;
  logic [2:0]                             flags_lookup;
  logic [TABLE_BITS-1:0]                  base_multiply;
  logic [TABLE_BITS+3:0]                  product_low;
  logic [TABLE_BITS+3:0]                  product_high;
  logic [2:0]                             flags_multiply;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TABLE_BITS+8:0]                  total;           // bits [7:0] are the dropped fraction
  /* verilator lint_on UNUSEDSIGNAL */

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n)
      write_valid <= 1'b0;
    else
      write_valid <= cfg_valid;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_address <= '0;
      write_data <= '0;
    end
    else begin
      write_address <= cfg_addr;
      write_data <= cfg_data;
    end
  end

  // TABLE, address {segment, select}, select 1 is the slope
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    drr_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    ((write_valid & (write_address == CFG_ADDR_BITS'(i))) | !reset_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [TABLE_BITS-1:0] word;

    always_ff @(posedge entry_clk[i]) begin
      if (!reset_n)
        word <= '0;
      else
        word <= write_data;
    end

    assign entry[i] = word;
  end

  // LOOKUP
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      base_lookup <= '0;
      slope_lookup <= '0;
      fraction_lookup <= '0;
      flags_lookup <= '0;
    end
    else begin
      base_lookup <= entry[{value[11:8], 1'b0}];
      slope_lookup <= entry[{value[11:8], 1'b1}];
      fraction_lookup <= value[7:0];
      flags_lookup <= {value_valid, value_first, value_last};
    end
  end

  // MULTIPLY, one nibble of the fraction per half product
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      base_multiply <= '0;
      product_low <= '0;
      product_high <= '0;
      flags_multiply <= '0;
    end
    else begin
      base_multiply <= base_lookup;
      product_low <= {4'd0, slope_lookup} * {16'd0, fraction_lookup[3:0]};
      product_high <= {4'd0, slope_lookup} * {16'd0, fraction_lookup[7:4]};
      flags_multiply <= flags_lookup;
    end
  end

  // ADD, base + (slope * fraction) >> 8
  assign total = {1'b0, base_multiply, 8'd0} + {1'b0, product_high, 4'd0} + {5'd0, product_low};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      contribution <= '0;
      contribution_first <= 1'b0;
      contribution_last <= 1'b0;
    end
    else begin
      contribution <= flags_multiply[2] ? total[TABLE_BITS+8:8] : '0;
      contribution_first <= flags_multiply[1];
      contribution_last <= flags_multiply[0];
    end
  end

endmodule
