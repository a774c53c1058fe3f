// Result FIFO of flip-flops between the path scale and the east port.
module drr_result_fifo
  import drr_pkg::*;
#(
  parameter int WIDTH = TAG_BITS + SCALED_BITS
) (
  input  logic             clk,
  input  logic             reset_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] head_data
);

  localparam int DEPTH = RESULT_FIFO_DEPTH;
  localparam int COUNT_BITS = 7;         // counts up to DEPTH

  // The pointers are one-hot, so the read is an AND-OR tree and no index can fall past the last entry.
  logic [WIDTH-1:0]      entry [DEPTH];
  logic [DEPTH-1:0]      write_select;
  logic [DEPTH-1:0]      read_select;
  logic [COUNT_BITS-1:0] count;

  // STORAGE
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push & write_select[i])
        entry[i] <= push_data;
    end
  end

  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | (entry[i] & {WIDTH{read_select[i]}});
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= '0;
    end
    else begin
      if (push)
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      if (pop)
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  assign empty = count == '0;

  // INVARIANTS
  no_overflow: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) count <= COUNT_BITS'(DEPTH));
  no_push_when_full: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !push | pop | (count < COUNT_BITS'(DEPTH)));
  no_underflow: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !pop | !empty);

endmodule
