`timescale 1ns/1ps

module drr_top_tb;
  import drr_pkg::*;

  localparam int STIM_DEPTH = 4096;
  localparam int RESULT_DEPTH = 8192;
  localparam int STATUS_DEPTH = 256;
  localparam int REPORT_DEPTH = 512;
  localparam int RENDER_DEPTH = 4096;                // indexed by the 12-bit render field
  localparam int MBIST_DEPTH = 4096;
  localparam int RESET_CYCLES = 20;
  localparam int QUIET_CYCLES = 500;
  localparam int FAILURES_SHOWN = 20;
  localparam int MARCH_CYCLES = 4 * 10 * MACRO_WORDS;  // four passes of ten operations per word

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic scan_en = 1'b0;

  drr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en)
  );

  // CASE FILES
  string test_name = "workload";
  string folder;
  real period_ns = 0.8888;
  logic [263:0] stim [STIM_DEPTH];
  logic [143:0] results [RESULT_DEPTH];
  logic [143:0] statuses [STATUS_DEPTH];
  logic [143:0] reports [REPORT_DEPTH];
  logic [31:0] counts [5];
  int stim_count;
  int result_count;
  int status_count;
  int report_count;
  longint watchdog_cycles;
  bit loaded = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    folder = {"tests/cases/", test_name, "/"};
    $readmemh({folder, "counts.hex"}, counts);
    stim_count = counts[0];
    result_count = counts[1];
    status_count = counts[2];
    report_count = counts[3];
    watchdog_cycles = longint'(counts[4]);
    if (stim_count > STIM_DEPTH || result_count > RESULT_DEPTH || status_count > STATUS_DEPTH
        || report_count > REPORT_DEPTH)
      $fatal(1, "case %s exceeds the bench's tables", test_name);
    $readmemh({folder, "stim.hex"}, stim);
    $readmemh({folder, "results.hex"}, results);
    $readmemh({folder, "status.hex"}, statuses);
    $readmemh({folder, "report.hex"}, reports);
    $display("run %s: %0d items, %0d results, %0d status words, %0d report words, clock %0.4f ns",
             test_name, stim_count, result_count, status_count, report_count, period_ns);
    loaded = 1'b1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // CYCLES AND FAILURES
  longint cycle = 0;
  int failures = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= FAILURES_SHOWN)
      $display("MISMATCH cycle %0d: %s", cycle, message);
    if (failures == 4 * FAILURES_SHOWN)
      finish_run();
  endtask

  task automatic finish_run();
    if (failures != 0) begin
      $display("%0d mismatches in run %s", failures, test_name);
      $display("BENCH FAIL");
      $error("run %s failed", test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // RANDOM NUMBERS
  function automatic int unsigned xorshift(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // BRICK BEATS
  function automatic logic [11:0] voxel(input int unsigned seed, input int unsigned x, input int unsigned y,
                                        input int unsigned s);
    int unsigned h;
    h = (seed * 40503 + x * 753 + y * 1203 + s * 459) & 32'hFFFF;
    h = h ^ (h >> 5);
    h = (h * 45) & 32'hFFFF;
    h = h ^ (h >> 7);
    if (seed[15])
      return h[0] ? 12'hFFF : 12'h000;
    return h[11:0];
  endfunction

  function automatic logic [255:0] brick_beat(input int unsigned seed, input int unsigned index);
    logic [255:0] data;
    int unsigned column;
    int unsigned first;
    column = index >> 1;
    first = (index & 1) * BEAT_VOXELS;
    data = '0;
    for (int i = 0; i < BEAT_VOXELS; i++)
      data[VOXEL_BITS * i +: VOXEL_BITS] = voxel(seed, column & 63, column >> 6, first + i);
    data[255:252] = (index == 0) ? KIND_VOX_FIRST : KIND_VOX;
    return data;
  endfunction

  // EXPECTED OUTPUTS
  int epoch = 0;
  int result_pointer = 0;
  int status_pointer = 0;
  int report_pointer = 0;
  int report_left = 0;
  bit in_reset = 1'b1;

  task automatic skip_lost_outputs();
    while (result_pointer < result_count && int'(results[result_pointer][143:140]) < epoch)
      result_pointer++;
    while (status_pointer < status_count && int'(statuses[status_pointer][143:140]) < epoch)
      status_pointer++;
    while (report_pointer < report_count && int'(reports[report_pointer][143:140]) < epoch)
      report_pointer++;
    report_left = 0;
  endtask

  function automatic bit differs(input logic [63:0] word, input logic [143:0] expected);
    return ((word ^ expected[63:0]) & expected[127:64]) !== 64'd0;
  endfunction

  // RESULT FIELDS
  localparam logic [63:0] RESULT_SUM = 64'h0000_0000_FFFF_FFFF;
  localparam logic [63:0] RESULT_FLAG_FIELD = 64'h0000_0FFF_0000_0000;   // steep flag and the zeros above it

  // The flag field is compared whatever the case file's mask says, and a steep ray's sum never is.
  function automatic logic [63:0] result_mask(input logic [63:0] mask, input logic steep);
    return steep ? (mask | RESULT_FLAG_FIELD) & ~RESULT_SUM : mask | RESULT_FLAG_FIELD;
  endfunction

  int results_seen = 0;
  int steep_seen = 0;

  // FIGURE RECORDS
  longint render_accept [RENDER_DEPTH];
  longint render_start [RENDER_DEPTH];
  int render_first [RENDER_DEPTH];
  int render_size [RENDER_DEPTH];
  longint render_first_result [RENDER_DEPTH];
  longint render_last_result [RENDER_DEPTH];
  int render_count = 0;
  longint mbist_accept [MBIST_DEPTH];
  int mbist_count = 0;
  longint max_latency = 0;
  longint max_mbist = 0;
  longint max_brick = 0;

  initial begin
    wait (loaded);
    for (int r = 0; r < RENDER_DEPTH; r++)
      render_size[r] = 0;
    for (int i = result_count - 1; i >= 0; i--) begin
      render_first[results[i][139:128]] = i;
      render_size[results[i][139:128]]++;
    end
  end

  // WEST PORT ACCEPTANCE
  bit trace = 1'b0;

  initial
    trace = $test$plusargs("trace");

  always @(posedge clk) begin
    if (trace && s_axis_tvalid && s_axis_tready === 1'b1 && s_axis_tdata[255:252] != KIND_VOX)
      $display("cycle %0d: west transfer %h last %b", cycle, {s_axis_tdata[255:248], s_axis_tdata[63:0]},
               s_axis_tlast);
    if (s_axis_tvalid && s_axis_tready === 1'b1 && s_axis_tdata[255:252] == KIND_HEADER) begin
      if (s_axis_tdata[7:0] == OP_RENDER && render_count < RENDER_DEPTH) begin
        render_accept[render_count] = cycle;
        render_start[render_count] = cycle;
        if (render_count > 0 && render_start[render_count - 1] + 4 * render_size[render_count - 1] > cycle)
          render_start[render_count] = render_start[render_count - 1] + 4 * render_size[render_count - 1];
        render_count++;
      end
      if (s_axis_tdata[7:0] == OP_MBIST && mbist_count < MBIST_DEPTH) begin
        mbist_accept[mbist_count] = cycle;
        mbist_count++;
      end
    end
  end

  // EAST PORT CHECKS
  task automatic receive(input logic [63:0] word, input logic last);
    logic [143:0] expected;
    logic [63:0] compared;
    int render;
    int ahead;
    longint latency;
    longint elapsed;
    if (report_left > 0 && word[63:60] != OUT_MBIST_SLAB)
      fail($sformatf("MBIST report interrupted by %h", word));
    case (word[63:60])
      OUT_RESULT: begin
        if (result_pointer >= result_count || int'(results[result_pointer][143:140]) != epoch) begin
          fail($sformatf("unexpected result %h", word));
        end else begin
          expected = results[result_pointer];
          compared = result_mask(expected[127:64], expected[32]);
          if (((word ^ expected[63:0]) & compared) !== 64'd0)
            fail($sformatf("result %0d (tag %h, steep %b): expected %h mask %h, got %h", result_pointer,
                           expected[59:44], expected[32], expected[63:0], compared, word));
          results_seen++;
          if (word[32] === 1'b1)
            steep_seen++;
          if (last !== 1'b1)
            fail($sformatf("result %0d without tlast", result_pointer));
          render = int'(expected[139:128]);
          ahead = result_pointer - render_first[render];
          latency = cycle - render_start[render] - 4 * ahead;
          if (latency > max_latency)
            max_latency = latency;
          if (test_name == "workload" && result_pointer != render_first[render]
              && cycle != render_last_result[render] + 4)
            fail($sformatf("result %0d came %0d cycles after the one before, not 4", result_pointer,
                           cycle - render_last_result[render]));
          if (result_pointer == render_first[render])
            render_first_result[render] = cycle;
          render_last_result[render] = cycle;
          result_pointer++;
        end
      end
      OUT_STATUS: begin
        if (status_pointer >= status_count || int'(statuses[status_pointer][143:140]) != epoch) begin
          fail($sformatf("unexpected status word %h", word));
        end else begin
          expected = statuses[status_pointer];
          if (differs(word, expected))
            fail($sformatf("status %0d (code %h): expected %h mask %h, got %h", status_pointer,
                           expected[59:44], expected[63:0], expected[127:64], word));
          if (last !== 1'b1)
            fail($sformatf("status %0d without tlast", status_pointer));
          status_pointer++;
        end
      end
      OUT_MBIST_SUMMARY, OUT_MBIST_SLAB: begin
        if (report_pointer >= report_count || int'(reports[report_pointer][143:140]) != epoch) begin
          fail($sformatf("unexpected MBIST report word %h", word));
        end else begin
          expected = reports[report_pointer];
          if (word[63:60] == OUT_MBIST_SUMMARY) begin
            if (report_left != 0)
              fail("MBIST summary inside a report");
            report_left = int'(expected[51:48]) + 1;
          end
          if (differs(word, expected))
            fail($sformatf("MBIST report word %0d: expected %h, got %h", report_pointer, expected[63:0], word));
          report_left--;
          if (last !== (report_left == 0))
            fail($sformatf("MBIST report word %0d with tlast %b", report_pointer, last));
          if (report_left == 0 && int'(expected[139:128]) < mbist_count) begin
            elapsed = cycle - mbist_accept[expected[139:128]];
            if (elapsed < MARCH_CYCLES)
              fail($sformatf("MBIST report ended %0d cycles after its start, before March C- can finish", elapsed));
            if (elapsed > max_mbist)
              max_mbist = elapsed;
          end
          report_pointer++;
        end
      end
      default:
        fail($sformatf("output word of unknown type %h", word));
    endcase
  endtask

  // EAST PORT READY
  int east_mode = 0;
  int east_percent = 100;
  int east_longest = 0;
  int east_stall = 0;
  int unsigned east_state = 1;
  logic [263:0] east_pending;
  longint east_countdown = -1;

  task automatic set_east(input logic [263:0] item);
    east_mode = int'(item[3:0]);
    east_percent = int'(item[15:8]);
    east_state = {16'h0001, item[31:16]};
    east_longest = int'(item[47:32]);
    east_stall = 0;
  endtask

  function automatic logic east_ready();
    case (east_mode)
      0: return 1'b1;
      1: return 1'b0;
      3: begin                      // one ready cycle in every east_longest
        east_stall++;
        if (east_stall < east_longest)
          return 1'b0;
        east_stall = 0;
        return 1'b1;
      end
      default: begin
        if (east_stall > 0) begin
          east_stall--;
          return 1'b0;
        end
        if (east_longest > 0 && xorshift(east_state) % 128 == 0)
          east_stall = xorshift(east_state) % east_longest;
        return xorshift(east_state) % 100 < east_percent;
      end
    endcase
  endfunction

  logic held_valid = 1'b0;
  logic [63:0] held_word;
  logic held_last;

  always @(posedge clk) begin
    if (loaded && rst_n && !in_reset) begin
      if (held_valid && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== held_word || m_axis_tlast !== held_last))
        fail($sformatf("east word %h withdrawn or changed while stalled", held_word));
    end
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if (trace && m_axis_tdata[63:60] != OUT_RESULT)
        $display("cycle %0d: east transfer %h last %b", cycle, m_axis_tdata, m_axis_tlast);
      receive(m_axis_tdata, m_axis_tlast);
    end
    held_valid = m_axis_tvalid === 1'b1 && !m_axis_tready;
    held_word = m_axis_tdata;
    held_last = m_axis_tlast;
    if (!rst_n) begin
      if (!in_reset) begin
        epoch++;
        skip_lost_outputs();
      end
      in_reset = 1'b1;
      held_valid = 1'b0;
    end else begin
      in_reset = 1'b0;
    end
    if (east_countdown == 0)
      set_east(east_pending);
    if (east_countdown >= 0)
      east_countdown--;
    m_axis_tready <= east_ready();
  end

  // RESET CHECKS
  bit reset_seen = 1'b0;
  int high_edges = 0;
  int exit_latency = -1;

  always @(posedge clk) begin
    if (reset_seen) begin
      if (s_axis_tready === 1'b1) begin
        if (high_edges == 0)
          fail("s_axis_tready high while rst_n is low");
        else if (exit_latency < 0)
          exit_latency = high_edges;
        else if (high_edges != exit_latency)
          fail($sformatf("ports reopened %0d cycles after reset instead of %0d", high_edges, exit_latency));
        reset_seen = 1'b0;
      end else if (s_axis_tready !== 1'b0) begin
        fail("s_axis_tready unknown during reset");
      end
      if (m_axis_tvalid !== 1'b0 && reset_seen)
        fail($sformatf("m_axis_tvalid is %b during reset", m_axis_tvalid));
    end
    if (!rst_n) begin
      reset_seen = 1'b1;
      high_edges = 0;
    end else if (reset_seen) begin
      high_edges++;
    end
  end

  // WEST PORT DRIVER
  int gap_percent = 0;
  int unsigned gap_state = 1;
  longint accept_cycle;

  // Every drive happens at a falling edge and every port sample a quarter period before the rising
  // edge, so the bench reads the same values as the design whatever the simulator's event order.
  task automatic send(input logic [255:0] data, input logic last);
    bit accepted;
    while (gap_percent > 0 && xorshift(gap_state) % 100 < gap_percent) begin
      s_axis_tvalid = 1'b0;
      @(negedge clk);
    end
    s_axis_tdata = data;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    do begin
      #(period_ns / 4.0);
      accepted = s_axis_tready === 1'b1;
      accept_cycle = cycle;
      @(negedge clk);
    end while (!accepted);
    s_axis_tvalid = 1'b0;
  endtask

  task automatic send_brick(input int unsigned seed, input int unsigned first, input int unsigned beats);
    longint start;
    for (int unsigned index = first; index < first + beats; index++) begin
      send(brick_beat(seed, index), index == BRICK_BEATS - 1);
      if (index == 0)
        start = accept_cycle;
      if (index == BRICK_BEATS - 1 && first == 0 && accept_cycle - start + 1 > max_brick)
        max_brick = accept_cycle - start + 1;
    end
  endtask

  task automatic apply_reset(input int delay, input int low);
    s_axis_tvalid = 1'b0;
    repeat (delay) @(negedge clk);
    rst_n = 1'b0;
    repeat (low) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_outputs(input int results_wanted, input int status_wanted, input int report_wanted);
    s_axis_tvalid = 1'b0;
    while (result_pointer < results_wanted || status_pointer < status_wanted || report_pointer < report_wanted)
      @(negedge clk);
  endtask

  task automatic run_item(input logic [263:0] item);
    case (item[263:260])
      4'd0: send(item[255:0], item[256]);
      4'd1: send_brick({16'd0, item[15:0]}, {16'd0, item[31:16]}, {16'd0, item[47:32]});
      4'd2: begin
        s_axis_tvalid = 1'b0;
        repeat (item[31:0]) @(negedge clk);
      end
      4'd3: apply_reset(item[31:0], item[63:32]);
      4'd4: wait_outputs(item[31:0], item[63:32], item[95:64]);
      4'd5: begin
        while (east_countdown >= 0)
          @(negedge clk);
        if (item[95:64] == 0) begin
          set_east(item);
        end else begin
          east_pending = item;
          east_countdown = longint'(item[95:64]);
        end
      end
      4'd6: begin
        gap_percent = int'(item[7:0]);
        gap_state = {16'h0001, item[31:16]};
      end
      default: fail($sformatf("unknown stimulus item %h", item));
    endcase
  endtask

  initial begin
    wait (loaded);
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    for (int i = 0; i < stim_count; i++)
      run_item(stim[i]);
    wait_outputs(result_count, status_count, report_count);
    repeat (QUIET_CYCLES) @(negedge clk);
    report_figures();
    finish_run();
  end

  // WATCHDOG
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles && loaded) begin
      $display("watchdog: run %s stopped at cycle %0d with results %0d/%0d, status %0d/%0d, report words %0d/%0d",
               test_name, cycle, result_pointer, result_count, status_pointer, status_count, report_pointer,
               report_count);
      failures++;
      finish_run();
    end
  end

  // FIGURES
  task automatic report_figures();
    int widest;
    widest = -1;
    for (int r = 0; r < render_count; r++)
      if (render_size[r] > 1 && (widest < 0 || render_size[r] > render_size[widest]))
        widest = r;
    $display("run %s: %0d cycles, %0d renders, %0d MBIST starts, reset exit after %0d cycles", test_name, cycle,
             render_count, mbist_count, exit_latency);
    $display("run %s: %0d of %0d results flagged steep", test_name, steep_seen, results_seen);
    if (test_name == "workload") begin
      if (widest >= 0)
        $display("FIGURE cycles_per_segment %0.3f",
                 real'(render_last_result[widest] - render_first_result[widest]) / (render_size[widest] - 1));
      $display("FIGURE result_latency_cycles %0d", max_latency);
      $display("FIGURE brick_load_cycles %0d", max_brick);
    end
    if (test_name == "mbist")
      $display("FIGURE mbist_cycles %0d", max_mbist);
  endtask

endmodule
