include = "signoff/drr_slab.limits.toml"
design = "designs/drr_slab.json"

# Power and drop are judged in func by default, and in mbist by a run with -D power_mode=mbist -D power_run=test=march.
[vars]
power_mode = "func"
power_run = "test=workload"

[files]
synth = "build/drr_slab/synth/drr_slab.v"
def = "build/drr_slab/eco/drr_slab.def"
gds = "build/drr_slab/eco/drr_slab.gds"

# SRAM
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/drr_slab.func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/drr_slab.mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/drr_slab.shift.sdc"]

# PORT BUDGETS
# A launching slab brings its outputs to the pin by 480 ps, and a receiving slab takes them at 450 ps, which leaves
# about 40 ps for the channel and the clock difference between neighbours. Inputs may change 40 ps before the mean
# clock arrival, so every slab pads its own input paths for hold.
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [-0.040, 0.450]
output_ns = [0.0, 0.480]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the eight chains are stitched after the first placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a negative-level latch ends each scan chain, so the next slab's first flop keeps a half cycle of hold in shift"

# SPARE CELLS
# The spare cells' outputs are constant, since every input but a flop's clock is tied low, and open until a metal-only
# ECO connects them. The structure check finds no constant output among them, as no net leaves a spare, and an
# [[allow]] entry that matches no finding fails that check (drr_slab, run revb-slab-signoff-1), so none is listed.

# POWER
# Every macro is charged 1.5 mW on top of its view, which bounds any choice of active macros in both modes.
[power]
mode = "$power_mode"
workload = "$power_run"
macro_mw.fakeram_256x64 = 1.5
