// East output register with the held status word and MBIST report ahead of the results.
module drr_axis_tx
  import drr_pkg::*;
#(
  parameter int NUM_SLABS = 8,
  parameter int RESULT_BITS = SUM_BITS + LENGTH_BITS - 11     // scaled sums stay below 2^29
) (
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic                            port_open_next,
  input  logic                            scan_en,

  // Status word and fail flag slots from the spine
  input  logic                            status_valid,
  input  logic [51:0]                     status_payload,
  input  logic                            slot_valid,
  input  logic [2:0]                      slot_index,
  input  logic [15:0]                     slot_flags,

  // Results
  input  logic                            result_push,
  input  logic                            fifo_empty,
  input  logic [TAG_BITS+RESULT_BITS:0]   fifo_head,         // steep flag, tag, scaled sum
  output logic                            fifo_pop,

  output logic [63:0]                     m_axis_tdata,
  output logic                            m_axis_tvalid,
  output logic                            m_axis_tlast,
  input  logic                            m_axis_tready,

  // Return pulses
  output logic                            captured,
  output logic                            popped,
  output logic                            status_sent,
  output logic                            report_sent
);

  // HELD STATUS WORD
  logic        status_held;
  logic [51:0] status_word;
  logic        status_clk;

  drr_clock_gate u_status_gate (
    .clk       (clk),
    .enable    (status_valid | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!reset_n)
      status_word <= '0;
    else
      status_word <= status_payload;
  end

  // HELD REPORT
  // The slots arrive in slab order and shift in from the top, and the report words shift out from the bottom, so
  // one register serves both without a multiplexer.
  logic [16*NUM_SLABS-1:0] report;
  logic                    report_clk;
  logic [4:0]              slot_failing;
  logic [7:0]              failing;
  logic                    report_held;
  logic                    load_slab;

  drr_clock_gate u_report_gate (
    .clk       (clk),
    .enable    (slot_valid | load_slab | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (report_clk)
  );

  always_ff @(posedge report_clk) begin
    if (!reset_n)
      report <= '0;
    else
      report <= {slot_valid ? slot_flags : 16'd0, report[16*NUM_SLABS-1:16]};
  end

  always_comb begin
    slot_failing = '0;
    for (int i = 0; i < 16; i++) begin
      slot_failing = slot_failing + 5'(slot_flags[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      failing <= '0;
    else if (slot_valid)
      failing <= ((slot_index == 3'd0) ? 8'd0 : failing) + 8'(slot_failing);
  end

  // OUTPUT REGISTER
  logic        out_valid;
  logic        out_status;
  logic        out_report_end;
  logic        in_report;
  logic [2:0]  report_slab;
  logic        report_end;
  logic        transfer;
  logic        load;
  logic        load_status;
  logic        load_summary;

  // m_axis_tready arrives late in the cycle, so it reaches the output word only through a clock gate's enable.
  assign transfer = m_axis_tvalid & m_axis_tready;
  assign load = !out_valid | transfer;

  // A word is chosen between packets only. A report that has started goes out whole, and otherwise a held status word
  // goes first, then a held report, then a result.
  assign load_slab = load & in_report;
  assign load_status = load & !in_report & status_held;
  assign load_summary = load & !in_report & !status_held & report_held;
  assign fifo_pop = load & !in_report & !status_held & !report_held & !fifo_empty;

  assign report_end = report_slab == 3'(NUM_SLABS - 1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status_held <= 1'b0;
      report_held <= 1'b0;
      in_report <= 1'b0;
      report_slab <= '0;
    end
    else begin
      if (status_valid)
        status_held <= 1'b1;
      else if (load_status)
        status_held <= 1'b0;

      if (slot_valid & (slot_index == 3'(NUM_SLABS - 1)))
        report_held <= 1'b1;
      else if (load_summary)
        report_held <= 1'b0;

      if (load_summary) begin
        in_report <= 1'b1;
        report_slab <= '0;
      end
      else if (load_slab) begin
        in_report <= !report_end;
        report_slab <= report_slab + 3'd1;
      end
    end
  end

  logic out_clk;
  logic out_valid_next;

  assign out_valid_next = reset_n & (load ? (in_report | status_held | report_held | !fifo_empty) : out_valid);

  always_ff @(posedge clk) begin
    out_valid <= out_valid_next;
  end

  // m_axis_tvalid leaves a flip-flop, which holds the offered word qualified by every reset stage.
  always_ff @(posedge clk) begin
    m_axis_tvalid <= out_valid_next & port_open_next;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_status <= 1'b0;
      out_report_end <= 1'b0;
    end
    else if (load) begin
      out_status <= load_status;
      out_report_end <= load_slab & report_end;
    end
  end

  drr_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (load | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!reset_n) begin
      m_axis_tdata <= '0;
      m_axis_tlast <= 1'b0;
    end
    else if (in_report) begin
      m_axis_tdata <= {OUT_MBIST_SLAB, 1'b0, report_slab, 40'd0, report[15:0]};
      m_axis_tlast <= report_end;
    end
    else if (status_held) begin
      m_axis_tdata <= {OUT_STATUS, status_word[51:36], 4'd0, status_word[35:28], 4'd0, status_word[27:0]};
      m_axis_tlast <= 1'b1;
    end
    else if (report_held) begin
      m_axis_tdata <= {OUT_MBIST_SUMMARY, failing, 4'(NUM_SLABS), 48'd0};
      m_axis_tlast <= 1'b0;
    end
    else begin
      m_axis_tdata <= {OUT_RESULT, fifo_head[TAG_BITS+RESULT_BITS-1 -: TAG_BITS], 11'd0,
                       fifo_head[TAG_BITS+RESULT_BITS], SCALED_BITS'(fifo_head[RESULT_BITS-1:0])};
      m_axis_tlast <= 1'b1;
    end
  end

  // RETURN PULSES
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      captured <= 1'b0;
      popped <= 1'b0;
      status_sent <= 1'b0;
      report_sent <= 1'b0;
    end
    else begin
      captured <= result_push;
      popped <= fifo_pop;
      status_sent <= transfer & out_status;
      report_sent <= transfer & out_report_end;
    end
  end

endmodule
