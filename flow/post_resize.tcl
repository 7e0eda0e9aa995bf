global_connect

# setup repair before legalization, only where placement left a miss
estimate_parasitics -placement
if { [sta::worst_slack -max] < 0 } {
  repair_timing -setup -verbose
}
