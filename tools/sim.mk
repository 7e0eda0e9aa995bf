# gate-level runs of the routed netlist, zero delay
SIM_GATE = poppy sim --timescale 1ns/1ps -nospecify --threads 4

# four-state reset run of the RTL
SIM_X_RESET = poppy sim --timescale 1ns/1ps --no-assert --top tb_x_reset --seed 1

# testbench runs of the RTL with a failing variant, four-state
SIM_BENCH = poppy sim --timescale 1ns/1ps --threads 4 --top tb_novara_rpl --seed 1

# the picker's two forms of the start side by side, two-state
SIM_PICKER = poppy sim --timescale 1ns/1ps --top tb_picker_start --seed 1
