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

  // Spine stage k holds voxels 4k to 4N of the column, 48(N-k)+12 lane bits, packed one stage after the other.
  localparam int SLAB_BITS = SLAB_SLICES * VOXEL_BITS;
  localparam int LANE_BUS_BITS = SLAB_BITS * NUM_SLABS * (NUM_SLABS + 1) / 2 + VOXEL_BITS * NUM_SLABS;
  localparam int RESULT_BITS = SUM_BITS + LENGTH_BITS - 11;

  // WEST END SIGNALS
  logic [4:0]                       west_reset_n;       // rx, config, setup, loader, mbist
  logic                             west_port_open_next;
  logic [251:0]                     head_data;
  logic                             voxel_take;
  logic [12:0]                      voxel_index;
  logic [59:0]                      command_word;
  logic                             write_valid;
  logic [15:0]                      write_addr;
  logic [SETUP_POS_BITS-1:0]        write_data;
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
  logic [SLAB_BITS*NUM_SLABS+VOXEL_BITS-1:0] loader_lanes;

  // SPINE, index k is the input of stage k
  logic                             spine_reset_n [NUM_SLABS+1];
  logic                             load_valid [NUM_SLABS+1];
  logic [2*COLUMN_BITS-1:0]         load_addr [NUM_SLABS+1];
  logic                             table_valid [NUM_SLABS+1];
  logic                             message_valid [NUM_SLABS+1];
  logic [LANE_BUS_BITS-1:0]         lane_bus;
  logic                             bist_active [NUM_SLABS+1];
  logic                             bist_valid [NUM_SLABS+1];
  logic                             bist_write [NUM_SLABS+1];
  logic [1:0]                       bist_macro [NUM_SLABS+1];
  logic [7:0]                       bist_addr [NUM_SLABS+1];
  logic                             bist_data [NUM_SLABS+1];
  logic                             bist_clear [NUM_SLABS+1];
  logic                             slot_valid [NUM_SLABS+1];
  logic [2:0]                       slot_index [NUM_SLABS+1];
  logic [15:0]                      slot_flags [NUM_SLABS+1];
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
  logic [2:0]                       east_reset_n;       // path scale, fifo, tx
  logic                             east_port_open_next;
  logic [52:0]                      message_word;       // status flag above the status payload or spacings
  logic                             result_valid;
  logic [TAG_BITS-1:0]              result_tag;
  logic [RESULT_BITS-1:0]           result_scaled;
  logic                             result_steep;
  logic                             fifo_pop;
  logic                             fifo_empty;
  logic [TAG_BITS+RESULT_BITS:0]    fifo_head;          // steep flag above tag and scaled sum

  // WEST END
  drr_reset_dist #(
    .STAGES (RESET_STAGES),
    .COPIES (5)
  ) u_west_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .reset_n        (west_reset_n),
    .port_open_next (west_port_open_next)
  );

  drr_axis_rx u_rx (
    .clk            (clk),
    .reset_n        (west_reset_n[0]),
    .port_open_next (west_port_open_next),
    .scan_en        (scan_en),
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
    .head_data      (head_data),
    .voxel_take     (voxel_take),
    .voxel_index    (voxel_index),
    .table_take     (table_valid[0]),
    .message_take   (message_valid[0]),
    .command_word   (command_word),
    .write_valid    (write_valid),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .render_start   (render_start),
    .mbist_start    (mbist_start)
  );

  drr_config u_config (
    .clk         (clk),
    .reset_n     (west_reset_n[1]),
    .scan_en     (scan_en),
    .write_valid (write_valid),
    .write_addr  (write_addr),
    .write_data  (write_data),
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
    .dyv         (dyv)
  );

  drr_ray_setup u_setup (
    .clk            (clk),
    .reset_n        (west_reset_n[2]),
    .scan_en        (scan_en),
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
    .clk          (clk),
    .reset_n      (west_reset_n[3]),
    .scan_en      (scan_en),
    .head_data    (head_data),
    .voxel_take   (voxel_take),
    .voxel_index  (voxel_index),
    .command_word (command_word),
    .load_valid   (load_valid[0]),
    .load_addr    (load_addr[0]),
    .lanes        (loader_lanes),
    .load_idle    (load_idle)
  );

  drr_mbist #(
    .NUM_SLABS (NUM_SLABS)
  ) u_mbist (
    .clk          (clk),
    .reset_n      (west_reset_n[4]),
    .start        (mbist_start),
    .mbist_active (bist_active[0]),
    .busy         (mbist_busy),
    .bist_valid   (bist_valid[0]),
    .bist_write   (bist_write[0]),
    .bist_macro   (bist_macro[0]),
    .bist_addr    (bist_addr[0]),
    .bist_data    (bist_data[0]),
    .bist_clear   (bist_clear[0]),
    .slot_valid   (slot_valid[0]),
    .slot_index   (slot_index[0])
  );

  assign slot_flags[0] = '0;
  assign spine_reset_n[0] = rst_n;
  assign scan_chain[0] = scan_in;

  // SPINE AND SLABS
  for (genvar k = 0; k < NUM_SLABS; k++) begin : g_slab
    localparam int LANE_OFFSET = SLAB_BITS * (k * NUM_SLABS - k * (k - 1) / 2) + VOXEL_BITS * k;
    localparam int LANE_BITS = SLAB_BITS * (NUM_SLABS - k) + VOXEL_BITS;

    logic [LANE_BITS-1:0] lanes_in;

    if (k == 0) begin : g_west_lanes
      assign lanes_in = loader_lanes;
    end
    else begin : g_spine_lanes
      assign lanes_in = lane_bus[LANE_OFFSET - 1 -: LANE_BITS];
    end

    drr_spine_stage #(
      .INDEX     (k),
      .NUM_SLABS (NUM_SLABS)
    ) u_spine (
      .clk               (clk),
      .scan_en           (scan_en),
      .reset_n_in        (spine_reset_n[k]),
      .reset_n_out       (spine_reset_n[k+1]),
      .slab_rst_n        (slab_rst_n[k]),
      .load_valid_in     (load_valid[k]),
      .load_addr_in      (load_addr[k]),
      .lanes_in          (lanes_in),
      .table_valid_in    (table_valid[k]),
      .message_valid_in  (message_valid[k]),
      .load_valid_out    (load_valid[k+1]),
      .load_addr_out     (load_addr[k+1]),
      .lanes_out         (lane_bus[LANE_OFFSET +: LANE_BITS]),
      .table_valid_out   (table_valid[k+1]),
      .message_valid_out (message_valid[k+1]),
      .bist_active_in    (bist_active[k]),
      .bist_valid_in     (bist_valid[k]),
      .bist_write_in     (bist_write[k]),
      .bist_macro_in     (bist_macro[k]),
      .bist_addr_in      (bist_addr[k]),
      .bist_data_in      (bist_data[k]),
      .bist_clear_in     (bist_clear[k]),
      .bist_active_out   (bist_active[k+1]),
      .bist_valid_out    (bist_valid[k+1]),
      .bist_write_out    (bist_write[k+1]),
      .bist_macro_out    (bist_macro[k+1]),
      .bist_addr_out     (bist_addr[k+1]),
      .bist_data_out     (bist_data[k+1]),
      .bist_clear_out    (bist_clear[k+1]),
      .bist_fail         (bist_fail[k]),
      .slot_valid_in     (slot_valid[k]),
      .slot_index_in     (slot_index[k]),
      .slot_flags_in     (slot_flags[k]),
      .slot_valid_out    (slot_valid[k+1]),
      .slot_index_out    (slot_index[k+1]),
      .slot_flags_out    (slot_flags[k+1]),
      .captured_in       (captured[k+1]),
      .popped_in         (popped[k+1]),
      .status_sent_in    (status_sent[k+1]),
      .report_sent_in    (report_sent[k+1]),
      .captured_out      (captured[k]),
      .popped_out        (popped[k]),
      .status_sent_out   (status_sent[k]),
      .report_sent_out   (report_sent[k])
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
      .ld_data       (lane_bus[LANE_OFFSET +: WORD_BITS]),
      .cfg_valid     (table_valid[k+1]),
      .cfg_addr      (lane_bus[LANE_OFFSET + TABLE_BITS +: CFG_ADDR_BITS]),
      .cfg_data      (lane_bus[LANE_OFFSET +: TABLE_BITS]),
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
  // The east chain samples rst_n itself, so that the east port closes at the first edge that samples it low. The
  // rst_n net therefore reaches both ends within one cycle, from its pin at the middle of the south edge.
  drr_reset_dist #(
    .STAGES (RESET_STAGES),
    .COPIES (3)
  ) u_east_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .reset_n        (east_reset_n),
    .port_open_next (east_port_open_next)
  );

  // The last slab's voxel lanes carry the command word east.
  assign message_word = lane_bus[LANE_BUS_BITS - WORD_BITS +: 53];

  drr_path_scale u_path_scale (
    .clk           (clk),
    .reset_n       (east_reset_n[0]),
    .scan_en       (scan_en),
    .spacing_valid (message_valid[NUM_SLABS] & !message_word[52]),
    .spacing_data  (message_word[47:0]),
    .ray_valid     (ray_valid[NUM_SLABS]),
    .ray_sum       (ray_data[NUM_SLABS][RAY_SUM_LSB +: SUM_BITS]),
    .ray_dx        (ray_data[NUM_SLABS][RAY_DX_LSB +: SLOPE_BITS]),
    .ray_dy        (ray_data[NUM_SLABS][RAY_DY_LSB +: SLOPE_BITS]),
    .ray_tag       (ray_data[NUM_SLABS][RAY_TAG_LSB +: TAG_BITS]),
    .result_valid  (result_valid),
    .result_tag    (result_tag),
    .result_scaled (result_scaled),
    .result_steep  (result_steep)
  );

  drr_result_fifo #(
    .WIDTH (TAG_BITS + RESULT_BITS + 1)
  ) u_fifo (
    .clk       (clk),
    .reset_n   (east_reset_n[1]),
    .scan_en   (scan_en),
    .push      (result_valid),
    .push_data ({result_steep, result_tag, result_scaled}),
    .pop       (fifo_pop),
    .empty     (fifo_empty),
    .head_data (fifo_head)
  );

  drr_axis_tx #(
    .NUM_SLABS (NUM_SLABS)
  ) u_tx (
    .clk            (clk),
    .reset_n        (east_reset_n[2]),
    .port_open_next (east_port_open_next),
    .scan_en        (scan_en),
    .status_valid   (message_valid[NUM_SLABS] & message_word[52]),
    .status_payload (message_word[51:0]),
    .slot_valid     (slot_valid[NUM_SLABS]),
    .slot_index     (slot_index[NUM_SLABS]),
    .slot_flags     (slot_flags[NUM_SLABS]),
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
