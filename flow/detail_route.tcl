source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings_place.tcl
source $::env(FLOW_DIR)/settings_route.tcl
set level $::env(LEVEL)
set results $::env(RESULTS)
set_thread_count $::env(THREADS)
read_db $results/5_grt.odb
set block [ord::get_db_block]
if {![grt::have_routes]} {
  error "5_grt.odb holds no global routes"
}

# DETAILED ROUTE
set_routing_layers -signal M2-$top_routing_layer -clock $clock_bottom_layer-$top_routing_layer
set violations_report $results/5_route.drc.rpt
detailed_route \
  -output_drc $violations_report \
  -droute_end_iter $droute_end_iteration \
  -drc_report_iter_step 10 \
  -verbose 1

# ROUTER VIOLATIONS
set channel [open $violations_report]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel

# ANTENNAS
set antenna_nets [check_antennas -report_file $results/5_route.antenna.rpt]

puts "route: $level, $violations router violations, $antenna_nets antenna nets"
write_db $results/5_route.odb
