# simulator commands of the project's own checks

# bench runs in four states, on the RTL and on netlists with zero-delay cells
BENCH_SIM = $(SIM) --threads 4 --top mangalore_bin_tb
GATE_SIM = $(SIM) --threads 4 -nospecify --top mangalore_bin_tb

# scan shift on a netlist
SCAN_SIM = $(SIM) --threads 4 -nospecify --top scan_shift_tb
