source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings_place.tcl
source $::env(FLOW_DIR)/settings_route.tcl
set level $::env(LEVEL)
set results $::env(RESULTS)
set_thread_count $::env(THREADS)
open_route_stage 5_cts
read_route_constraints $port_guard_ps

# LAYERS
set_routing_layers -signal M2-$top_routing_layer -clock $clock_bottom_layer-$top_routing_layer
foreach {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# PIN ACCESS
# One thread only. On eight, some access points were stored in the order
# the threads finished, which changed under load, and so did the written
# database (24 of 10,859 points on the ECO's dispatch).
set_thread_count 1
pin_access
set_thread_count $::env(THREADS)

# GLOBAL ROUTE
# Overflow stops the stage, with the congestion map left for the viewer.
global_route -congestion_report_file $results/5_grt.congestion.rpt -verbose

# REPAIR ON ROUTED WIRES
set_placement_padding -global -left $place_padding -right $place_padding
estimate_parasitics -global_routing
report_route_stage 5_grt_routed

# Hold buffers on the input ports and the legalizer each undo part of the
# setup repair, so the round runs three times.
foreach round {1 2 3} {
  if {$round in $slew_repair_rounds} {
    repair_design -slew_margin $route_slew_margin -cap_margin $repair_cap_margin
  }
  repair_timing -setup -setup_margin $setup_margin_ps
  repair_hold
  global_route -start_incremental
  legalize_repair
  global_route -end_incremental -congestion_report_file $results/5_grt.congestion_$round.rpt
  estimate_parasitics -global_routing
}
# LAST SLEW REPAIR
# Setup and hold repair in the later rounds, and the legalizer after them,
# can put a net back over the slew limit. The dispatch's winner select (80
# loads behind one buffer) ended the rounds at 326 ps and read 366 ps
# routed. Where a pin is still over the limit, slew is repaired once more.
set slew_violations [sta::max_slew_violation_count]
if {$slew_violations > 0} {
  puts "check: $slew_violations pins over the slew limit after the rounds, repaired again"
  repair_design -slew_margin $route_slew_margin -cap_margin $repair_cap_margin
  global_route -start_incremental
  legalize_repair
  global_route -end_incremental -congestion_report_file $results/5_grt.congestion_slew.rpt
  estimate_parasitics -global_routing
}
check_placement -verbose
global_connect

report_route_stage 5_grt
write_db $results/5_grt.odb
