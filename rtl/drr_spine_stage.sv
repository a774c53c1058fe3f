// Register stage of the spine beside slab INDEX, with that slab's taps.
module drr_spine_stage
  import drr_pkg::*;
#(
  parameter int INDEX = 0,
  parameter int NUM_SLABS = 8
) (
  input  logic                                   clk,
  input  logic                                   scan_en,

  // Reset, west to east
  input  logic                                   reset_n_in,
  output logic                                   reset_n_out,
  output logic                                   slab_rst_n,

  // Voxel lanes of slabs INDEX to NUM_SLABS-1, with the table writes and east messages that share them
  input  logic                                   load_valid_in,
  input  logic [2*COLUMN_BITS-1:0]               load_addr_in,
  input  logic [(NUM_SLABS-INDEX)*SLAB_SLICES*VOXEL_BITS+VOXEL_BITS-1:0] lanes_in,
  input  logic                                   table_valid_in,
  input  logic                                   message_valid_in,
  output logic                                   load_valid_out,
  output logic [2*COLUMN_BITS-1:0]               load_addr_out,
  output logic [(NUM_SLABS-INDEX)*SLAB_SLICES*VOXEL_BITS+VOXEL_BITS-1:0] lanes_out,
  output logic                                   table_valid_out,
  output logic                                   message_valid_out,

  // MBIST command
  input  logic                                   bist_active_in,
  input  logic                                   bist_valid_in,
  input  logic                                   bist_write_in,
  input  logic [1:0]                             bist_macro_in,
  input  logic [7:0]                             bist_addr_in,
  input  logic                                   bist_data_in,
  input  logic                                   bist_clear_in,
  output logic                                   bist_active_out,
  output logic                                   bist_valid_out,
  output logic                                   bist_write_out,
  output logic [1:0]                             bist_macro_out,
  output logic [7:0]                             bist_addr_out,
  output logic                                   bist_data_out,
  output logic                                   bist_clear_out,

  // Fail flag slots, of which slot INDEX takes this slab's flags
  input  logic [15:0]                            bist_fail,
  input  logic                                   slot_valid_in,
  input  logic [2:0]                             slot_index_in,
  input  logic [15:0]                            slot_flags_in,
  output logic                                   slot_valid_out,
  output logic [2:0]                             slot_index_out,
  output logic [15:0]                            slot_flags_out,

  // Return, east to west
  input  logic                                   captured_in,
  input  logic                                   popped_in,
  input  logic                                   status_sent_in,
  input  logic                                   report_sent_in,
  output logic                                   captured_out,
  output logic                                   popped_out,
  output logic                                   status_sent_out,
  output logic                                   report_sent_out
);

  // Slab INDEX sees the reset after NUM_SLABS stages in all, and registers it once more inside. This stage's own
  // registers take that same last stage, so they leave reset with the slab.
  localparam int PAD = NUM_SLABS - 1 - INDEX;

  logic stage_rst_n;

  // RESET
  always_ff @(posedge clk) begin
    reset_n_out <= reset_n_in;
  end

  if (PAD == 0) begin : g_no_pad
    assign slab_rst_n = reset_n_out;
  end
  else begin : g_pad
    logic [PAD-1:0] pad_n;

    always_ff @(posedge clk) begin
      pad_n <= PAD'({pad_n, reset_n_out});
    end

    assign slab_rst_n = pad_n[PAD-1];
  end

  always_ff @(posedge clk) begin
    stage_rst_n <= slab_rst_n;
  end

  // VOXEL LANES
  always_ff @(posedge clk) begin
    if (!stage_rst_n) begin
      load_valid_out <= 1'b0;
      table_valid_out <= 1'b0;
      message_valid_out <= 1'b0;
    end
    else begin
      load_valid_out <= load_valid_in;
      table_valid_out <= table_valid_in;
      message_valid_out <= message_valid_in;
    end
  end

  // The lanes only take a word that some slab or the east end will read, which saves their clock most of the time.
  logic lane_clk;

  drr_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (load_valid_in | table_valid_in | message_valid_in),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    load_addr_out <= load_addr_in;
    lanes_out <= lanes_in;
  end

  // MBIST COMMAND
  always_ff @(posedge clk) begin
    if (!stage_rst_n) begin
      bist_active_out <= 1'b0;
      bist_valid_out <= 1'b0;
      bist_write_out <= 1'b0;
      bist_macro_out <= '0;
      bist_addr_out <= '0;
      bist_data_out <= 1'b0;
      bist_clear_out <= 1'b0;
    end
    else begin
      bist_active_out <= bist_active_in;
      bist_valid_out <= bist_valid_in;
      bist_write_out <= bist_write_in;
      bist_macro_out <= bist_macro_in;
      bist_addr_out <= bist_addr_in;
      bist_data_out <= bist_data_in;
      bist_clear_out <= bist_clear_in;
    end
  end

  // FAIL FLAG SLOTS
  always_ff @(posedge clk) begin
    if (!stage_rst_n) begin
      slot_valid_out <= 1'b0;
      slot_index_out <= '0;
      slot_flags_out <= '0;
    end
    else begin
      slot_valid_out <= slot_valid_in;
      slot_index_out <= slot_index_in;
      slot_flags_out <= (slot_valid_in & (slot_index_in == 3'(INDEX))) ? bist_fail : slot_flags_in;
    end
  end

  // RETURN
  always_ff @(posedge clk) begin
    if (!stage_rst_n) begin
      captured_out <= 1'b0;
      popped_out <= 1'b0;
      status_sent_out <= 1'b0;
      report_sent_out <= 1'b0;
    end
    else begin
      captured_out <= captured_in;
      popped_out <= popped_in;
      status_sent_out <= status_sent_in;
      report_sent_out <= report_sent_in;
    end
  end

endmodule
