// Top of the DRR engine, a row of slabs over a registered spine between the west and east ends.
module drr_top
  import drr_pkg::*;
#(
  parameter int NUM_SLABS = 8
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic [255:0]  s_axis_tdata,
  input  logic          s_axis_tvalid,
  input  logic          s_axis_tlast,
  output logic          s_axis_tready,

  output logic [63:0]   m_axis_tdata,
  output logic          m_axis_tvalid,
  output logic          m_axis_tlast,
  input  logic          m_axis_tready,

  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,
  input  logic          scan_en
);

  // Every destination sees rst_n through RESET_STAGES registers. A slab gets NUM_SLABS of them from the spine and
  // adds its own pin register.
  localparam int RESET_STAGES = NUM_SLABS + 1;

  // Spine stage k holds the load words of slabs k to NUM_SLABS-1, and the fail flags of slabs 0 to k above the
  // failing count, packed one stage after the other.
  localparam int LOAD_BUS_BITS = WORD_BITS * NUM_SLABS * (NUM_SLABS + 1) / 2;
  localparam int FLAG_BUS_BITS = 8 * NUM_SLABS * (NUM_SLABS + 2);

  // WEST END SIGNALS
  logic                             west_reset_n;
  logic                             west_port_open;
  logic                             voxel_valid;
  logic [12:0]                      voxel_index;
  logic [251:0]                     beat_data;
  logic                             write_valid;
  logic [15:0]                      write_addr;
  logic                             render_start;
  logic                             mbist_start;
  logic                             render_busy;
  logic                             drained;
  logic                             rays_in_flight;
  logic [15:0]                      rays_issued;
  logic                             mbist_busy;
  logic                             load_idle;
  logic [15:0]                      grid;
  logic [WZ_BITS-1:0]               wz;
  logic [SETUP_POS_BITS-1:0]        x0;
  logic [SETUP_POS_BITS-1:0]        xu;
  logic [SETUP_POS_BITS-1:0]        xv;
  logic [SETUP_POS_BITS-1:0]        y0;
  logic [SETUP_POS_BITS-1:0]        yu;
  logic [SETUP_POS_BITS-1:0]        yv;
  logic [SETUP_SLOPE_BITS-1:0]      dx0;
  logic [SETUP_SLOPE_BITS-1:0]      dxu;
  logic [SETUP_SLOPE_BITS-1:0]      dxv;
  logic [SETUP_SLOPE_BITS-1:0]      dy0;
  logic [SETUP_SLOPE_BITS-1:0]      dyu;
  logic [SETUP_SLOPE_BITS-1:0]      dyv;
  logic [NUM_SLABS*WORD_BITS-1:0]   loader_words;

  // SPINE, index k is the input of stage k
  logic                             spine_reset_n [NUM_SLABS+1];
  logic                             load_valid [NUM_SLABS+1];
  logic [2*COLUMN_BITS-1:0]         load_addr [NUM_SLABS+1];
  logic [LOAD_BUS_BITS-1:0]         load_bus;
  logic                             cfg_valid [NUM_SLABS+1];
  logic [CFG_ADDR_BITS-1:0]         cfg_addr [NUM_SLABS+1];
  logic [TABLE_BITS-1:0]            cfg_data [NUM_SLABS+1];
  logic                             bist_active [NUM_SLABS+1];
  logic                             bist_valid [NUM_SLABS+1];
  logic                             bist_write [NUM_SLABS+1];
  logic [1:0]                       bist_macro [NUM_SLABS+1];
  logic [7:0]                       bist_addr [NUM_SLABS+1];
  logic                             bist_data [NUM_SLABS+1];
  logic                             bist_clear [NUM_SLABS+1];
  logic                             marker [NUM_SLABS+1];
  logic [FLAG_BUS_BITS-1:0]         flag_bus;
  logic                             message_valid [NUM_SLABS+1];
  logic                             message_status [NUM_SLABS+1];
  logic [51:0]                      message_data [NUM_SLABS+1];
  logic                             captured [NUM_SLABS+1];
  logic                             popped [NUM_SLABS+1];
  logic                             status_sent [NUM_SLABS+1];
  logic                             report_sent [NUM_SLABS+1];

  // SLAB ROW
  logic                             slab_rst_n [NUM_SLABS];
  logic [15:0]                      bist_fail [NUM_SLABS];
  logic                             ray_valid [NUM_SLABS+1];
  logic [RAY_W-1:0]                 ray_data [NUM_SLABS+1];
  logic [7:0]                       scan_chain [NUM_SLABS+1];

  // EAST END SIGNALS
  logic                             east_reset_n;
  logic                             east_port_open;
  logic                             result_valid;
  logic [TAG_BITS-1:0]              result_tag;
  logic [SCALED_BITS-1:0]           result_scaled;
  logic                             fifo_pop;
  logic                             fifo_empty;
  logic [TAG_BITS+SCALED_BITS-1:0]  fifo_head;

  // WEST END
  drr_reset_dist #(
    .STAGES (RESET_STAGES)
  ) u_west_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .reset_n   (west_reset_n),
    .port_open (west_port_open)
  );

  drr_axis_rx u_rx (
    .clk            (clk),
    .reset_n        (west_reset_n),
    .port_open      (west_port_open),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .drained        (drained),
    .render_busy    (render_busy),
    .mbist_busy     (mbist_busy),
    .load_idle      (load_idle),
    .status_sent    (status_sent[0]),
    .report_sent    (report_sent[0]),
    .rays_in_flight (rays_in_flight),
    .rays_issued    (rays_issued),
    .voxel_valid    (voxel_valid),
    .voxel_index    (voxel_index),
    .beat_data      (beat_data),
    .write_valid    (write_valid),
    .write_addr     (write_addr),
    .render_start   (render_start),
    .mbist_start    (mbist_start),
    .message_valid  (message_valid[0]),
    .message_status (message_status[0]),
    .message_data   (message_data[0])
  );

  drr_config u_config (
    .clk         (clk),
    .reset_n     (west_reset_n),
    .write_valid (write_valid),
    .write_addr  (write_addr),
    .write_data  (beat_data[SETUP_POS_BITS-1:0]),
    .grid        (grid),
    .wz          (wz),
    .x0          (x0),
    .xu          (xu),
    .xv          (xv),
    .y0          (y0),
    .yu          (yu),
    .yv          (yv),
    .dx0         (dx0),
    .dxu         (dxu),
    .dxv         (dxv),
    .dy0         (dy0),
    .dyu         (dyu),
    .dyv         (dyv),
    .table_valid (cfg_valid[0]),
    .table_addr  (cfg_addr[0]),
    .table_data  (cfg_data[0])
  );

  drr_ray_setup u_setup (
    .clk            (clk),
    .reset_n        (west_reset_n),
    .render_start   (render_start),
    .grid           (grid),
    .wz             (wz),
    .x0             (x0),
    .xu             (xu),
    .xv             (xv),
    .y0             (y0),
    .yu             (yu),
    .yv             (yv),
    .dx0            (dx0),
    .dxu            (dxu),
    .dxv            (dxv),
    .dy0            (dy0),
    .dyu            (dyu),
    .dyv            (dyv),
    .ray_captured   (captured[0]),
    .ray_popped     (popped[0]),
    .ray_valid      (ray_valid[0]),
    .ray_data       (ray_data[0]),
    .render_busy    (render_busy),
    .drained        (drained),
    .rays_in_flight (rays_in_flight),
    .rays_issued    (rays_issued)
  );

  drr_loader #(
    .NUM_SLABS (NUM_SLABS)
  ) u_loader (
    .clk         (clk),
    .reset_n     (west_reset_n),
    .voxel_valid (voxel_valid),
    .voxel_index (voxel_index),
    .beat_data   (beat_data),
    .load_valid  (load_valid[0]),
    .load_addr   (load_addr[0]),
    .load_words  (loader_words),
    .load_idle   (load_idle)
  );

  drr_mbist #(
    .NUM_SLABS (NUM_SLABS)
  ) u_mbist (
    .clk           (clk),
    .reset_n       (west_reset_n),
    .start         (mbist_start),
    .mbist_active  (bist_active[0]),
    .busy          (mbist_busy),
    .bist_valid    (bist_valid[0]),
    .bist_write    (bist_write[0]),
    .bist_macro    (bist_macro[0]),
    .bist_addr     (bist_addr[0]),
    .bist_data     (bist_data[0]),
    .bist_clear    (bist_clear[0]),
    .report_marker (marker[0])
  );

  assign spine_reset_n[0] = rst_n;
  assign scan_chain[0] = scan_in;

  // SPINE AND SLABS
  for (genvar k = 0; k < NUM_SLABS; k++) begin : g_slab
    localparam int LOAD_OFFSET = WORD_BITS * (k * NUM_SLABS - k * (k - 1) / 2);
    localparam int LOAD_BITS = WORD_BITS * (NUM_SLABS - k);
    localparam int FLAG_OFFSET = 8 * k * (k + 2);
    localparam int FLAG_BITS = 16 * k + 24;

    logic [LOAD_BITS-1:0]   load_words_in;
    logic [FLAG_BITS-17:0]  flags_in;

    if (k == 0) begin : g_west_inputs
      assign load_words_in = loader_words;
      assign flags_in = '0;
    end
    else begin : g_spine_inputs
      assign load_words_in = load_bus[LOAD_OFFSET - 1 -: LOAD_BITS];
      assign flags_in = flag_bus[FLAG_OFFSET - 1 -: FLAG_BITS - 16];
    end

    drr_spine_stage #(
      .INDEX     (k),
      .NUM_SLABS (NUM_SLABS)
    ) u_spine (
      .clk                (clk),
      .reset_n_in         (spine_reset_n[k]),
      .reset_n_out        (spine_reset_n[k+1]),
      .slab_rst_n         (slab_rst_n[k]),
      .load_valid_in      (load_valid[k]),
      .load_addr_in       (load_addr[k]),
      .load_words_in      (load_words_in),
      .load_valid_out     (load_valid[k+1]),
      .load_addr_out      (load_addr[k+1]),
      .load_words_out     (load_bus[LOAD_OFFSET +: LOAD_BITS]),
      .cfg_valid_in       (cfg_valid[k]),
      .cfg_addr_in        (cfg_addr[k]),
      .cfg_data_in        (cfg_data[k]),
      .cfg_valid_out      (cfg_valid[k+1]),
      .cfg_addr_out       (cfg_addr[k+1]),
      .cfg_data_out       (cfg_data[k+1]),
      .bist_active_in     (bist_active[k]),
      .bist_valid_in      (bist_valid[k]),
      .bist_write_in      (bist_write[k]),
      .bist_macro_in      (bist_macro[k]),
      .bist_addr_in       (bist_addr[k]),
      .bist_data_in       (bist_data[k]),
      .bist_clear_in      (bist_clear[k]),
      .bist_active_out    (bist_active[k+1]),
      .bist_valid_out     (bist_valid[k+1]),
      .bist_write_out     (bist_write[k+1]),
      .bist_macro_out     (bist_macro[k+1]),
      .bist_addr_out      (bist_addr[k+1]),
      .bist_data_out      (bist_data[k+1]),
      .bist_clear_out     (bist_clear[k+1]),
      .bist_fail          (bist_fail[k]),
      .marker_in          (marker[k]),
      .flags_in           (flags_in),
      .marker_out         (marker[k+1]),
      .flags_out          (flag_bus[FLAG_OFFSET +: FLAG_BITS]),
      .message_valid_in   (message_valid[k]),
      .message_status_in  (message_status[k]),
      .message_data_in    (message_data[k]),
      .message_valid_out  (message_valid[k+1]),
      .message_status_out (message_status[k+1]),
      .message_data_out   (message_data[k+1]),
      .captured_in        (captured[k+1]),
      .popped_in          (popped[k+1]),
      .status_sent_in     (status_sent[k+1]),
      .report_sent_in     (report_sent[k+1]),
      .captured_out       (captured[k]),
      .popped_out         (popped[k]),
      .status_sent_out    (status_sent[k]),
      .report_sent_out    (report_sent[k])
    );

    drr_slab u_slab (
      .clk           (clk),
      .rst_n         (slab_rst_n[k]),
      .ray_in_valid  (ray_valid[k]),
      .ray_in_data   (ray_data[k]),
      .ray_out_valid (ray_valid[k+1]),
      .ray_out_data  (ray_data[k+1]),
      .ld_valid      (load_valid[k+1]),
      .ld_addr       (load_addr[k+1]),
      .ld_data       (load_bus[LOAD_OFFSET +: WORD_BITS]),
      .cfg_valid     (cfg_valid[k+1]),
      .cfg_addr      (cfg_addr[k+1]),
      .cfg_data      (cfg_data[k+1]),
      .bist_active   (bist_active[k+1]),
      .bist_valid    (bist_valid[k+1]),
      .bist_write    (bist_write[k+1]),
      .bist_macro    (bist_macro[k+1]),
      .bist_addr     (bist_addr[k+1]),
      .bist_data     (bist_data[k+1]),
      .bist_clear    (bist_clear[k+1]),
      .bist_fail     (bist_fail[k]),
      .scan_in       (scan_chain[k]),
      .scan_en       (scan_en),
      .scan_out      (scan_chain[k+1])
    );
  end

  assign scan_out = scan_chain[NUM_SLABS];

  // EAST END
  drr_reset_dist #(
    .STAGES (RESET_STAGES)
  ) u_east_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .reset_n   (east_reset_n),
    .port_open (east_port_open)
  );

  drr_path_scale u_path_scale (
    .clk           (clk),
    .reset_n       (east_reset_n),
    .spacing_valid (message_valid[NUM_SLABS] & !message_status[NUM_SLABS]),
    .spacing_data  (message_data[NUM_SLABS][47:0]),
    .ray_valid     (ray_valid[NUM_SLABS]),
    .ray_sum       (ray_data[NUM_SLABS][RAY_SUM_LSB +: SUM_BITS]),
    .ray_dx        (ray_data[NUM_SLABS][RAY_DX_LSB +: SLOPE_BITS]),
    .ray_dy        (ray_data[NUM_SLABS][RAY_DY_LSB +: SLOPE_BITS]),
    .ray_tag       (ray_data[NUM_SLABS][RAY_TAG_LSB +: TAG_BITS]),
    .result_valid  (result_valid),
    .result_tag    (result_tag),
    .result_scaled (result_scaled)
  );

  drr_result_fifo u_fifo (
    .clk       (clk),
    .reset_n   (east_reset_n),
    .push      (result_valid),
    .push_data ({result_tag, result_scaled}),
    .pop       (fifo_pop),
    .empty     (fifo_empty),
    .head_data (fifo_head)
  );

  drr_axis_tx #(
    .NUM_SLABS (NUM_SLABS)
  ) u_tx (
    .clk            (clk),
    .reset_n        (east_reset_n),
    .port_open      (east_port_open),
    .message_valid  (message_valid[NUM_SLABS]),
    .message_status (message_status[NUM_SLABS]),
    .message_data   (message_data[NUM_SLABS]),
    .report_marker  (marker[NUM_SLABS]),
    .report_flags   (flag_bus[FLAG_BUS_BITS-1 -: 16 * NUM_SLABS + 8]),
    .result_push    (result_valid),
    .fifo_empty     (fifo_empty),
    .fifo_head      (fifo_head),
    .fifo_pop       (fifo_pop),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .captured       (captured[NUM_SLABS]),
    .popped         (popped[NUM_SLABS]),
    .status_sent    (status_sent[NUM_SLABS]),
    .report_sent    (report_sent[NUM_SLABS])
  );

endmodule
