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
  localparam int SUM_WIDTH = TABLE_BITS + 9;

  logic                                   write_valid;
  logic [CFG_ADDR_BITS-1:0]               write_address;
  logic [TABLE_BITS-1:0]                  write_data;
  logic [ENTRIES-1:0]                     entry_clk;
  logic [ENTRIES-1:0][TABLE_BITS-1:0]     entry;

  logic [TABLE_BITS-1:0]                  base_lookup;
  logic [TABLE_BITS-1:0]                  slope_lookup;
  logic [7:0]                             fraction_lookup;
  logic [2:0]                             flags_lookup;
  logic [8:0][SUM_WIDTH-1:0]              row;
  logic [1:0][SUM_WIDTH-1:0]              level1_a;
  logic [1:0][SUM_WIDTH-1:0]              level1_b;
  logic [1:0][SUM_WIDTH-1:0]              level1_c;
  logic [1:0][SUM_WIDTH-1:0]              level2_a;
  logic [1:0][SUM_WIDTH-1:0]              level2_b;
  logic [1:0][SUM_WIDTH-1:0]              level3;
  logic [1:0][SUM_WIDTH-1:0]              level4;
  logic [1:0][SUM_WIDTH-1:0]              level4_held;
  logic [2:0]                             flags_multiply;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SUM_WIDTH-1:0]                   total;           // bits [7:0] are the dropped fraction
  /* verilator lint_on UNUSEDSIGNAL */

  // Full adders on every bit, giving the sum word and the carry word shifted up one place.
  function automatic logic [1:0][SUM_WIDTH-1:0] compress(input logic [SUM_WIDTH-1:0] first,
                                                          input logic [SUM_WIDTH-1:0] second,
                                                          input logic [SUM_WIDTH-1:0] third);
    compress[0] = first ^ second ^ third;
    compress[1] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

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

  // MULTIPLY, base << 8 and the slope rows reduced to two words
  // The carry propagation is left to the second stage, so the first holds only the row gates and four adder levels.
  assign row[0] = {1'b0, base_lookup, 8'd0};
  for (genvar i = 0; i < 8; i++) begin : g_row
    assign row[i+1] = SUM_WIDTH'(fraction_lookup[i] ? slope_lookup : '0) << i;
  end

  assign level1_a = compress(row[0], row[1], row[2]);
  assign level1_b = compress(row[3], row[4], row[5]);
  assign level1_c = compress(row[6], row[7], row[8]);
  assign level2_a = compress(level1_a[0], level1_a[1], level1_b[0]);
  assign level2_b = compress(level1_b[1], level1_c[0], level1_c[1]);
  assign level3 = compress(level2_a[0], level2_a[1], level2_b[0]);
  assign level4 = compress(level3[0], level3[1], level2_b[1]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      level4_held <= '0;
      flags_multiply <= '0;
    end
    else begin
      level4_held <= level4;
      flags_multiply <= flags_lookup;
    end
  end

  // ADD, base + (slope * fraction) >> 8, held at 0 for a sample outside the brick
  assign total = level4_held[0] + level4_held[1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      contribution <= '0;
      contribution_first <= 1'b0;
      contribution_last <= 1'b0;
    end
    else begin
      contribution <= flags_multiply[2] ? total[SUM_WIDTH-1:8] : '0;
      contribution_first <= flags_multiply[1];
      contribution_last <= flags_multiply[0];
    end
  end

endmodule
