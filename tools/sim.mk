# gate-level runs of the routed netlist, zero delay
SIM_GATE = poppy sim --timescale 1ns/1ps -nospecify --threads 4

# four-state reset run of the RTL
SIM_X_RESET = poppy sim --timescale 1ns/1ps --no-assert --top tb_x_reset --seed 1
