// Behavioural model of the 256 x 64 macro with plain writes, for simulation only.
module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0] memory [0:255];

  // FAULT INJECTION
  // +ram_fault=HEX marks faulty macros, bit 16k + 4b + m for macro m of bank b in slab k, which matches the MBIST
  // report. An instance outside any slab takes bits [15:0]. A faulty macro reads bit 63 as 1, which MBIST's zero
  // background sees and no functional read uses, because the loader writes 0 there and the voxels end at bit 59.
  reg         stuck;
  reg [127:0] fault_flags;

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    string path;
    int slab;
    stuck = 1'b0;
    path = $sformatf("%m");
    if ($value$plusargs("ram_fault=%h", fault_flags)) begin
      slab = 0;
      for (int k = 0; k < 8; k++)
        if (contains(path, $sformatf("g_slab[%0d]", k)))
          slab = k;
      for (int f = 0; f < 16; f++)
        if (fault_flags[16*slab + f] && contains(path, $sformatf("g_bank[%0d]", f / 4))
            && contains(path, $sformatf("g_macro[%0d]", f % 4)))
          stuck = 1'b1;
    end
  end

  // The output is unknown after a cycle without chip enable, as in the kit model.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in] | {stuck, 63'd0};
    end
    else
      rd_out <= {64{1'bx}};
  end

endmodule
