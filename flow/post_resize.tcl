global_connect

# setup repair before legalization, only where placement left a miss
estimate_parasitics -placement
if { [sta::worst_slack -max] < 0 } {
  repair_timing -setup -verbose
}

# setup repair may have taken port buffers out: put one back behind each input port that meets logic
source [file dirname [info script]]/port_buffers.tcl
buffer_bare_input_ports BUFx3_ASAP7_75t_R
