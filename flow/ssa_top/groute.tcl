# Top global route

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/setup.tcl

open_stage 3_place
set_routing_layers -signal $signal_layers -clock $clock_layers

# route on the gcell grid and report track demand
# Overflow is allowed here, so that the report shows where demand exceeds
# the tracks rather than stopping at the first failure.
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $report_dir/4_groute.congestion.rpt
estimate_parasitics -global_routing
report_stage_timing 4_groute

save_stage 4_groute
