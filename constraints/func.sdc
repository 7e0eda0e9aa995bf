# clocks
create_clock -name core_clk -period 1176 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_en is held low in this mode, so the scan muxes and clock gate test pins stay off
set_case_analysis 0 [get_ports scan_en]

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
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# issue queue, wake
set wake [get_ports iq_wake_*]
set_input_delay {*}$core -max 470 $wake
set_input_delay {*}$core -min 0 $wake

# issue queue, payloads and other inputs
set issue_in [get_ports {iq_payload_* iq_entry_thread iq_reissue_ready iq_reissue_retry}]
set_input_delay {*}$core -max 530 $issue_in
set_input_delay {*}$core -min 0 $issue_in

# issue queue, cancel
set cancel [get_ports iq_cancel_*]
set_output_delay {*}$core -max 530 $cancel
set_output_delay {*}$core -min 0 $cancel

# issue queue, reissue and other outputs
set issue_out [get_ports {iq_reissue_* iq_load_grant iq_pick_*} -filter "direction == output"]
set_output_delay {*}$core -max 590 $issue_out
set_output_delay {*}$core -min 0 $issue_out

# data cache
set cache [get_ports dc_*]
set_input_delay {*}$core -max 640 $cache
set_input_delay {*}$core -min 0 $cache

# register ring
set ring_in [get_ports ring_in_*]
set_input_delay {*}$ring -max 2000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set ring_out [get_ports ring_out_*]
set_output_delay {*}$ring -max 2000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# scan, chain 15 in ring_clk and the others in core_clk
set core_scan_in [get_ports scan_en]
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 588 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 588 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]

# clock crossings
# the clocks are asynchronous and every crossing ends in a synchronizer, so each is bounded to one core period and its hold check is cut
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# status handshake
# the core answers a change of status_ack within three core periods, and the ring node must see the answer by the
# next ring edge: 4000 - 3 x 1176 = 472 ps for both crossings, clock to output and setup included. each crossing is
# bounded to 195 ps, so with 35 ps of uncertainty on each the loop leaves 12 ps for ring clock skew. the 850 MHz
# figure binds both grades, since they share one layout
set_max_delay 195 -ignore_clock_latency -from [get_cells {u_ring_node.status_ack*}] -to [get_pins {u_ring_core.u_status_ack_sync.first_stage*/D}]
set_max_delay 195 -ignore_clock_latency -from [get_cells {u_ring_core.status_request*}] -to [get_pins {u_ring_node.u_status_request_sync.first_stage*/D}]

# resets
# both resets are asynchronous and feed only their reset synchronizers, so they are bounded like a crossing with the hold check cut
# the zero input delays only give the pins a clock, and the bound replaces their setup check
set_input_delay 0 -clock core_clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
