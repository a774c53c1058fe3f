`timescale 1ns/1ps

module reset_x_tb;

  localparam int NUM_SLABS = 8;
  localparam int RESET_STAGES = NUM_SLABS + 1;       // D, the reset stages on the way to every register
  localparam int HOLD_CYCLES = 4 * RESET_STAGES;
  localparam int RUN_CYCLES = 200;
  localparam real PERIOD_NS = 0.8888;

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
  logic m_axis_tready = 1'b1;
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

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // EDGE COUNTS
  // Edges that sampled rst_n low since the start, and edges that sampled it high since the release.
  int low_edges = 0;
  int high_edges = 0;
  int failures = 0;
  int opened_after = -1;
  int known_after = -1;

  always @(posedge clk) begin
    if (!rst_n)
      low_edges <= low_edges + 1;
    else
      high_edges <= high_edges + 1;
  end

  task automatic fail(input string message);
    failures++;
    if (failures <= 20)
      $error("%s at %0.3f ns (%0d low edges, %0d high edges)", message, $realtime, low_edges, high_edges);
  endtask

  // OUTPUT CHECKS
  // Outputs are read on the falling edge, half a cycle after the edge that the counts describe.
  always @(negedge clk) begin
    if (low_edges >= 1 && high_edges < RESET_STAGES) begin
      if (s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready is %b before every reset stage has released", s_axis_tready));
      if (m_axis_tvalid !== 1'b0)
        fail($sformatf("m_axis_tvalid is %b before every reset stage has released", m_axis_tvalid));
    end

    if (low_edges >= 1 && known_after < 0 && !$isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast}))
      known_after = low_edges;
    if (low_edges > RESET_STAGES && $isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast}))
      fail($sformatf("control output unknown: s_axis_tready %b, m_axis_tvalid %b, m_axis_tlast %b",
                     s_axis_tready, m_axis_tvalid, m_axis_tlast));

    if (high_edges >= RESET_STAGES) begin
      if (s_axis_tready === 1'b1 && opened_after < 0)
        opened_after = high_edges;
      if (m_axis_tvalid !== 1'b0)
        fail($sformatf("m_axis_tvalid is %b with nothing to send", m_axis_tvalid));
    end
  end

  // SEQUENCE
  initial begin
    repeat (HOLD_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);

    if (known_after < 0)
      fail("control outputs never known after reset");
    if (opened_after != RESET_STAGES)
      fail($sformatf("s_axis_tready opened after %0d high edges, expected %0d", opened_after, RESET_STAGES));
    $display("RESET FIGURE reset_stages %0d", RESET_STAGES);
    $display("RESET FIGURE known_after_low_edges %0d", known_after);
    $display("RESET FIGURE ready_after_high_edges %0d", opened_after);
    if (failures == 0)
      $display("RESET X PASS");
    else
      $display("RESET X FAIL %0d", failures);
    $finish;
  end

endmodule
