// One slab pitch of the spine: the register stage beside slab INDEX and its taps.
module drr_spine_stage
  import drr_pkg::*;
#(
  parameter int INDEX = 0,
  parameter int NUM_SLABS = 8
) (
  input  logic                                  clk,

  // Reset, west to east
  input  logic                                  reset_n_in,
  output logic                                  reset_n_out,
  output logic                                  slab_rst_n,

  // Load words for slabs INDEX to NUM_SLABS-1; the lowest word is this slab's
  input  logic                                  load_valid_in,
  input  logic [2*COLUMN_BITS-1:0]              load_addr_in,
  input  logic [(NUM_SLABS-INDEX)*WORD_BITS-1:0] load_words_in,
  output logic                                  load_valid_out,
  output logic [2*COLUMN_BITS-1:0]              load_addr_out,
  output logic [(NUM_SLABS-INDEX)*WORD_BITS-1:0] load_words_out,

  // Table writes
  input  logic                                  cfg_valid_in,
  input  logic [CFG_ADDR_BITS-1:0]              cfg_addr_in,
  input  logic [TABLE_BITS-1:0]                 cfg_data_in,
  output logic                                  cfg_valid_out,
  output logic [CFG_ADDR_BITS-1:0]              cfg_addr_out,
  output logic [TABLE_BITS-1:0]                 cfg_data_out,

  // MBIST command
  input  logic                                  bist_active_in,
  input  logic                                  bist_valid_in,
  input  logic                                  bist_write_in,
  input  logic [1:0]                            bist_macro_in,
  input  logic [7:0]                            bist_addr_in,
  input  logic                                  bist_data_in,
  input  logic                                  bist_clear_in,
  output logic                                  bist_active_out,
  output logic                                  bist_valid_out,
  output logic                                  bist_write_out,
  output logic [1:0]                            bist_macro_out,
  output logic [7:0]                            bist_addr_out,
  output logic                                  bist_data_out,
  output logic                                  bist_clear_out,

  // Fail flags of slabs 0 to INDEX above the count of failing macros
  input  logic [15:0]                           bist_fail,
  input  logic                                  marker_in,
  input  logic [16*INDEX+7:0]                   flags_in,
  output logic                                  marker_out,
  output logic [16*INDEX+23:0]                  flags_out,

  // Status words and spacing writes for the east end
  input  logic                                  message_valid_in,
  input  logic                                  message_status_in,
  input  logic [51:0]                           message_data_in,
  output logic                                  message_valid_out,
  output logic                                  message_status_out,
  output logic [51:0]                           message_data_out,

  // Return, east to west
  input  logic                                  captured_in,
  input  logic                                  popped_in,
  input  logic                                  status_sent_in,
  input  logic                                  report_sent_in,
  output logic                                  captured_out,
  output logic                                  popped_out,
  output logic                                  status_sent_out,
  output logic                                  report_sent_out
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

  // LOAD WORDS
  always_ff @(posedge clk) begin
    if (!stage_rst_n)
      load_valid_out <= 1'b0;
    else
      load_valid_out <= load_valid_in;
  end

  always_ff @(posedge clk) begin
    load_addr_out <= load_addr_in;
    load_words_out <= load_words_in;
  end

  // TABLE WRITES AND MBIST COMMAND
  always_ff @(posedge clk) begin
    if (!stage_rst_n) begin
      cfg_valid_out <= 1'b0;
      cfg_addr_out <= '0;
      cfg_data_out <= '0;
      bist_active_out <= 1'b0;
      bist_valid_out <= 1'b0;
      bist_write_out <= 1'b0;
      bist_macro_out <= '0;
      bist_addr_out <= '0;
      bist_data_out <= 1'b0;
      bist_clear_out <= 1'b0;
    end
    else begin
      cfg_valid_out <= cfg_valid_in;
      cfg_addr_out <= cfg_addr_in;
      cfg_data_out <= cfg_data_in;
      bist_active_out <= bist_active_in;
      bist_valid_out <= bist_valid_in;
      bist_write_out <= bist_write_in;
      bist_macro_out <= bist_macro_in;
      bist_addr_out <= bist_addr_in;
      bist_data_out <= bist_data_in;
      bist_clear_out <= bist_clear_in;
    end
  end

  // FAIL FLAGS
  logic [4:0] failing;

  always_comb begin
    failing = '0;
    for (int i = 0; i < 16; i++) begin
      failing = failing + 5'(bist_fail[i]);
    end
  end

  logic [16*INDEX+23:0] flags_next;

  if (INDEX == 0) begin : g_first_flags
    assign flags_next = {bist_fail, flags_in + 8'(failing)};
  end
  else begin : g_more_flags
    assign flags_next = {bist_fail, flags_in[16*INDEX+7:8], flags_in[7:0] + 8'(failing)};
  end

  always_ff @(posedge clk) begin
    if (!stage_rst_n) begin
      marker_out <= 1'b0;
      flags_out <= '0;
    end
    else begin
      marker_out <= marker_in;
      flags_out <= flags_next;
    end
  end

  // EAST MESSAGES
  always_ff @(posedge clk) begin
    if (!stage_rst_n)
      message_valid_out <= 1'b0;
    else
      message_valid_out <= message_valid_in;
  end

  always_ff @(posedge clk) begin
    message_status_out <= message_status_in;
    message_data_out <= message_data_in;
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
