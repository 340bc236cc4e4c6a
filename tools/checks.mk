# Simulator commands of the own checks (poppy, four states by default)

# RTL from an unknown start: $(SIM_RTL) TOP FILES...
SIM_RTL = poppy sim --timescale 1ns/1ps --seed 1 --threads $(THREADS) --top

# Layout netlists with the cell models, whose specify blocks are left out: $(SIM_GATES) TOP FILES...
SIM_GATES = poppy sim -nospecify --seed 1 --threads $(THREADS) --top

# Include folder of a testbench
SIM_INCDIR = +incdir+
