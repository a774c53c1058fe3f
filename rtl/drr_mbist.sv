// March C- controller that tests one macro of every bank in every slab at once.
module drr_mbist
  import drr_pkg::*;
#(
  parameter int NUM_SLABS = 8
) (
  input  logic       clk,
  input  logic       reset_n,

  input  logic       start,

  output logic       mbist_active,
  output logic       busy,

  output logic       bist_valid,
  output logic       bist_write,
  output logic [1:0] bist_macro,
  output logic [7:0] bist_addr,
  output logic       bist_data,
  output logic       bist_clear,
  output logic       slot_valid,
  output logic [2:0] slot_index
);

  // The last read reaches slab NUM_SLABS-1 after the spine and needs the slab's read and compare stages before its
  // flag settles, so the flag slots that close the test follow the last operation by this many cycles.
  localparam int TAIL_CYCLES = NUM_SLABS + 16;

  // March C- elements: up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)
  localparam int LAST_ELEMENT = 5;

  logic       running;
  logic       tailing;
  logic [1:0] pass;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;                    // second operation of a two-operation element
  logic [4:0] tail;
  logic       descending;
  logic       single;
  logic       op_write;
  logic       op_data;
  logic       element_end;
  logic       address_end;

  assign descending = (element == 3'd3) | (element == 3'd4);
  assign single = (element == 3'd0) | (element == 3'(LAST_ELEMENT));
  assign op_write = single ? (element == 3'd0) : second;
  assign op_data = second ? ((element == 3'd1) | (element == 3'd3)) : ((element == 3'd2) | (element == 3'd4));
  assign address_end = descending ? (address == 8'd0) : (address == 8'(MACRO_WORDS - 1));
  assign element_end = (single | second) & address_end;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mbist_active <= 1'b0;
      running <= 1'b0;
      tailing <= 1'b0;
      pass <= '0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
      tail <= '0;
    end
    else if (start) begin
      mbist_active <= 1'b1;
      running <= 1'b1;
      pass <= '0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
    end
    else if (running) begin
      second <= !(single | second);
      if (element_end) begin
        if (element == 3'(LAST_ELEMENT)) begin
          element <= '0;
          address <= '0;
          pass <= pass + 2'd1;
          if (pass == 2'd3) begin
            running <= 1'b0;
            tailing <= 1'b1;
            tail <= 5'(TAIL_CYCLES - 1);
          end
        end
        else begin
          element <= element + 3'd1;
          address <= ((element == 3'd2) | (element == 3'd3)) ? 8'(MACRO_WORDS - 1) : 8'd0;
        end
      end
      else if (single | second) begin
        address <= descending ? address - 8'd1 : address + 8'd1;
      end
    end
    else if (tailing) begin
      tail <= tail - 5'd1;
      if (tail == 5'd0) begin
        tailing <= 1'b0;
        mbist_active <= 1'b0;
      end
    end
  end

  // FAIL FLAG SLOTS, ONE A SLAB
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid <= 1'b0;
      slot_index <= '0;
    end
    else if (tailing & (tail == 5'd0)) begin
      slot_valid <= 1'b1;
      slot_index <= '0;
    end
    else if (slot_valid) begin
      slot_valid <= slot_index != 3'(NUM_SLABS - 1);
      slot_index <= slot_index + 3'd1;
    end
  end

  // COMMANDS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_valid <= 1'b0;
      bist_write <= 1'b0;
      bist_macro <= '0;
      bist_addr <= '0;
      bist_data <= 1'b0;
      bist_clear <= 1'b0;
    end
    else begin
      bist_valid <= running;
      bist_write <= op_write;
      bist_macro <= pass;
      bist_addr <= address;
      bist_data <= op_data;
      bist_clear <= start;
    end
  end

  assign busy = start | mbist_active;

endmodule
