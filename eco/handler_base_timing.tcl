source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings_place.tcl
source $::env(FLOW_DIR)/settings_route.tcl
source [file dirname [file normalize [info script]]]/handler_base_edit.tcl
set level $::env(LEVEL)
set results $::env(RESULTS)
set stage $::env(STAGE)
set_thread_count $::env(THREADS)
open_route_stage $stage

# PARASITICS
# A stage without its own SPEF is extracted here. The database is not
# written back, since extraction drops the router's patches.
set spef $results/$stage.spef
if {![file exists $spef]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
foreach corner $route_corners {
  read_spef -corner $corner $spef
}
read_route_constraints
foreach corner $route_corners {
  read_spef -corner $corner $spef
}

# ADDER ENDPOINTS
# The table pins and assigned_select take the base adder's sum; the new
# flops exist only after the ECO.
set adder_pins [get_pins {u_table0.u_ram/addr_in* u_table0.u_ram/ce_in u_table1.u_ram/addr_in* u_table1.u_ram/ce_in assigned_select_reg/D}]
set figures [dict create \
  adder_setup_ss [endpoint_slack $adder_pins max SS] \
  adder_hold_ff [endpoint_slack $adder_pins min FF]]
set flop_pins [get_pins -quiet {handler_base*_reg/D handler_access_reg/D}]
if {[llength $flop_pins]} {
  dict set figures new_flops_setup_ss [endpoint_slack $flop_pins max SS]
  dict set figures new_flops_hold_ff [endpoint_slack $flop_pins min FF]
}
dict set figures block_setup_ss [worst_slack -scene SS -max]
dict set figures block_hold_ff [worst_slack -scene FF -min]
dict set figures block_setup_tns_ss [total_negative_slack -scene SS -max]
dict set figures block_hold_tns_ff [total_negative_slack -scene FF -min]

set report $results/$stage.adder.timing
set channel [open $report w]
puts $channel [format "%-22s %s" stage $stage]
dict for {key value} $figures {
  puts $channel [format "%-22s %.1f ps" $key $value]
}
puts $channel ""
close $channel
report_checks -path_delay max -scenes SS -to $adder_pins -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -scenes FF -to $adder_pins -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
if {[llength $flop_pins]} {
  report_checks -path_delay max -scenes SS -to $flop_pins -format full_clock_expanded -digits 1 >> $report
  report_checks -path_delay min -scenes FF -to $flop_pins -format full_clock_expanded -digits 1 >> $report
}
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded -digits 1 >> $report

puts "timing: $level $stage, [join [lmap {key value} $figures {format "%s %.1f" $key $value}] {, }] ps"
