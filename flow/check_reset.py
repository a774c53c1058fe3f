#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

from check_scan import CheckError, read_cell_models, read_netlist, write_flavours

# The slab registers rst_n once at its pin, so its registers are reset at the second edge that samples it low.
SLAB_RESET_STAGES = 1
SLAB_CONTROLS = ("ray_out_valid", "bist_fail")

SLAB_BENCH = """`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_STAGES = {stages};
  localparam int HOLD_CYCLES = 16;
  localparam int RUN_CYCLES = 200;
  localparam real PERIOD_NS = 0.8888;

  // PORTS
  logic clk = 1'b0;
{declarations}

  drr_slab dut (
{connections}
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // EDGE COUNTS
  int low_edges = 0;
  int high_edges = 0;
  int failures = 0;
  int known_after = -1;

  always @(posedge clk) begin
    if (!rst_n)
      low_edges <= low_edges + 1;
    else
      high_edges <= high_edges + 1;
  end

  // OUTPUT CHECKS
  always @(negedge clk) begin
    if (low_edges >= 1 && known_after < 0 && !$isunknown({{{controls}}}))
      known_after = low_edges;
    if (low_edges > RESET_STAGES && $isunknown({{{controls}}})) begin
      failures++;
      if (failures <= 20)
        $error("control output unknown: {formats} at %0.3f ns (%0d low edges, %0d high edges)", {controls},
               $realtime, low_edges, high_edges);
    end
  end

  // SEQUENCE
  initial begin
    repeat (HOLD_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    if (known_after < 0) begin
      failures++;
      $error("control outputs never known after reset");
    end
    $display("RESET FIGURE reset_stages %0d", RESET_STAGES);
    $display("RESET FIGURE known_after_low_edges %0d", known_after);
    if (failures == 0)
      $display("RESET X PASS");
    else
      $display("RESET X FAIL %0d", failures);
    $finish;
  end

endmodule
"""


def slab_bench(folder, module):
    declarations = []
    connections = []
    for port, (direction, width) in module.ports.items():
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        if direction == "input" and port != "clk":
            declarations.append(f"  logic {declared}{port} = '0;")
        elif direction == "output":
            declarations.append(f"  wire {declared}{port};")
        connections.append(f"    .{port}({port})")
    for port in SLAB_CONTROLS + ("rst_n",):
        if port not in module.ports:
            raise CheckError(f"the slab netlist has no port {port}")
    path = folder / "reset_x_tb.sv"
    path.write_text(SLAB_BENCH.format(
        stages=SLAB_RESET_STAGES,
        declarations="\n".join(declarations),
        connections=",\n".join(connections),
        controls=", ".join(SLAB_CONTROLS),
        formats=", ".join(f"{port} %b" for port in SLAB_CONTROLS)))
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--design", nargs="*", default=[], help="RTL files, or the placed netlist")
    parser.add_argument("--bench", help="the testbench, written here for a netlist when omitted")
    parser.add_argument("--cells", nargs="*", default=[])
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--stage", default="placed", help="name of the netlist's stage in the report")
    arguments = parser.parse_args()

    folder = Path(arguments.work)
    folder.mkdir(parents=True, exist_ok=True)
    if not arguments.design:
        raise CheckError("no design files")
    for path in arguments.design + arguments.cells + arguments.models + ([arguments.bench] if arguments.bench else []):
        if not Path(path).is_file():
            raise CheckError(f"missing input {path}")

    # Bench and file list
    files = list(arguments.cells)
    if arguments.cells:
        modules = {}
        for path in arguments.design:
            read_netlist(path, modules)
            print(f"netlist {path}")
        if arguments.level not in modules:
            raise CheckError(f"no module {arguments.level} in {' '.join(arguments.design)}")
        cells = read_cell_models(arguments.cells + arguments.models)
        files.append(str(write_flavours(folder, modules, cells)))
    if arguments.bench:
        bench = Path(arguments.bench)
    elif arguments.cells:
        bench = slab_bench(folder, modules[arguments.level])
    else:
        raise CheckError("no testbench for an RTL design")
    files += arguments.models + arguments.design + [str(bench)]
    file_list = folder / "files.f"
    file_list.write_text("\n".join(files) + "\n")

    # Simulation
    try:
        result = subprocess.run(shlex.split(arguments.simulate) + [str(file_list)], capture_output=True, text=True)
    except OSError as error:
        raise CheckError(f"the simulator did not start: {error}")
    design = f"{arguments.stage} netlist" if arguments.cells else "RTL"
    log = result.stdout + result.stderr
    (folder / "simulation.log").write_text(log)
    errors = [line for line in log.splitlines() if re.match(r"^\s*(ERROR|Error|%Error|error)\b", line)]
    figures = [line.strip() for line in log.splitlines() if line.startswith("RESET FIGURE ")]
    verdict = [line.strip() for line in log.splitlines() if line.startswith("RESET X ")]
    for line in figures + errors[:20]:
        print(line)
    if result.returncode != 0 or verdict != ["RESET X PASS"] or len(figures) < 2:
        if not verdict:
            print("\n".join(log.splitlines()[-20:]))
        print(f"FAIL four-state reset of the {design} of {arguments.level}: exit {result.returncode}, "
              f"{verdict[0] if verdict else 'no verdict'} (log {folder / 'simulation.log'})")
        return 1
    print(f"RESET PASS {arguments.level} {design}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
