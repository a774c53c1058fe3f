// One parity bank: four macros, their pin registers and the read register.
module slab_bank
  import drr_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  bist_active,
  input  logic                  bist_valid,
  input  logic                  bist_write,
  input  logic [1:0]            bist_macro,
  input  logic [7:0]            bist_address,
  input  logic                  bist_data,
  input  logic                  load_hit,
  input  logic [1:0]            load_macro,
  input  logic [7:0]            load_address,
  input  logic [WORD_BITS-1:0]  load_data,
  input  logic                  read_valid,
  input  logic [1:0]            read_macro,
  input  logic [7:0]            read_address,
  output logic [MACRO_BITS-1:0] read_word
);

  logic [7:0]                 address_next;
  logic [3:0]                 enable_next;
  logic                       write_next;
  logic                       data_load;
  logic [MACRO_BITS-1:0]      data_next;
  logic [7:0]                 address;
  logic [3:0]                 enable;
  logic                       write;
  logic [MACRO_BITS-1:0]      data;
  logic [3:0]                 select_bank;
  logic [3:0]                 select_macro;
  logic [3:0][MACRO_BITS-1:0] macro_data;
  logic [MACRO_BITS-1:0]      selected;
  logic                       data_clk;

  // PIN REGISTER INPUTS
  // MBIST has priority, then a load write, then the functional read.
  always_comb begin
    address_next = read_address;
    enable_next = 4'd0;
    write_next = 1'b0;
    if (bist_active) begin
      address_next = bist_address;
      enable_next[bist_macro] = bist_valid;
      write_next = bist_valid & bist_write;
    end
    else if (load_hit) begin
      address_next = load_address;
      enable_next[load_macro] = 1'b1;
      write_next = 1'b1;
    end
    else begin
      enable_next[read_macro] = read_valid;
    end
  end

  assign data_load = bist_active ? (bist_valid & bist_write) : load_hit;
  assign data_next = bist_active ? {MACRO_BITS{bist_data}} : {{(MACRO_BITS-WORD_BITS){1'b0}}, load_data};

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      address <= '0;
      enable <= '0;
      write <= 1'b0;
      select_bank <= '0;
      select_macro <= '0;
    end
    else begin
      address <= address_next;
      enable <= enable_next;
      write <= write_next;
      select_bank <= enable_next & {4{~write_next}};
      select_macro <= select_bank;
    end
  end

  // Write data changes only on writes, so its register is clock gated.
  drr_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (data_load | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!reset_n)
      data <= '0;
    else
      data <= data_next;
  end

  // MACROS
  for (genvar m = 0; m < 4; m++) begin : g_macro
    drr_sram_256x64 u_sram (
      .clk          (clk),
      .chip_enable  (enable[m]),
      .write_enable (write),
      .address      (address),
      .write_data   (data),
      .read_data    (macro_data[m])
    );
  end

  // READ MUX AND READ REGISTER
  always_comb begin
    selected = '0;
    for (int m = 0; m < 4; m++)
      selected = selected | (macro_data[m] & {MACRO_BITS{select_macro[m]}});
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      read_word <= '0;
    else
      read_word <= selected;
  end

endmodule
