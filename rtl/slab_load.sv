// Load word registers at the south pins and their bank decode.
module slab_load
  import drr_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 ld_valid,
  input  logic [11:0]          ld_addr,     // {y, x}
  input  logic [WORD_BITS-1:0] ld_data,
  output logic [3:0]           load_bank,   // one hot, b = {y[0], x[0]}
  output logic [1:0]           load_macro,
  output logic [7:0]           load_address,
  output logic [WORD_BITS-1:0] load_data
);

  logic        valid;
  logic [11:0] column;

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n)
      valid <= 1'b0;
    else
      valid <= ld_valid;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      column <= '0;
      load_data <= '0;
    end
    else begin
      column <= ld_addr;
      load_data <= ld_data;
    end
  end

  // BANK, MACRO AND WORD
  always_comb begin
    load_bank = 4'd0;
    load_bank[{column[6], column[0]}] = valid;
  end

  assign load_macro = column[11:10];
  assign load_address = {column[9:7], column[5:1]};

endmodule
