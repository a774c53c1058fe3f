// MBIST command registers at the south pins and the sticky per-macro fail flags.
module slab_bist
  import drr_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       bist_active,
  input  logic                       bist_valid,
  input  logic                       bist_write,
  input  logic [1:0]                 bist_macro,
  input  logic [7:0]                 bist_addr,
  input  logic                       bist_data,
  input  logic                       bist_clear,
  input  logic [3:0][MACRO_BITS-1:0] read_word,
  output logic                       command_active,
  output logic                       command_valid,
  output logic                       command_write,
  output logic [1:0]                 command_macro,
  output logic [7:0]                 command_address,
  output logic                       command_data,
  output logic [15:0]                bist_fail
);

  logic       clear;
  logic       check_bank;
  logic       check_macro;
  logic       check_read;
  logic [1:0] macro_bank;
  logic [1:0] macro_macro;
  logic [1:0] macro_read;
  logic       expect_bank;
  logic       expect_macro;
  logic       expect_read;
  logic [3:0] mismatch;
  logic [15:0] fail_next;

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_active <= 1'b0;
      command_valid <= 1'b0;
      command_write <= 1'b0;
      command_macro <= '0;
      command_address <= '0;
      command_data <= 1'b0;
      clear <= 1'b0;
    end
    else begin
      command_active <= bist_active;
      command_valid <= bist_valid;
      command_write <= bist_write;
      command_macro <= bist_macro;
      command_address <= bist_addr;
      command_data <= bist_data;
      clear <= bist_clear;
    end
  end

  // EXPECTED DATA, delayed to the read registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_bank <= 1'b0;
      check_macro <= 1'b0;
      check_read <= 1'b0;
      macro_bank <= '0;
      macro_macro <= '0;
      macro_read <= '0;
      expect_bank <= 1'b0;
      expect_macro <= 1'b0;
      expect_read <= 1'b0;
    end
    else begin
      check_bank <= command_active & command_valid & ~command_write;
      check_macro <= check_bank;
      check_read <= check_macro;
      macro_bank <= command_macro;
      macro_macro <= macro_bank;
      macro_read <= macro_macro;
      expect_bank <= command_data;
      expect_macro <= expect_bank;
      expect_read <= expect_macro;
    end
  end

  // COMPARE AND FLAGS
  // A failure seen in the cycle of a clear is still recorded.
  always_comb begin
    fail_next = clear ? 16'd0 : bist_fail;
    for (int b = 0; b < 4; b++) begin
      mismatch[b] = check_read & (read_word[b] != {MACRO_BITS{expect_read}});
      fail_next[4*b + int'(macro_read)] = fail_next[4*b + int'(macro_read)] | mismatch[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      bist_fail <= '0;
    else
      bist_fail <= fail_next;
  end

endmodule
