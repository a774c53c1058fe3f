include = "signoff/drr_top.limits.toml"
design = "design.json"
patience = 3

# The slab's views from its routed layout. An early run before the slab is routed takes the top's own views of the
# placed slab instead (-D slab_views=build/drr_top/views).
# Power and drop are judged in func by default, and in mbist by a run with -D power_mode=mbist -D power_run=test=mbist.
[vars]
slab_views = "build/drr_slab/views"
power_mode = "func"
power_run = "test=workload"

[files]
synth = "build/drr_top/synth/drr_top.v"
def = "build/drr_top/final.def"
gds = "build/drr_top/final.gds"

# HARDENED SLAB
[[macro]]
name = "drr_slab"
lef = "$slab_views/drr_slab.lef"
gds = "build/drr_slab/eco/drr_slab.gds"
lib = { slow = "$slab_views/drr_slab_SS.lib", typical = "$slab_views/drr_slab_TT.lib", fast = "$slab_views/drr_slab_FF.lib" }

# The SRAM inside every slab
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/drr_top.func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/drr_top.mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/drr_top.shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, "g_slab*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first placement; the west parts' lockup latches then drive slab 0's scan_in pins, which the slab's own equivalence proof shows unread with scan_en at 0, so they are held at 0 in both designs"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each west part of a scan chain ends in a negative-level lockup latch that hands its data to slab 0"

# BUMP ARRAY
# One feed point a bump, on the M9 strap under it; 50 um pitch for each rail.
[power]
mode = "$power_mode"
workload = "$power_run"
sources.VDD = [["M9", 25.0, 22.5], ["M9", 25.0, 72.5], ["M9", 25.0, 122.5], ["M9", 25.0, 172.5], ["M9", 75.0, 22.5], ["M9", 75.0, 72.5], ["M9", 75.0, 122.5], ["M9", 75.0, 172.5], ["M9", 125.0, 22.5], ["M9", 125.0, 72.5], ["M9", 125.0, 122.5], ["M9", 125.0, 172.5], ["M9", 175.0, 22.5], ["M9", 175.0, 72.5], ["M9", 175.0, 122.5], ["M9", 175.0, 172.5], ["M9", 225.0, 22.5], ["M9", 225.0, 72.5], ["M9", 225.0, 122.5], ["M9", 225.0, 172.5], ["M9", 275.0, 22.5], ["M9", 275.0, 72.5], ["M9", 275.0, 122.5], ["M9", 275.0, 172.5], ["M9", 325.0, 22.5], ["M9", 325.0, 72.5], ["M9", 325.0, 122.5], ["M9", 325.0, 172.5], ["M9", 375.0, 22.5], ["M9", 375.0, 72.5], ["M9", 375.0, 122.5], ["M9", 375.0, 172.5], ["M9", 425.0, 22.5], ["M9", 425.0, 72.5], ["M9", 425.0, 122.5], ["M9", 425.0, 172.5], ["M9", 475.0, 22.5], ["M9", 475.0, 72.5], ["M9", 475.0, 122.5], ["M9", 475.0, 172.5], ["M9", 525.0, 22.5], ["M9", 525.0, 72.5], ["M9", 525.0, 122.5], ["M9", 525.0, 172.5], ["M9", 575.0, 22.5], ["M9", 575.0, 72.5], ["M9", 575.0, 122.5], ["M9", 575.0, 172.5], ["M9", 625.0, 22.5], ["M9", 625.0, 72.5], ["M9", 625.0, 122.5], ["M9", 625.0, 172.5], ["M9", 675.0, 22.5], ["M9", 675.0, 72.5], ["M9", 675.0, 122.5], ["M9", 675.0, 172.5], ["M9", 725.0, 22.5], ["M9", 725.0, 72.5], ["M9", 725.0, 122.5], ["M9", 725.0, 172.5], ["M9", 775.0, 22.5], ["M9", 775.0, 72.5], ["M9", 775.0, 122.5], ["M9", 775.0, 172.5], ["M9", 825.0, 22.5], ["M9", 825.0, 72.5], ["M9", 825.0, 122.5], ["M9", 825.0, 172.5], ["M9", 875.0, 22.5], ["M9", 875.0, 72.5], ["M9", 875.0, 122.5], ["M9", 875.0, 172.5], ["M9", 925.0, 22.5], ["M9", 925.0, 72.5], ["M9", 925.0, 122.5], ["M9", 925.0, 172.5], ["M9", 975.0, 22.5], ["M9", 975.0, 72.5], ["M9", 975.0, 122.5], ["M9", 975.0, 172.5], ["M9", 1025.0, 22.5], ["M9", 1025.0, 72.5], ["M9", 1025.0, 122.5], ["M9", 1025.0, 172.5], ["M9", 1075.0, 22.5], ["M9", 1075.0, 72.5], ["M9", 1075.0, 122.5], ["M9", 1075.0, 172.5], ["M9", 1125.0, 22.5], ["M9", 1125.0, 72.5], ["M9", 1125.0, 122.5], ["M9", 1125.0, 172.5], ["M9", 1175.0, 22.5], ["M9", 1175.0, 72.5], ["M9", 1175.0, 122.5], ["M9", 1175.0, 172.5], ["M9", 1225.0, 22.5], ["M9", 1225.0, 72.5], ["M9", 1225.0, 122.5], ["M9", 1225.0, 172.5], ["M9", 1275.0, 22.5], ["M9", 1275.0, 72.5], ["M9", 1275.0, 122.5], ["M9", 1275.0, 172.5]]
sources.VSS = [["M9", 50.0, 22.5], ["M9", 50.0, 72.5], ["M9", 50.0, 122.5], ["M9", 50.0, 172.5], ["M9", 100.0, 22.5], ["M9", 100.0, 72.5], ["M9", 100.0, 122.5], ["M9", 100.0, 172.5], ["M9", 150.0, 22.5], ["M9", 150.0, 72.5], ["M9", 150.0, 122.5], ["M9", 150.0, 172.5], ["M9", 200.0, 22.5], ["M9", 200.0, 72.5], ["M9", 200.0, 122.5], ["M9", 200.0, 172.5], ["M9", 250.0, 22.5], ["M9", 250.0, 72.5], ["M9", 250.0, 122.5], ["M9", 250.0, 172.5], ["M9", 300.0, 22.5], ["M9", 300.0, 72.5], ["M9", 300.0, 122.5], ["M9", 300.0, 172.5], ["M9", 350.0, 22.5], ["M9", 350.0, 72.5], ["M9", 350.0, 122.5], ["M9", 350.0, 172.5], ["M9", 400.0, 22.5], ["M9", 400.0, 72.5], ["M9", 400.0, 122.5], ["M9", 400.0, 172.5], ["M9", 450.0, 22.5], ["M9", 450.0, 72.5], ["M9", 450.0, 122.5], ["M9", 450.0, 172.5], ["M9", 500.0, 22.5], ["M9", 500.0, 72.5], ["M9", 500.0, 122.5], ["M9", 500.0, 172.5], ["M9", 550.0, 22.5], ["M9", 550.0, 72.5], ["M9", 550.0, 122.5], ["M9", 550.0, 172.5], ["M9", 600.0, 22.5], ["M9", 600.0, 72.5], ["M9", 600.0, 122.5], ["M9", 600.0, 172.5], ["M9", 650.0, 22.5], ["M9", 650.0, 72.5], ["M9", 650.0, 122.5], ["M9", 650.0, 172.5], ["M9", 700.0, 22.5], ["M9", 700.0, 72.5], ["M9", 700.0, 122.5], ["M9", 700.0, 172.5], ["M9", 750.0, 22.5], ["M9", 750.0, 72.5], ["M9", 750.0, 122.5], ["M9", 750.0, 172.5], ["M9", 800.0, 22.5], ["M9", 800.0, 72.5], ["M9", 800.0, 122.5], ["M9", 800.0, 172.5], ["M9", 850.0, 22.5], ["M9", 850.0, 72.5], ["M9", 850.0, 122.5], ["M9", 850.0, 172.5], ["M9", 900.0, 22.5], ["M9", 900.0, 72.5], ["M9", 900.0, 122.5], ["M9", 900.0, 172.5], ["M9", 950.0, 22.5], ["M9", 950.0, 72.5], ["M9", 950.0, 122.5], ["M9", 950.0, 172.5], ["M9", 1000.0, 22.5], ["M9", 1000.0, 72.5], ["M9", 1000.0, 122.5], ["M9", 1000.0, 172.5], ["M9", 1050.0, 22.5], ["M9", 1050.0, 72.5], ["M9", 1050.0, 122.5], ["M9", 1050.0, 172.5], ["M9", 1100.0, 22.5], ["M9", 1100.0, 72.5], ["M9", 1100.0, 122.5], ["M9", 1100.0, 172.5], ["M9", 1150.0, 22.5], ["M9", 1150.0, 72.5], ["M9", 1150.0, 122.5], ["M9", 1150.0, 172.5], ["M9", 1200.0, 22.5], ["M9", 1200.0, 72.5], ["M9", 1200.0, 122.5], ["M9", 1200.0, 172.5], ["M9", 1250.0, 22.5], ["M9", 1250.0, 72.5], ["M9", 1250.0, 122.5], ["M9", 1250.0, 172.5], ["M9", 1300.0, 22.5], ["M9", 1300.0, 72.5], ["M9", 1300.0, 122.5], ["M9", 1300.0, 172.5]]
