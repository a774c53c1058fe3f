// Result FIFO of flip-flops between the path scale and the east port.
module drr_result_fifo
  import drr_pkg::*;
#(
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] head_data
);

  localparam int DEPTH = RESULT_FIFO_DEPTH;
  localparam int COUNT_BITS = 7;         // counts up to DEPTH

  // The pointers are one-hot, so the read is an AND-OR tree and no index can fall past the last entry.
  logic [DEPTH-1:0][WIDTH-1:0] masked;  // entry i where it is read, else 0
  logic [DEPTH-1:0]      write_select;
  logic [DEPTH-1:0]      read_select;
  logic [COUNT_BITS-1:0] count;

  // STORAGE
  logic [DEPTH-1:0] entry_clk;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] value;

    drr_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & write_select[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      value <= push_data;
    end

    assign masked[i] = value & {WIDTH{read_select[i]}};
  end

  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | masked[i];
    end
  end

  // POINTERS
  // pop follows the east port's ready late in the cycle, so it only opens a clock gate and picks one of two counts.
  logic                  write_clk;
  logic                  read_clk;
  logic [COUNT_BITS-1:0] count_kept;
  logic [COUNT_BITS-1:0] count_popped;

  drr_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (push | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!reset_n)
      write_select <= DEPTH'(1);
    else
      write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
  end

  drr_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (pop | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!reset_n)
      read_select <= DEPTH'(1);
    else
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
  end

  assign count_kept = count + COUNT_BITS'(push);
  assign count_popped = count + COUNT_BITS'(push) - COUNT_BITS'(1);

  always_ff @(posedge clk) begin
    if (!reset_n)
      count <= '0;
    else
      count <= pop ? count_popped : count_kept;
  end

  assign empty = count == '0;

`ifndef SYNTHESIS
  // Invariants are judged once a reset of at least eight cycles has acted. From a random start state the reset
  // distribution's stages hold random values, so a shorter low pulse can release a unit while its neighbours still
  // send whatever they started with.
  logic       reset_seen;
  logic [3:0] reset_low_cycles;
  initial begin
    reset_seen = 1'b0;
    reset_low_cycles = '0;
  end
  always @(posedge clk) begin
    reset_low_cycles <= (reset_n === 1'b0) ? reset_low_cycles + 4'((reset_low_cycles != 4'hf)) : '0;
    if (reset_low_cycles >= 4'd7 && reset_n === 1'b0)
      reset_seen <= 1'b1;
  end

  // INVARIANTS
  no_overflow: assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1) count <= COUNT_BITS'(DEPTH));
  no_push_when_full: assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1) !push | pop | (count < COUNT_BITS'(DEPTH)));
  no_underflow: assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1) !pop | !empty);
`endif

endmodule
