# Command line of the simulator, for the gate-level tests

SIMULATOR ?= poppy

# simulate_netlist TOP FILES: compiles and runs at once in four states, from X.
# The cells' specify blocks are left out, so the netlist runs with zero delay.
simulate_netlist = $(SIMULATOR) sim -nospecify --threads 4 --timescale 1ns/1ps --top $(1) $(2)
