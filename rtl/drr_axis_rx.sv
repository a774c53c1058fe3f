// West input buffer and packet parser, which applies the acceptance rules to the beat at its head.
module drr_axis_rx
  import drr_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                port_open_next,
  input  logic                scan_en,

  input  logic [255:0]        s_axis_tdata,
  input  logic                s_axis_tvalid,
  input  logic                s_axis_tlast,
  output logic                s_axis_tready,

  // Acceptance conditions
  input  logic                drained,
  input  logic                render_busy,
  input  logic                mbist_busy,
  input  logic                load_idle,
  input  logic                status_sent,
  input  logic                report_sent,

  // Status sources
  input  logic                rays_in_flight,
  input  logic [15:0]         rays_issued,

  // Beats and commands taken in this cycle, for the spine lanes
  output logic [251:0]        head_data,
  output logic                voxel_take,
  output logic [12:0]         voxel_index,
  output logic                table_take,
  output logic                message_take,
  output logic [59:0]         command_word,

  // Registered commands
  output logic                write_valid,
  output logic [15:0]         write_addr,
  output logic [SETUP_POS_BITS-1:0] write_data,
  output logic                render_start,
  output logic                mbist_start
);

  localparam int DATA_BITS = 252;

  // INPUT BUFFER
  logic                 head_valid;
  logic [3:0]           head_kind;
  logic                 head_last;
  logic                 skid_valid;
  logic [3:0]           skid_kind;
  logic [DATA_BITS-1:0] skid_data;
  logic                 skid_last;
  logic                 take;
  logic                 head_held;
  logic                 skid_next;
  logic                 consume;
  logic                 head_clk;
  logic                 skid_clk;

  assign take = s_axis_tvalid & s_axis_tready;
  assign head_held = head_valid & !consume;
  assign skid_next = reset_n & (skid_valid | take) & (head_held | skid_valid & take);

  always_ff @(posedge clk) begin
    if (!reset_n)
      head_valid <= 1'b0;
    else
      head_valid <= head_held | skid_valid | take;
  end

  always_ff @(posedge clk) begin
    skid_valid <= skid_next;
  end

  // s_axis_tready leaves a flip-flop, which holds the room in the buffer qualified by every reset stage.
  always_ff @(posedge clk) begin
    s_axis_tready <= !skid_next & port_open_next;
  end

  drr_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (!head_held),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (skid_valid) begin
      head_kind <= skid_kind;
      head_data <= skid_data;
      head_last <= skid_last;
    end
    else begin
      head_kind <= s_axis_tdata[255:252];
      head_data <= s_axis_tdata[DATA_BITS-1:0];
      head_last <= s_axis_tlast;
    end
  end

  drr_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (take & (skid_valid | head_held)),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_kind <= s_axis_tdata[255:252];
    skid_data <= s_axis_tdata[DATA_BITS-1:0];
    skid_last <= s_axis_tlast;
  end

  // PARSER STATE
  logic        brick_open;
  logic [12:0] brick_beat;
  logic [7:0]  bricks_completed;
  logic        write_open;
  logic [7:0]  write_left;
  logic [15:0] write_address;
  logic        status_pending;
  logic        report_pending;
  logic [7:0]  error_flags;
  logic        head_abort;               // raised by the head beat before it is taken
  logic        head_frame;

  // HEAD DECODE
  logic [7:0]  opcode;
  logic [7:0]  count;
  logic [15:0] field;
  logic        is_vox_first;
  logic        is_vox;
  logic        is_header;
  logic        is_data;
  logic        is_write;
  logic        is_render;
  logic        is_mbist;
  logic        is_status;
  logic        is_unknown;
  logic        mapped;

  assign opcode = head_data[7:0];
  assign count = head_data[15:8];
  assign field = head_data[31:16];
  assign is_vox_first = head_kind == KIND_VOX_FIRST;
  assign is_vox = head_kind == KIND_VOX;
  assign is_header = head_kind == KIND_HEADER;
  assign is_data = head_kind == KIND_DATA;
  assign is_write = opcode == OP_WRITE;
  assign is_render = opcode == OP_RENDER;
  assign is_mbist = opcode == OP_MBIST;
  assign is_status = opcode == OP_STATUS;
  assign is_unknown = !(is_write | is_render | is_mbist | is_status);

  logic        table_hit;

  assign table_hit = write_address[15:CFG_ADDR_BITS] == REG_TABLE[15:CFG_ADDR_BITS];
  assign mapped = (write_address <= REG_SPACING) | ((write_address >= REG_X0) & (write_address <= REG_DYV)) | table_hit;

  // ACCEPTANCE RULES
  // A header or first voxel beat that finds a brick open, or a header that finds a write still open, first closes
  // them in a cycle of its own and is then judged against the rules like any other beat.
  logic preempt;
  logic header_allowed;
  logic allowed;

  assign preempt = head_valid & (brick_open & (is_header | is_vox_first) | write_open & is_header);

  always_comb begin
    header_allowed = 1'b1;
    if (is_write)
      header_allowed = drained;
    else if (is_render)
      header_allowed = !mbist_busy & load_idle & !render_busy;
    else if (is_mbist)
      header_allowed = drained & !mbist_busy & !report_pending & load_idle;
    else if (is_status)
      header_allowed = !status_pending;
  end

  always_comb begin
    allowed = 1'b1;
    if (is_vox_first)
      allowed = drained & !mbist_busy;
    else if (is_vox)
      allowed = !mbist_busy;
    else if (is_header)
      allowed = header_allowed;
  end

  assign consume = head_valid & !preempt & allowed;

  // ERRORS
  logic       expected_last;
  logic [7:0] beat_errors;
  logic       take_status;

  always_comb begin
    expected_last = 1'b0;
    if (is_vox)
      expected_last = brick_open & (brick_beat == 13'(BRICK_BEATS - 1));
    else if (is_header)
      expected_last = !(is_write & (count != 8'd0));
    else if (is_data)
      expected_last = write_open & (write_left == 8'd1);
  end

  always_comb begin
    beat_errors = '0;
    beat_errors[ERR_KIND] = !(is_vox_first | is_vox | is_header | is_data);
    beat_errors[ERR_OPCODE] = is_header & is_unknown;
    beat_errors[ERR_DATA] = is_data & !write_open;
    beat_errors[ERR_VOX] = is_vox & !brick_open;
    beat_errors[ERR_LAST] = head_last != expected_last;
    beat_errors[ERR_ADDR] = is_data & write_open & !mapped;
    beat_errors[ERR_ABORT] = head_abort;
    beat_errors[ERR_FRAME] = head_frame;
  end

  assign take_status = consume & is_header & is_status;

  // A status word reports the flags raised before its own header beat, which itself counts towards the next word.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_flags <= '0;
      head_abort <= 1'b0;
      head_frame <= 1'b0;
    end
    else if (consume) begin
      error_flags <= (take_status ? 8'd0 : error_flags) | beat_errors;
      head_abort <= 1'b0;
      head_frame <= 1'b0;
    end
    else if (preempt) begin
      head_abort <= head_abort | brick_open;
      head_frame <= head_frame | is_header & write_open;
    end
  end

  // BRICK AND WRITE STATE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      brick_open <= 1'b0;
      brick_beat <= '0;
      bricks_completed <= '0;
      write_open <= 1'b0;
      write_left <= '0;
      write_address <= '0;
      status_pending <= 1'b0;
      report_pending <= 1'b0;
    end
    else begin
      if (preempt) begin
        brick_open <= 1'b0;
        if (is_header)
          write_open <= 1'b0;
      end
      else if (consume) begin
        if (is_vox_first) begin
          brick_open <= 1'b1;
          brick_beat <= 13'd1;
        end
        if (is_vox & brick_open) begin
          brick_beat <= brick_beat + 13'd1;
          if (brick_beat == 13'(BRICK_BEATS - 1)) begin
            brick_open <= 1'b0;
            bricks_completed <= bricks_completed + 8'd1;
          end
        end
        if (is_header & is_write) begin
          write_open <= count != 8'd0;
          write_left <= count;
          write_address <= field;
        end
        if (is_data & write_open) begin
          write_open <= write_left != 8'd1;
          write_left <= write_left - 8'd1;
          write_address <= write_address + 16'd1;
        end
      end

      if (take_status)
        status_pending <= 1'b1;
      else if (status_sent)
        status_pending <= 1'b0;

      if (consume & is_header & is_mbist)
        report_pending <= 1'b1;
      else if (report_sent)
        report_pending <= 1'b0;
    end
  end

  // BEATS AND COMMANDS FOR THE SPINE
  // A table write, a spacing write and a status word each leave as one command word in the spine's voxel lanes,
  // because no voxel word leaves in the same cycle.
  logic        take_data;
  logic [51:0] status_payload;

  assign take_data = consume & is_data & write_open;
  assign voxel_take = consume & (is_vox_first | is_vox & brick_open);
  assign voxel_index = is_vox_first ? 13'd0 : brick_beat;
  assign table_take = take_data & table_hit;
  assign message_take = take_status | take_data & (write_address == REG_SPACING);
  assign status_payload = {field, error_flags, mbist_busy, render_busy, brick_open, rays_in_flight, bricks_completed,
                           rays_issued};

  always_comb begin
    if (is_header)
      command_word = {7'd0, 1'b1, status_payload};
    else if (table_hit)
      command_word = {39'd0, write_address[CFG_ADDR_BITS-1:0], head_data[TABLE_BITS-1:0]};
    else
      command_word = {12'd0, head_data[47:0]};
  end

  // REGISTERED COMMANDS
  logic write_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
      render_start <= 1'b0;
      mbist_start <= 1'b0;
    end
    else begin
      write_valid <= take_data;
      render_start <= consume & is_header & is_render;
      mbist_start <= consume & is_header & is_mbist;
    end
  end

  drr_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (take_data | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!reset_n) begin
      write_addr <= '0;
      write_data <= '0;
    end
    else begin
      write_addr <= write_address;
      write_data <= head_data[SETUP_POS_BITS-1:0];
    end
  end

endmodule
