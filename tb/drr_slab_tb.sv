`timescale 1ns / 1ps

module drr_slab_tb;
  import drr_pkg::*;

  localparam int SLAB_LATENCY = 17;
  localparam int LATENCY_LIMIT = 18;
  localparam int PACKET_SPACING = 4;
  localparam int LOAD_SETTLE = 8;             // cycles from the last load write to the next packet
  localparam int LOAD_SPACING = 2;
  localparam int RESET_STAGES = 1;            // rst_n is registered at the pin
  localparam int FLAG_LATENCY = 5;            // read command at the pins to bist_fail
  localparam int CLEAR_LATENCY = 2;           // bist_clear at the pins to bist_fail at 0
  localparam int FLAG_LATENCY_LIMIT = 12;
  localparam int BIST_SETTLE = 8;             // bist_active stays high this long after the last command
  localparam int ERROR_LIMIT = 10;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int COLUMNS = 1 << (2 * COLUMN_BITS);
  localparam int LAST_CELL = (1 << COLUMN_BITS) - 2;
  localparam int CELL = 1 << POS_FRAC;
  localparam int SLOPE_ONE = 1 << POS_FRAC;
  localparam int POS_HALF = 1 << (POS_BITS - 1);
  localparam int SLOPE_HALF = 1 << (SLOPE_BITS - 1);
  localparam int SUM_MAX = (1 << SUM_BITS) - 1;
  localparam int FLAGS = 4 * 4;

  typedef logic [RAY_W-1:0] packet_t;

  typedef struct {
    int number;
    int sent;
    packet_t packet;
    packet_t expected;
  } pending_t;

  typedef struct {
    int issued;
    int due;
    bit clear;
    logic [FLAGS-1:0] mask;
  } flag_event_t;

  // CLOCK
  real period_ns;
  logic clk;
  int cycle;

  initial begin
    period_ns = 0.8888;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // DEVICE UNDER TEST
  logic rst_n;
  logic ray_in_valid;
  packet_t ray_in_data;
  logic ray_out_valid;
  packet_t ray_out_data;
  logic ld_valid;
  logic [2*COLUMN_BITS-1:0] ld_addr;
  logic [WORD_BITS-1:0] ld_data;
  logic cfg_valid;
  logic [CFG_ADDR_BITS-1:0] cfg_addr;
  logic [TABLE_BITS-1:0] cfg_data;
  logic bist_active;
  logic bist_valid;
  logic bist_write;
  logic [1:0] bist_macro;
  logic [7:0] bist_addr;
  logic bist_data;
  logic bist_clear;
  logic [FLAGS-1:0] bist_fail;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic scan_en;

  drr_slab dut (
    .clk(clk),
    .rst_n(rst_n),
    .ray_in_valid(ray_in_valid),
    .ray_in_data(ray_in_data),
    .ray_out_valid(ray_out_valid),
    .ray_out_data(ray_out_data),
    .ld_valid(ld_valid),
    .ld_addr(ld_addr),
    .ld_data(ld_data),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .bist_active(bist_active),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_macro(bist_macro),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en)
  );

  // REFERENCE MODEL
  class slab_model;
    logic [MACRO_BITS-1:0] memory [COLUMNS];    // by column {y, x}
    logic [TABLE_BITS-1:0] table_base [TABLE_SEGMENTS];
    logic [TABLE_BITS-1:0] table_slope [TABLE_SEGMENTS];
    logic [FLAGS-1:0] faulty;                   // macros whose bit 63 reads as 1, by flag index

    function new();
      foreach (memory[c])
        memory[c] = 'x;
      faulty = '0;
      clear_table();
    endfunction

    static function int field(input packet_t packet, input int lsb, input int width);
      return int'((packet >> lsb) & ((RAY_W'(1) << width) - 1));
    endfunction

    static function int field_signed(input packet_t packet, input int lsb, input int width);
      int value;
      value = field(packet, lsb, width);
      if (value >= (1 << (width - 1)))
        value -= 1 << width;
      return value;
    endfunction

    static function packet_t make_packet(input int tag, input int x, input int y, input int dx, input int dy,
                                         input int wz, input int sum);
      packet_t packet;
      packet = '0;
      packet[RAY_TAG_LSB +: TAG_BITS] = TAG_BITS'(tag);
      packet[RAY_X_LSB +: POS_BITS] = POS_BITS'(x);
      packet[RAY_Y_LSB +: POS_BITS] = POS_BITS'(y);
      packet[RAY_DX_LSB +: SLOPE_BITS] = SLOPE_BITS'(dx);
      packet[RAY_DY_LSB +: SLOPE_BITS] = SLOPE_BITS'(dy);
      packet[RAY_WZ_LSB +: WZ_BITS] = WZ_BITS'(wz);
      packet[RAY_SUM_LSB +: SUM_BITS] = SUM_BITS'(sum);
      return packet;
    endfunction

    static function packet_t with_sum(input packet_t packet, input int sum);
      packet_t result;
      result = packet;
      result[RAY_SUM_LSB +: SUM_BITS] = SUM_BITS'(sum);
      return result;
    endfunction

    static function logic [VOXEL_BITS-1:0] lerp(input logic [VOXEL_BITS-1:0] a, input logic [VOXEL_BITS-1:0] b,
                                                input logic [7:0] w);
      int step;
      step = (int'(w) * (int'(b) - int'(a))) >>> 8;
      return VOXEL_BITS'(int'(a) + step);
    endfunction

    // column {y, x} of macro m, word address a in bank b
    static function int bank_column(input int bank, input int macro, input int address);
      int y;
      int x;
      y = (macro << 4) | (((address >> 5) & 7) << 1) | ((bank >> 1) & 1);
      x = ((address & 31) << 1) | (bank & 1);
      return (y << COLUMN_BITS) | x;
    endfunction

    function void clear_table();
      foreach (table_base[segment]) begin
        table_base[segment] = '0;
        table_slope[segment] = '0;
      end
    endfunction

    function void write_table(input logic [CFG_ADDR_BITS-1:0] address, input logic [TABLE_BITS-1:0] value);
      if (address[0])
        table_slope[address[CFG_ADDR_BITS-1:1]] = value;
      else
        table_base[address[CFG_ADDR_BITS-1:1]] = value;
    endfunction

    function void load(input int column, input logic [WORD_BITS-1:0] data);
      memory[column] = {{(MACRO_BITS - WORD_BITS){1'b0}}, data};
    endfunction

    function void bist_write(input int macro, input int address, input bit data);
      for (int bank = 0; bank < 4; bank++)
        memory[bank_column(bank, macro, address)] = {MACRO_BITS{data}};
    endfunction

    function logic [FLAGS-1:0] read_mismatch(input int macro, input int address, input bit data);
      logic [FLAGS-1:0] mask;
      logic [MACRO_BITS-1:0] word;
      mask = '0;
      for (int bank = 0; bank < 4; bank++) begin
        word = memory[bank_column(bank, macro, address)];
        if (faulty[4*bank + macro])
          word[MACRO_BITS-1] = 1'b1;
        if (word !== {MACRO_BITS{data}})
          mask[4*bank + macro] = 1'b1;
      end
      return mask;
    endfunction

    function int attenuation(input logic [VOXEL_BITS-1:0] ct);
      logic [3:0] segment;
      segment = ct[VOXEL_BITS-1 -: 4];
      return int'(table_base[segment]) + ((int'(table_slope[segment]) * int'(ct[7:0])) >> 8);
    endfunction

    function int sample_contribution(input int xs, input int ys, input int j, input int wz);
      int xi;
      int yi;
      int corner;
      logic [VOXEL_BITS-1:0] pz [4];
      xi = xs >>> POS_FRAC;
      yi = ys >>> POS_FRAC;
      if (xi < 0 || xi > LAST_CELL || yi < 0 || yi > LAST_CELL)
        return 0;

      // z passes, corners c00, c10, c01, c11
      for (int k = 0; k < 4; k++) begin
        corner = (yi + k / 2) * (1 << COLUMN_BITS) + xi + k % 2;
        pz[k] = lerp(memory[corner][VOXEL_BITS*j +: VOXEL_BITS], memory[corner][VOXEL_BITS*(j+1) +: VOXEL_BITS],
                     8'(wz));
      end

      return attenuation(lerp(lerp(pz[0], pz[1], 8'(xs >>> 4)), lerp(pz[2], pz[3], 8'(xs >>> 4)), 8'(ys >>> 4)));
    endfunction

    function packet_t process(input packet_t packet);
      int x;
      int y;
      int dx;
      int dy;
      int wz;
      longint total;
      packet_t result;
      x = field_signed(packet, RAY_X_LSB, POS_BITS);
      y = field_signed(packet, RAY_Y_LSB, POS_BITS);
      dx = field_signed(packet, RAY_DX_LSB, SLOPE_BITS);
      dy = field_signed(packet, RAY_DY_LSB, SLOPE_BITS);
      wz = field(packet, RAY_WZ_LSB, WZ_BITS);
      total = longint'(field(packet, RAY_SUM_LSB, SUM_BITS));
      for (int j = 0; j < SLAB_SLICES; j++)
        total += longint'(sample_contribution(x + j * dx, y + j * dy, j, wz));
      if (total > longint'(SUM_MAX))
        total = longint'(SUM_MAX);
      result = packet;
      result[RAY_SUM_LSB +: SUM_BITS] = SUM_BITS'(total);
      result[RAY_X_LSB +: POS_BITS] = POS_BITS'(x + SLAB_SLICES * dx);
      result[RAY_Y_LSB +: POS_BITS] = POS_BITS'(y + SLAB_SLICES * dy);
      return result;
    endfunction

    function int contributions(input packet_t packet);
      return field(process(with_sum(packet, 0)), RAY_SUM_LSB, SUM_BITS);
    endfunction
  endclass

  // RANDOM VALUES
  class draw;
    static function int range(input int low, input int high);
      return low + int'($urandom_range(high - low));
    endfunction

    static function logic [WORD_BITS-1:0] word();
      return WORD_BITS'({$urandom, $urandom});
    endfunction

    static function int position(input int low_cell, input int high_cell);
      return range(low_cell, high_cell) * CELL + range(0, CELL - 1);
    endfunction

    static function int sum();
      case ($urandom_range(9))
        0: return SUM_MAX - range(0, 300000);
        1: return range(0, SUM_MAX);
        default: return range(0, 1 << 22);
      endcase
    endfunction

    static function int edge_position();
      case ($urandom_range(7))
        0: return range(-3 * CELL, 3 * CELL);
        1: return range((LAST_CELL - 2) * CELL, (LAST_CELL + 4) * CELL);
        2: return -1;
        3: return (LAST_CELL + 1) * CELL - 1;
        4: return (LAST_CELL + 1) * CELL;
        5: return range(-POS_HALF, POS_HALF - 1);
        default: return position(0, LAST_CELL);
      endcase
    endfunction

    static function int edge_slope();
      case ($urandom_range(4))
        0: return 0;
        1: return range(-8, 8);
        2: return ($urandom_range(1) == 1) ? SLOPE_ONE : -SLOPE_ONE;
        default: return range(-SLOPE_ONE, SLOPE_ONE);
      endcase
    endfunction

    static function packet_t cell_packet(input int xi, input int yi);
      return slab_model::make_packet($urandom, xi * CELL + range(0, CELL - 1), yi * CELL + range(0, CELL - 1), 0, 0,
                                     $urandom_range(255), sum());
    endfunction

    static function packet_t workload_packet();
      return slab_model::make_packet($urandom, position(-8, LAST_CELL + 9), position(-8, LAST_CELL + 9),
                                     range(-SLOPE_ONE, SLOPE_ONE), range(-SLOPE_ONE, SLOPE_ONE), $urandom_range(255),
                                     sum());
    endfunction

    static function packet_t inside_packet();
      return slab_model::make_packet($urandom, position(0, LAST_CELL - 3), position(0, LAST_CELL - 3),
                                     range(0, SLOPE_ONE / 2), range(0, SLOPE_ONE / 2), $urandom_range(255), sum());
    endfunction

    static function packet_t edge_packet();
      return slab_model::make_packet($urandom, edge_position(), edge_position(), edge_slope(), edge_slope(),
                                     $urandom_range(255), sum());
    endfunction

    static function packet_t free_packet();
      return slab_model::make_packet($urandom, range(-POS_HALF, POS_HALF - 1), range(-POS_HALF, POS_HALF - 1),
                                     range(-SLOPE_HALF, SLOPE_HALF - 1), range(-SLOPE_HALF, SLOPE_HALF - 1),
                                     $urandom_range(255), $urandom_range(SUM_MAX));
    endfunction

    static function packet_t packet_of_kind(input int kind);
      case (kind)
        0: return workload_packet();
        1: return inside_packet();
        2: return edge_packet();
        3: return free_packet();
        default: begin
          case ($urandom_range(9))
            0, 1, 2: return inside_packet();
            3, 4: return edge_packet();
            5: return free_packet();
            default: return workload_packet();
          endcase
        end
      endcase
    endfunction
  endclass

  slab_model model = new();
  pending_t pending [$];
  flag_event_t flag_events [$];
  logic [FLAGS-1:0] expected_fail;

  string test;
  int errors;
  bit checking;
  int latency_max;
  int reset_start;
  bit reset_settled;
  int packets_sent;
  int packets_received;
  int packets_dropped;
  int first_output;
  int last_output;
  int last_packet_cycle;
  int last_load_cycle;
  int last_ld_cycle;
  int last_cfg_cycle;
  int last_read_cycle;
  int bist_fall_cycle;

  // REPORTING
  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR cycle %0d, run %s: %s", cycle, test, message);
    if (errors == ERROR_LIMIT) begin
      $display("BENCH FAIL (%0d errors, stopped)", errors);
      $error("slab output differs from the reference");
      $finish;
    end
  endfunction

  function automatic void bench_fault(input string message);
    $display("BENCH FAIL bench sequencing: %s (cycle %0d)", message, cycle);
    $error("bench sequencing fault");
    $finish;
  endfunction

  function automatic string describe(input packet_t packet);
    return $sformatf("tag %04h x %05h y %05h dx %04h dy %04h wz %02h sum %06h",
                     packet[RAY_TAG_LSB +: TAG_BITS], packet[RAY_X_LSB +: POS_BITS],
                     packet[RAY_Y_LSB +: POS_BITS], packet[RAY_DX_LSB +: SLOPE_BITS],
                     packet[RAY_DY_LSB +: SLOPE_BITS], packet[RAY_WZ_LSB +: WZ_BITS],
                     packet[RAY_SUM_LSB +: SUM_BITS]);
  endfunction

  function automatic bit packets_in_flight();
    foreach (pending[i])
      if (pending[i].sent > reset_start)
        return 1'b1;
    return 1'b0;
  endfunction

  // OUTPUT CHECKS
  function automatic void compare_packet(input pending_t entry);
    if (ray_out_data !== entry.expected)
      fail($sformatf("packet %0d sent in cycle %0d:\n  sent     %s\n  expected %s\n  got      %s",
                     entry.number, entry.sent, describe(entry.packet), describe(entry.expected),
                     describe(ray_out_data)));
  endfunction

  function automatic void accept_output(input pending_t entry);
    int observed;
    observed = cycle - entry.sent;
    if (observed != SLAB_LATENCY)
      fail($sformatf("packet %0d sent in cycle %0d left after %0d cycles, not %0d", entry.number, entry.sent,
                     observed, SLAB_LATENCY));
    if (observed > latency_max)
      latency_max = observed;
    compare_packet(entry);
    if (packets_received == 0)
      first_output = cycle;
    last_output = cycle;
    packets_received++;
  endfunction

  // Registers take their reset values from the second edge that samples rst_n low.
  function automatic void check_flags();
    if (!reset_settled && cycle == reset_start + 1 + RESET_STAGES) begin
      expected_fail = '0;
      for (int i = flag_events.size() - 1; i >= 0; i--)
        if (flag_events[i].issued <= reset_start)
          flag_events.delete(i);
    end

    // a clear and a mismatch that meet leave the mismatch recorded
    for (int i = 0; i < flag_events.size(); i++)
      if (flag_events[i].due == cycle && flag_events[i].clear)
        expected_fail = '0;
    for (int i = 0; i < flag_events.size(); ) begin
      if (flag_events[i].due == cycle) begin
        expected_fail |= flag_events[i].mask;
        flag_events.delete(i);
      end else begin
        i++;
      end
    end

    if (bist_fail !== expected_fail)
      fail($sformatf("bist_fail is %04h, expected %04h", bist_fail, expected_fail));
  endfunction

  function automatic void check_rays();
    pending_t entry;
    if (!reset_settled && cycle == reset_start + 1 + RESET_STAGES) begin
      for (int i = pending.size() - 1; i >= 0; i--)
        if (pending[i].sent <= reset_start) begin
          pending.delete(i);
          packets_dropped++;
        end
      reset_settled = 1'b1;
    end

    if (ray_out_valid !== 1'b0 && ray_out_valid !== 1'b1) begin
      fail("ray_out_valid is unknown");
    end else if (ray_out_valid) begin
      if (pending.size() == 0)
        fail("ray_out_valid with no packet due");
      else
        accept_output(pending.pop_front());
    end else if (pending.size() > 0 && cycle - pending[0].sent >= SLAB_LATENCY) begin
      entry = pending.pop_front();
      fail($sformatf("packet %0d sent in cycle %0d did not leave after %0d cycles", entry.number, entry.sent,
                     SLAB_LATENCY));
    end
  endfunction

  // INPUT MONITOR
  // The reference takes every input at the edge that ends its cycle, as the slab's pin registers do.
  always @(posedge clk) begin
    logic [FLAGS-1:0] mask;
    if (rst_n === 1'b0)
      model.clear_table();

    if (ray_in_valid === 1'b1) begin
      pending.push_back('{packets_sent, cycle, ray_in_data, model.process(ray_in_data)});
      packets_sent++;
    end

    if (ld_valid === 1'b1 && bist_active === 1'b0)
      model.load(int'(ld_addr), ld_data);

    if (cfg_valid === 1'b1)
      model.write_table(cfg_addr, cfg_data);

    if (bist_valid === 1'b1) begin
      if (bist_write) begin
        model.bist_write(int'(bist_macro), int'(bist_addr), bist_data);
      end else begin
        mask = model.read_mismatch(int'(bist_macro), int'(bist_addr), bist_data);
        if (mask != '0)
          flag_events.push_back('{cycle, cycle + FLAG_LATENCY, 1'b0, mask});
      end
    end

    if (bist_clear === 1'b1)
      flag_events.push_back('{cycle, cycle + CLEAR_LATENCY, 1'b1, '0});
  end

  // OUTPUT CHECKER
  always @(negedge clk) begin
    if (checking) begin
      check_flags();
      check_rays();
    end
  end

  always @(posedge clk) begin
    if (cycle == WATCHDOG_CYCLES) begin
      $display("BENCH FAIL watchdog: run %s still going after %0d cycles", test, cycle);
      $error("watchdog");
      $finish;
    end
  end

  // DRIVING
  task automatic tick();
    @(negedge clk);
    ray_in_valid = 1'b0;
    ld_valid = 1'b0;
    cfg_valid = 1'b0;
    bist_valid = 1'b0;
    bist_clear = 1'b0;
  endtask

  // Idle buses carry random values from the edge on, so the slab must qualify every bus by its valid.
  always @(posedge clk) begin
    if (ray_in_valid !== 1'b1)
      ray_in_data <= RAY_W'({$urandom, $urandom, $urandom, $urandom});
    if (ld_valid !== 1'b1) begin
      ld_addr <= 12'($urandom);
      ld_data <= draw::word();
    end
    if (cfg_valid !== 1'b1) begin
      cfg_addr <= 5'($urandom);
      cfg_data <= 16'($urandom);
    end
    if (bist_valid !== 1'b1) begin
      bist_write <= 1'($urandom);
      bist_macro <= 2'($urandom);
      bist_addr <= 8'($urandom);
      bist_data <= 1'($urandom);
    end
    scan_in <= 8'($urandom);
  end

  task automatic idle(input int cycles);
    repeat (cycles) tick();
  endtask

  task automatic drain();
    while (packets_in_flight())
      tick();
    tick();
  endtask

  task automatic send_packet(input packet_t packet);
    if (cycle - last_packet_cycle < PACKET_SPACING)
      bench_fault("packets closer than four cycles");
    if (cycle - last_load_cycle < LOAD_SETTLE || cycle <= last_cfg_cycle || bist_active
        || cycle <= bist_fall_cycle)
      bench_fault("packet too close to a load, table write or BIST session");
    ray_in_valid = 1'b1;
    ray_in_data = packet;
    last_packet_cycle = cycle;
  endtask

  task automatic send_packets(input int count, input int kind);
    for (int n = 0; n < count; n++) begin
      send_packet(draw::packet_of_kind(kind));
      idle(PACKET_SPACING);
    end
  endtask

  task automatic load_word(input int column, input logic [WORD_BITS-1:0] data);
    if (packets_in_flight())
      bench_fault("load while packets are in flight");
    if (cycle - last_ld_cycle < LOAD_SPACING)
      bench_fault("loads closer than two cycles");
    last_ld_cycle = cycle;
    ld_valid = 1'b1;
    ld_addr = 12'(column);
    ld_data = data;
    if (!bist_active)
      last_load_cycle = cycle;
  endtask

  // Loads go in y-major order as the loader sends them, or in a shuffled order.
  task automatic load_brick(input bit shuffled, input int gap);
    int order [COLUMNS];
    int swap;
    int other;
    for (int c = 0; c < COLUMNS; c++)
      order[c] = c;
    if (shuffled)
      for (int c = COLUMNS - 1; c > 0; c--) begin
        other = draw::range(0, c);
        swap = order[c];
        order[c] = order[other];
        order[other] = swap;
      end
    for (int c = 0; c < COLUMNS; c++) begin
      load_word(order[c], draw::word());
      idle(gap);
    end
  endtask

  task automatic write_table(input int segment, input bit select, input logic [TABLE_BITS-1:0] value);
    if (packets_in_flight())
      bench_fault("table write while packets are in flight");
    cfg_valid = 1'b1;
    cfg_addr = {4'(segment), select};
    cfg_data = value;
    last_cfg_cycle = cycle;
  endtask

  task automatic random_table(input int low, input int high);
    for (int address = 0; address < 2 * TABLE_SEGMENTS; address++) begin
      write_table(address >> 1, address[0], TABLE_BITS'(draw::range(low, high)));
      tick();
    end
  endtask

  // BIST
  task automatic bist_begin();
    if (packets_in_flight())
      bench_fault("BIST while packets are in flight");
    bist_active = 1'b1;
    idle(2);
  endtask

  task automatic bist_end();
    idle(BIST_SETTLE);
    bist_active = 1'b0;
    bist_fall_cycle = cycle;
    tick();
  endtask

  task automatic bist_command(input bit write, input int macro, input int address, input bit data);
    if (!bist_active)
      bench_fault("BIST command without bist_active");
    bist_valid = 1'b1;
    bist_write = write;
    bist_macro = 2'(macro);
    bist_addr = 8'(address);
    bist_data = data;
    if (!write)
      last_read_cycle = cycle;
  endtask

  task automatic bist_clear_now();
    bist_clear = 1'b1;
  endtask

  task automatic bist_clear_flags();
    while (flag_events.size() > 0 || cycle - last_read_cycle <= FLAG_LATENCY_LIMIT)
      tick();
    bist_clear_now();
    tick();
    while (flag_events.size() > 0)
      tick();
  endtask

  // The clear reaches bist_fail offset cycles after the read's mismatch does.
  task automatic clear_against_read(input int offset, input int macro, input int address, input bit data);
    int distance;
    distance = FLAG_LATENCY + offset - CLEAR_LATENCY;
    for (int k = 0; k <= ((distance < 0) ? -distance : distance); k++) begin
      if (k == ((distance < 0) ? -distance : 0))
        bist_command(1'b0, macro, address, data);
      if (k == ((distance < 0) ? 0 : distance))
        bist_clear_now();
      tick();
    end
    idle(FLAG_LATENCY_LIMIT);
  endtask

  task automatic march(input int macro);
    for (int address = 0; address < MACRO_WORDS; address++) begin
      bist_command(1'b1, macro, address, 1'b0);
      tick();
    end

    // loads while bist_active is high must leave the zeros in place
    idle(4);
    for (int n = 0; n < 8; n++) begin
      load_word(slab_model::bank_column(draw::range(0, 3), macro, draw::range(0, MACRO_WORDS - 1)), draw::word() | 1);
      idle(LOAD_SPACING);
    end
    idle(4);

    for (int address = 0; address < MACRO_WORDS; address++) begin
      bist_command(1'b0, macro, address, 1'b0);
      tick();
      bist_command(1'b1, macro, address, 1'b1);
      tick();
    end
    for (int address = 0; address < MACRO_WORDS; address++) begin
      bist_command(1'b0, macro, address, 1'b1);
      tick();
      bist_command(1'b1, macro, address, 1'b0);
      tick();
    end
    for (int address = MACRO_WORDS - 1; address >= 0; address--) begin
      bist_command(1'b0, macro, address, 1'b0);
      tick();
      bist_command(1'b1, macro, address, 1'b1);
      tick();
    end
    for (int address = MACRO_WORDS - 1; address >= 0; address--) begin
      bist_command(1'b0, macro, address, 1'b1);
      tick();
      bist_command(1'b1, macro, address, 1'b0);
      tick();
    end
    for (int address = 0; address < MACRO_WORDS; address++) begin
      bist_command(1'b0, macro, address, 1'b0);
      tick();
    end
  endtask

  // RESET
  task automatic reset_begin();
    rst_n = 1'b0;
    bist_active = 1'b0;
    reset_start = cycle;
    reset_settled = 1'b0;
    last_packet_cycle = -PACKET_SPACING;
  endtask

  // Returns in the first cycle whose inputs the slab's registers take after reset.
  task automatic reset_end();
    rst_n = 1'b1;
    idle(RESET_STAGES);
  endtask

  task automatic reset_in_traffic(input int count, input int phase, input int low_cycles);
    for (int n = 0; n < count; n++) begin
      send_packet(draw::inside_packet());
      if (n < count - 1)
        idle(PACKET_SPACING);
    end
    idle(phase);
    reset_begin();
    idle(low_cycles);
    reset_end();
  endtask

  // RUNS
  task automatic run_workload();
    load_brick(1'b0, LOAD_SPACING);
    random_table(0, (1 << TABLE_BITS) - 1);
    idle(LOAD_SETTLE);
    send_packets(3000, 0);
  endtask

  task automatic run_load();
    load_brick(1'b1, LOAD_SPACING);
    random_table(0, (1 << TABLE_BITS) - 1);
    idle(LOAD_SETTLE);

    // every cell once, so every word and the halo are read
    for (int yi = 0; yi <= LAST_CELL; yi++)
      for (int xi = 0; xi <= LAST_CELL; xi++) begin
        send_packet(draw::cell_packet(xi, yi));
        idle(PACKET_SPACING);
      end
    drain();

    // overwrite half of the columns, with gaps
    for (int c = 0; c < COLUMNS; c++) begin
      if ($urandom_range(1) == 1) begin
        load_word(c, draw::word());
        idle(draw::range(LOAD_SPACING, LOAD_SPACING + 1));
      end
    end
    idle(LOAD_SETTLE);
    send_packets(1500, 0);
  endtask

  task automatic run_table();
    int value;
    int block;
    // 2 x 2 blocks of equal voxels give ct = the block's value for any weights
    for (int c = 0; c < COLUMNS; c++) begin
      block = ((c >> (COLUMN_BITS + 1)) << (COLUMN_BITS - 1)) | ((c & ((1 << COLUMN_BITS) - 1)) >> 1);
      value = (block << 2) | (block % 3);
      load_word(c, {WORD_VOXELS{VOXEL_BITS'(value)}});
      idle(LOAD_SPACING);
    end
    random_table(0, (1 << TABLE_BITS) - 1);
    idle(LOAD_SETTLE);
    for (block = 0; block < COLUMNS / 4; block++) begin
      send_packet(draw::cell_packet((block % 32) * 2, (block / 32) * 2));
      idle(PACKET_SPACING);
    end
    drain();

    // one entry at a time, extremes included
    for (int address = 0; address < 2 * TABLE_SEGMENTS; address++) begin
      case (address % 4)
        0: value = (1 << TABLE_BITS) - 1;
        1: value = 0;
        default: value = draw::range(0, (1 << TABLE_BITS) - 1);
      endcase
      write_table(address >> 1, address[0], TABLE_BITS'(value));
      tick();
      for (int n = 0; n < 16; n++) begin
        block = (address >> 1) * 64 + draw::range(0, 63);
        send_packet(draw::cell_packet((block % 32) * 2, (block / 32) * 2));
        idle(PACKET_SPACING);
      end
      drain();
    end
    send_packets(300, 0);
  endtask

  task automatic run_march();
    load_brick(1'b1, LOAD_SPACING);
    idle(LOAD_SETTLE);
    bist_begin();
    bist_clear = 1'b1;
    tick();
    for (int macro = 0; macro < 4; macro++)
      march(macro);
    bist_end();

    // every macro now holds zeros
    random_table(1, (1 << TABLE_BITS) - 1);
    send_packets(600, 0);
    drain();
    load_brick(1'b0, LOAD_SPACING);
    idle(LOAD_SETTLE);
    send_packets(300, 0);
  endtask

  task automatic run_flags();
    int bank;
    int macro;
    int address;
    int macros [4];
    int addresses [4];
    int order [FLAGS];
    int swap;
    int other;
    bit background;
    logic [WORD_BITS-1:0] word;
    load_brick(1'b1, LOAD_SPACING);
    idle(LOAD_SETTLE);
    bist_begin();
    bist_command(1'b0, draw::range(0, 3), draw::range(0, MACRO_WORDS - 1), 1'b1);
    tick();
    bist_clear_flags();
    bist_end();

    // a clear that lands from two cycles before a mismatch to two cycles after it
    bist_begin();
    for (int offset = -2; offset <= 2; offset++) begin
      bist_command(1'b0, draw::range(0, 3), draw::range(0, MACRO_WORDS - 1), 1'b1);
      idle(FLAG_LATENCY_LIMIT);
      clear_against_read(offset, draw::range(0, 3), draw::range(0, MACRO_WORDS - 1), 1'b1);
      bist_clear_flags();
    end
    bist_end();

    // one flag at a time, in random order, sticky until cleared
    for (int f = 0; f < FLAGS; f++)
      order[f] = f;
    for (int f = FLAGS - 1; f > 0; f--) begin
      other = draw::range(0, f);
      swap = order[f];
      order[f] = order[other];
      order[other] = swap;
    end
    for (int f = 0; f < FLAGS; f++) begin
      bank = order[f] / 4;
      macro = order[f] % 4;
      address = draw::range(0, MACRO_WORDS - 1);
      addresses[0] = (address + draw::range(1, MACRO_WORDS - 1)) % MACRO_WORDS;
      macros[0] = draw::range(0, 3);
      bist_begin();
      bist_command(1'b1, macro, address, 1'b0);
      tick();
      bist_command(1'b0, macro, address, 1'b0);
      tick();
      bist_command(1'b1, macros[0], addresses[0], 1'(f));
      bist_end();
      load_word(slab_model::bank_column(bank, macro, address), WORD_BITS'(1) << draw::range(0, WORD_BITS - 1));
      idle(LOAD_SETTLE);
      bist_begin();
      bist_command(1'b0, macro, address, 1'b0);
      idle(FLAG_LATENCY_LIMIT);
      bist_command(1'b0, macros[0], addresses[0], 1'(f));
      idle(FLAG_LATENCY_LIMIT);
      if (f % 5 == 4)
        bist_clear_flags();
      bist_end();
    end
    bist_begin();
    bist_clear_flags();

    // write one background, read the other
    for (macro = 0; macro < 4; macro++) begin
      address = draw::range(0, MACRO_WORDS - 1);
      bist_command(1'b1, macro, address, 1'(macro % 2));
      tick();
      bist_command(1'b0, macro, address, 1'(macro % 2 == 0));
      idle(FLAG_LATENCY_LIMIT);
    end
    bist_clear_flags();
    bist_end();

    // every data bit of every bank, then bits 63:60, which a load writes 0 over a background of ones
    for (int bit_index = 0; bit_index < WORD_BITS + 2; bit_index++) begin
      background = bit_index >= WORD_BITS;
      if (bit_index < WORD_BITS)
        word = WORD_BITS'(1) << bit_index;
      else
        word = {WORD_BITS{bit_index == WORD_BITS}};
      bist_begin();
      for (bank = 0; bank < 4; bank++) begin
        macros[bank] = draw::range(0, 3);
        addresses[bank] = draw::range(0, MACRO_WORDS - 1);
        bist_command(1'b1, macros[bank], addresses[bank], background);
        tick();
      end
      bist_end();
      for (bank = 0; bank < 4; bank++) begin
        load_word(slab_model::bank_column(bank, macros[bank], addresses[bank]), word);
        idle(LOAD_SPACING);
      end
      idle(LOAD_SETTLE);
      bist_begin();
      for (bank = 0; bank < 4; bank++) begin
        bist_command(1'b0, macros[bank], addresses[bank], bit_index == WORD_BITS);
        tick();
      end
      idle(FLAG_LATENCY_LIMIT);
      bist_clear_flags();

      // a load while bist_active is high is ignored
      bank = draw::range(0, 3);
      macro = draw::range(0, 3);
      address = draw::range(0, MACRO_WORDS - 1);
      bist_command(1'b1, macro, address, 1'b0);
      tick();
      load_word(slab_model::bank_column(bank, macro, address), draw::word() | 1);
      idle(LOAD_SETTLE);
      bist_command(1'b0, macro, address, 1'b0);
      bist_end();
    end

    random_table(0, (1 << TABLE_BITS) - 1);
    send_packets(200, 0);
  endtask

  task automatic run_outside();
    load_brick(1'b1, LOAD_SPACING);
    random_table(1, (1 << TABLE_BITS) - 1);
    idle(LOAD_SETTLE);
    send_packets(2500, 2);
  endtask

  task automatic run_saturate();
    packet_t packet;
    int total;
    int sum;
    load_brick(1'b1, LOAD_SPACING);
    random_table((1 << TABLE_BITS) - 4096, (1 << TABLE_BITS) - 1);
    idle(LOAD_SETTLE);
    for (int n = 0; n < 1500; n++) begin
      packet = ($urandom_range(7) == 0) ? draw::edge_packet() : draw::inside_packet();
      total = model.contributions(packet);
      case (n % 7)
        0: sum = SUM_MAX - total;
        1: sum = (total > 0) ? SUM_MAX - total + 1 : SUM_MAX;
        2: sum = (total < SUM_MAX) ? SUM_MAX - total - 1 : 0;
        3: sum = SUM_MAX;
        4: sum = SUM_MAX - draw::range(0, total);
        5: sum = SUM_MAX - draw::range(0, 4 * total);
        default: sum = draw::range(0, SUM_MAX);
      endcase
      if (sum < 0)
        sum = 0;
      send_packet(slab_model::with_sum(packet, sum));
      idle(PACKET_SPACING);
    end
  endtask

  task automatic run_forward();
    int corner_x [4] = '{-POS_HALF, POS_HALF - 1, 0, -1};
    int corner_slope [6] = '{-SLOPE_HALF, SLOPE_HALF - 1, -SLOPE_ONE, SLOPE_ONE, 0, -1};
    load_brick(1'b1, LOAD_SPACING);
    random_table(0, (1 << TABLE_BITS) - 1);
    idle(LOAD_SETTLE);
    foreach (corner_x[i])
      foreach (corner_slope[k]) begin
        send_packet(slab_model::make_packet($urandom, corner_x[i], corner_x[(i + k) % 4], corner_slope[k],
                                corner_slope[(k + 3) % 6], $urandom_range(255), $urandom_range(SUM_MAX)));
        idle(PACKET_SPACING);
      end
    send_packets(1500, 3);
    send_packets(500, 0);
  endtask

  task automatic run_reset();
    int column;
    int value;
    load_brick(1'b1, LOAD_SPACING);
    random_table(0, (1 << TABLE_BITS) - 1);
    idle(LOAD_SETTLE);

    // every flag set before the first reset
    bist_begin();
    for (int macro = 0; macro < 4; macro++) begin
      bist_command(1'b0, macro, draw::range(0, MACRO_WORDS - 1), 1'b1);
      tick();
    end
    bist_end();
    idle(FLAG_LATENCY_LIMIT);

    // first: a packet in the first cycle, with the table at zero
    reset_in_traffic(24, 0, 8);
    send_packets(80, 1);
    drain();
    random_table(0, (1 << TABLE_BITS) - 1);
    send_packets(40, 0);

    // second: a load and a table write in the first cycle
    reset_in_traffic(24, 1, 3);
    column = (draw::range(0, LAST_CELL) << COLUMN_BITS) | draw::range(0, LAST_CELL);
    value = draw::range(0, (1 << VOXEL_BITS) - 1);
    load_word(column, {WORD_VOXELS{VOXEL_BITS'(value)}});
    write_table(value >> 8, 1'b0, TABLE_BITS'(draw::range(1, (1 << TABLE_BITS) - 1)));
    tick();
    write_table(value >> 8, 1'b1, TABLE_BITS'(draw::range(1, (1 << TABLE_BITS) - 1)));
    idle(LOAD_SETTLE);
    send_packet(slab_model::make_packet($urandom, (column % (1 << COLUMN_BITS)) * CELL, (column >> COLUMN_BITS) * CELL, 0, 0,
                            $urandom_range(255), draw::sum()));
    idle(PACKET_SPACING);
    drain();
    random_table(0, (1 << TABLE_BITS) - 1);
    send_packets(40, 0);

    // third: a BIST read in the first cycle
    reset_in_traffic(24, 2, 2);
    bist_active = 1'b1;
    bist_command(1'b0, 1, draw::range(0, MACRO_WORDS - 1), 1'b1);
    tick();
    idle(FLAG_LATENCY_LIMIT);
    bist_end();
    random_table(0, (1 << TABLE_BITS) - 1);
    send_packets(40, 0);

    // fourth: flags and table cleared again, a packet in the first cycle
    reset_in_traffic(24, 3, 1);
    send_packets(60, 4);
    drain();
    random_table(0, (1 << TABLE_BITS) - 1);
    send_packets(40, 4);
  endtask

  task automatic run_mixed();
    int count;
    int macro;
    int address;
    int addresses [4];
    load_brick(1'b1, LOAD_SPACING);
    random_table(0, (1 << TABLE_BITS) - 1);
    idle(LOAD_SETTLE);
    bist_begin();
    bist_command(1'b0, draw::range(0, 3), draw::range(0, MACRO_WORDS - 1), 1'b1);
    tick();
    bist_clear_flags();
    bist_end();
    for (int phase = 0; phase < 60; phase++) begin
      case ($urandom_range(9))
        0, 1: begin
          drain();
          count = draw::range(1, 300);
          repeat (count) begin
            load_word(draw::range(0, COLUMNS - 1), draw::word());
            idle(draw::range(LOAD_SPACING, LOAD_SPACING + 2));
          end
          idle(LOAD_SETTLE);
        end
        2: begin
          drain();
          count = draw::range(1, 2 * TABLE_SEGMENTS);
          repeat (count) begin
            write_table(draw::range(0, TABLE_SEGMENTS - 1), 1'($urandom), TABLE_BITS'($urandom));
            idle(draw::range(1, 3));
          end
        end
        3: begin
          drain();
          bist_begin();
          if ($urandom_range(1) == 1)
            bist_clear_flags();
          foreach (addresses[i])
            addresses[i] = draw::range(0, MACRO_WORDS - 1);
          count = draw::range(1, 40);
          repeat (count) begin
            macro = draw::range(0, 3);
            address = addresses[draw::range(0, 3)];
            bist_command(1'($urandom), macro, address, 1'($urandom));
            idle(draw::range(1, 3));
          end
          idle(FLAG_LATENCY_LIMIT);
          bist_end();
        end
        default: begin
          count = draw::range(20, 150);
          repeat (count) begin
            send_packet(draw::packet_of_kind(4));
            idle(($urandom_range(3) == 0) ? draw::range(PACKET_SPACING, 3 * PACKET_SPACING) : PACKET_SPACING);
          end
        end
      endcase
    end
  endtask

  // SEQUENCE
  task automatic finish_run();
    drain();
    idle(LATENCY_LIMIT + 4);
    if (packets_received + packets_dropped != packets_sent)
      fail($sformatf("%0d packets sent, %0d received, %0d lost to resets", packets_sent, packets_received,
                     packets_dropped));
    $display("run %s: %0d packets, %0d cycles, %0d errors", test, packets_sent, cycle, errors);
    if (packets_received > 0)
      $display("FIGURE slab_latency_cycles %0d", latency_max);
    if (test == "workload" && packets_received > 1)
      $display("FIGURE cycles_per_segment %0.2f", real'(last_output - first_output) / real'(packets_received - 1));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("slab output differs from the reference");
    end
    $finish;
  endtask

  initial begin
    int seed;
    logic [FLAGS-1:0] fault_mask;
    errors = 0;
    checking = 1'b0;
    latency_max = 0;
    reset_start = -1;
    reset_settled = 1'b1;
    packets_sent = 0;
    packets_received = 0;
    packets_dropped = 0;
    first_output = 0;
    last_output = 0;
    last_packet_cycle = -PACKET_SPACING;
    last_load_cycle = -LOAD_SETTLE;
    last_ld_cycle = -LOAD_SPACING;
    last_cfg_cycle = -1;
    last_read_cycle = -FLAG_LATENCY_LIMIT - 1;
    bist_fall_cycle = -1;
    expected_fail = '0;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    // faulty macros, as the SRAM model takes them
    if ($value$plusargs("ram_fault=%h", fault_mask))
      model.faulty = fault_mask;

    // reset from the first edge
    rst_n = 1'b0;
    scan_en = 1'b0;
    bist_active = 1'b0;
    ray_in_valid = 1'b0;
    ray_in_data = '0;
    ld_valid = 1'b0;
    ld_addr = '0;
    ld_data = '0;
    cfg_valid = 1'b0;
    cfg_addr = '0;
    cfg_data = '0;
    bist_valid = 1'b0;
    bist_write = 1'b0;
    bist_macro = '0;
    bist_addr = '0;
    bist_data = 1'b0;
    bist_clear = 1'b0;
    scan_in = '0;
    idle(12);
    rst_n = 1'b1;
    checking = 1'b1;
    idle(8);

    case (test)
      "workload": run_workload();
      "load": run_load();
      "table": run_table();
      "march": run_march();
      "flags": run_flags();
      "outside": run_outside();
      "saturate": run_saturate();
      "forward": run_forward();
      "reset": run_reset();
      "mixed": run_mixed();
      default: bench_fault($sformatf("unknown run %s", test));
    endcase
    finish_run();
  end

endmodule
