// Four-slice slab of the CT brick with its trilinear sampler and attenuation sum.
module drr_slab
  import drr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     ray_in_valid,
  input  logic [RAY_W-1:0]         ray_in_data,
  output logic                     ray_out_valid,
  output logic [RAY_W-1:0]         ray_out_data,

  input  logic                     ld_valid,
  input  logic [11:0]              ld_addr,
  input  logic [WORD_BITS-1:0]     ld_data,

  input  logic                     cfg_valid,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [TABLE_BITS-1:0]    cfg_data,

  input  logic                     bist_active,
  input  logic                     bist_valid,
  input  logic                     bist_write,
  input  logic [1:0]               bist_macro,
  input  logic [7:0]               bist_addr,
  input  logic                     bist_data,
  input  logic                     bist_clear,
  output logic [15:0]              bist_fail,

  // Chains are stitched into the layout, so scan_in stays unread here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]               scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     scan_en,
  output logic [7:0]               scan_out
);

  logic                       reset_n;

  logic                       ray_valid;
  logic [RAY_W-1:0]           ray_data;
  logic [RAY_W-1:0]           packet_head;

  logic                       read_valid;
  logic [3:0][7:0]            read_address;
  logic [3:0][1:0]            read_macro;
  logic                       sample_valid;
  logic                       sample_first;
  logic                       sample_last;
  logic [1:0]                 sample_index;
  logic                       sample_x_odd;
  logic                       sample_y_odd;
  logic [7:0]                 sample_fx;
  logic [7:0]                 sample_fy;
  logic [WZ_BITS-1:0]         sample_wz;

  logic [3:0]                 load_bank;
  logic [1:0]                 load_macro;
  logic [7:0]                 load_address;
  logic [WORD_BITS-1:0]       load_data;

  logic                       command_active;
  logic                       command_valid;
  logic                       command_write;
  logic [1:0]                 command_macro;
  logic [7:0]                 command_address;
  logic                       command_data;

  logic [3:0][MACRO_BITS-1:0] read_word;

  logic [VOXEL_BITS-1:0]      value;
  logic                       value_valid;
  logic                       value_first;
  logic                       value_last;

  logic [ATTEN_BITS-1:0]      contribution;
  logic                       contribution_first;
  logic                       contribution_last;

  // RESET PIN REGISTER
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign scan_out = '0;

  // RAY INPUT AND SAMPLES
  slab_ray_in u_ray_in (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .ray_in_valid (ray_in_valid),
    .ray_in_data  (ray_in_data),
    .packet_done  (contribution_last),
    .ray_valid    (ray_valid),
    .ray_data     (ray_data),
    .packet_head  (packet_head)
  );

  slab_sample_gen u_sample_gen (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .ray_valid    (ray_valid),
    .ray_data     (ray_data),
    .read_valid   (read_valid),
    .read_address (read_address),
    .read_macro   (read_macro),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .sample_last  (sample_last),
    .sample_index (sample_index),
    .sample_x_odd (sample_x_odd),
    .sample_y_odd (sample_y_odd),
    .sample_fx    (sample_fx),
    .sample_fy    (sample_fy),
    .sample_wz    (sample_wz)
  );

  // LOAD AND MBIST COMMANDS
  slab_load u_load (
    .clk          (clk),
    .reset_n      (reset_n),
    .ld_valid     (ld_valid),
    .ld_addr      (ld_addr),
    .ld_data      (ld_data),
    .load_bank    (load_bank),
    .load_macro   (load_macro),
    .load_address (load_address),
    .load_data    (load_data)
  );

  slab_bist u_bist (
    .clk             (clk),
    .reset_n         (reset_n),
    .bist_active     (bist_active),
    .bist_valid      (bist_valid),
    .bist_write      (bist_write),
    .bist_macro      (bist_macro),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_clear      (bist_clear),
    .read_word       (read_word),
    .command_active  (command_active),
    .command_valid   (command_valid),
    .command_write   (command_write),
    .command_macro   (command_macro),
    .command_address (command_address),
    .command_data    (command_data),
    .bist_fail       (bist_fail)
  );

  // BANKS, b = {y[0], x[0]}
  for (genvar b = 0; b < 4; b++) begin : g_bank
    slab_bank u_bank (
      .clk          (clk),
      .reset_n      (reset_n),
      .scan_en      (scan_en),
      .bist_active  (command_active),
      .bist_valid   (command_valid),
      .bist_write   (command_write),
      .bist_macro   (command_macro),
      .bist_address (command_address),
      .bist_data    (command_data),
      .load_hit     (load_bank[b]),
      .load_macro   (load_macro),
      .load_address (load_address),
      .load_data    (load_data),
      .read_valid   (read_valid),
      .read_macro   (read_macro[b]),
      .read_address (read_address[b]),
      .read_word    (read_word[b])
    );
  end

  // INTERPOLATION, TABLE AND SUM
  slab_interp u_interp (
    .clk          (clk),
    .reset_n      (reset_n),
    .read_word    (read_word),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .sample_last  (sample_last),
    .sample_index (sample_index),
    .sample_x_odd (sample_x_odd),
    .sample_y_odd (sample_y_odd),
    .sample_fx    (sample_fx),
    .sample_fy    (sample_fy),
    .sample_wz    (sample_wz),
    .value        (value),
    .value_valid  (value_valid),
    .value_first  (value_first),
    .value_last   (value_last)
  );

  slab_atten u_atten (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .cfg_valid          (cfg_valid),
    .cfg_addr           (cfg_addr),
    .cfg_data           (cfg_data),
    .value              (value),
    .value_valid        (value_valid),
    .value_first        (value_first),
    .value_last         (value_last),
    .contribution       (contribution),
    .contribution_first (contribution_first),
    .contribution_last  (contribution_last)
  );

  slab_accum u_accum (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .packet_head        (packet_head),
    .contribution       (contribution),
    .contribution_first (contribution_first),
    .contribution_last  (contribution_last),
    .ray_out_valid      (ray_out_valid),
    .ray_out_data       (ray_out_data)
  );

endmodule
