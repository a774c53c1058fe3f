# SIMULATION OF THE OWN CHECKS
# Four states, zero delay: the placed netlists run with the kit's cell models and their specify blocks off.
CHECK_SIMULATE = poppy sim -nospecify --timescale 1ns/1ps --seed 1 --threads $(THREADS) --build-threads $(THREADS)
SCAN_SIMULATE = $(CHECK_SIMULATE) --top scan_shift_tb -f
RESET_SIMULATE = $(CHECK_SIMULATE) --top reset_x_tb -f

# RTL bench of the ECO's flag mutants, one core a build, into simulation/bench of the folder it runs in
BENCH_SIMULATE = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 1 --top drr_top_tb \
  --Mdir simulation -o bench -f
