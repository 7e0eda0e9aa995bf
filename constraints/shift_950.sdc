# shift mode of the 950 MHz grade: shift.sdc with the crossings and resets bounded to the grade's core period, 1.052 ns
# clocks
create_clock -name shift_clk -period 10000 [get_ports clk]
create_clock -name ring_shift_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_en is held high in this mode, so every flop shifts and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# port drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# port loads
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views are typical only, so their own delays take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival shift_clk]
set ring [at_mean_arrival ring_shift_clk]

# core ports and chains 0 to 14, half the shift period
set core_in [get_ports {iq_* dc_* scan_en} -filter "direction == input"]
set core_out [get_ports iq_* -filter "direction == output"]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_in "scan_in\[$chain\]"
    lappend core_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 5000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 5000 $core_out
set_output_delay {*}$core -min 0 $core_out

# ring ports and the ring chain, half the shift period
set ring_in [get_ports {ring_in_* scan_in[15]}]
set ring_out [get_ports {ring_out_* scan_out[15]}]
set_input_delay {*}$ring -max 5000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 5000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# clock crossings
# the clocks are asynchronous and every crossing ends in a synchronizer, so each is bounded to one core period and its hold check is cut
set_max_delay 1052 -ignore_clock_latency -from [get_clocks shift_clk] -to [get_clocks ring_shift_clk]
set_max_delay 1052 -ignore_clock_latency -from [get_clocks ring_shift_clk] -to [get_clocks shift_clk]
set_false_path -hold -from [get_clocks shift_clk] -to [get_clocks ring_shift_clk]
set_false_path -hold -from [get_clocks ring_shift_clk] -to [get_clocks shift_clk]

# resets
# both resets are asynchronous and feed only their reset synchronizers, so they are bounded like a crossing with the hold check cut
# the zero input delays only give the pins a clock, and the bound replaces their setup check
set_input_delay 0 -clock shift_clk [get_ports rst_n]
set_input_delay 0 -clock ring_shift_clk [get_ports ring_rst_n]
set_max_delay 1052 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
