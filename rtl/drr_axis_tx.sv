// East output register with the held status word and MBIST report ahead of the results.
module drr_axis_tx
  import drr_pkg::*;
#(
  parameter int NUM_SLABS = 8
) (
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         port_open,

  // Spine messages and the MBIST report
  input  logic                         message_valid,
  input  logic                         message_status,
  input  logic [51:0]                  message_data,
  input  logic                         report_marker,
  input  logic [16*NUM_SLABS+7:0]      report_flags,   // slab k at bits 16k+23:16k+8, failing count at 7:0

  // Results
  input  logic                         result_push,
  input  logic                         fifo_empty,
  input  logic [TAG_BITS+SCALED_BITS-1:0] fifo_head,
  output logic                         fifo_pop,

  output logic [63:0]                  m_axis_tdata,
  output logic                         m_axis_tvalid,
  output logic                         m_axis_tlast,
  input  logic                         m_axis_tready,

  // Return pulses
  output logic                         captured,
  output logic                         popped,
  output logic                         status_sent,
  output logic                         report_sent
);

  // HELD STATUS WORD AND REPORT
  logic                          status_held;
  logic [51:0]                   status_payload;
  logic                          report_held;
  logic [16*NUM_SLABS+7:0]       report;
  logic                          in_report;
  logic [2:0]                    report_slab;
  logic                          report_end;

  // OUTPUT REGISTER
  logic        out_valid;
  logic        out_status;
  logic        out_report_end;
  logic        transfer;
  logic        load;
  logic        load_status;
  logic        load_summary;
  logic        load_slab;
  logic [15:0] slab_flags;

  assign m_axis_tvalid = out_valid & port_open;
  assign transfer = m_axis_tvalid & m_axis_tready;
  assign load = !out_valid | transfer;

  // Only between packets: a report that has started goes out whole, then a status word, a report, a result.
  assign load_slab = load & in_report;
  assign load_status = load & !in_report & status_held;
  assign load_summary = load & !in_report & !status_held & report_held;
  assign fifo_pop = load & !in_report & !status_held & !report_held & !fifo_empty;

  always_comb begin
    slab_flags = '0;
    for (int k = 0; k < NUM_SLABS; k++) begin
      if (report_slab == 3'(k))
        slab_flags = report[16 * k + 8 +: 16];
    end
  end

  assign report_end = report_slab == 3'(NUM_SLABS - 1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status_held <= 1'b0;
      status_payload <= '0;
      report_held <= 1'b0;
      report <= '0;
      in_report <= 1'b0;
      report_slab <= '0;
    end
    else begin
      if (message_valid & message_status) begin
        status_held <= 1'b1;
        status_payload <= message_data;
      end
      else if (load_status) begin
        status_held <= 1'b0;
      end

      if (report_marker) begin
        report_held <= 1'b1;
        report <= report_flags;
      end
      else if (load_summary) begin
        report_held <= 1'b0;
      end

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

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_status <= 1'b0;
      out_report_end <= 1'b0;
      m_axis_tdata <= '0;
      m_axis_tlast <= 1'b0;
    end
    else if (load) begin
      out_valid <= in_report | status_held | report_held | !fifo_empty;
      out_status <= load_status;
      out_report_end <= load_slab & report_end;
      if (load_slab) begin
        m_axis_tdata <= {OUT_MBIST_SLAB, 1'b0, report_slab, 40'd0, slab_flags};
        m_axis_tlast <= report_end;
      end
      else if (load_status) begin
        m_axis_tdata <= {OUT_STATUS, status_payload[51:36], 4'd0, status_payload[35:28], 4'd0,
                         status_payload[27:0]};
        m_axis_tlast <= 1'b1;
      end
      else if (load_summary) begin
        m_axis_tdata <= {OUT_MBIST_SUMMARY, report[7:0], 4'(NUM_SLABS), 48'd0};
        m_axis_tlast <= 1'b0;
      end
      else begin
        m_axis_tdata <= {OUT_RESULT, fifo_head[TAG_BITS+SCALED_BITS-1 -: TAG_BITS], 12'd0,
                         fifo_head[SCALED_BITS-1:0]};
        m_axis_tlast <= 1'b1;
      end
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
