source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings_place.tcl
source $::env(FLOW_DIR)/settings_route.tcl
source $::env(FLOW_DIR)/eco_route.tcl
set level $::env(LEVEL)
set results $::env(RESULTS)
set_thread_count $::env(THREADS)
set start [clock seconds]
set input_stage [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_route"}]

# EXTRACTION BEFORE
# Extraction rewrites every wire and drops the router's patches, so the input
# is extracted in a session of its own and only its SPEF is read here.
set extraction [format {
  set_thread_count %s
  read_db %s
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file %s
  write_spef %s
} $::env(THREADS) $results/$input_stage.odb $platform_dir/rcx_patterns.rules $results/5_eco.before.spef]
file delete $results/5_eco.before.spef
exec [info nameofexecutable] -no_init -no_splash -threads $::env(THREADS) << $extraction >& $results/logs/5_eco.extract.log
if {![file exists $results/5_eco.before.spef]} {
  error "the extraction of $input_stage.odb wrote no SPEF, see logs/5_eco.extract.log"
}

# TIMING BEFORE
# Nets that repair adds are not in the SPEF, so the placement estimate stays
# under it for them.
open_route_stage $input_stage
read_route_constraints
set block [ord::get_db_block]
estimate_parasitics -placement
foreach corner $route_corners {
  read_spef -corner $corner $results/5_eco.before.spef
}
set setup_before [worst_slack -scene SS -max]
set hold_before [worst_slack -scene FF -min]
puts [format "timing: %s %s extracted, setup %.1f ps at SS, hold %.1f ps at FF" $level $input_stage $setup_before $hold_before]

# REPAIR
eco_begin
set_placement_padding -global -left $place_padding -right $place_padding
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin_ps
repair_hold
eco_legalize
check_placement -verbose
global_connect

# INCREMENTAL ROUTE
set eco [eco_finish_routing $results/5_eco.drc.rpt $results/5_eco.release]

# CHECKS
set unrouted [eco_unrouted_nets]
set antenna_nets [check_antennas -report_file $results/5_eco.antenna.rpt]
set violations [dict get $eco router_violations]
set failed [expr {$violations > 0 || [llength $unrouted] > 0}]

# ECO DATABASE
# Written before the extraction below. A failed round is kept under another
# name, so that make never takes it for the stage's result.
if {$failed} {
  write_db $results/5_eco.failed.odb
} else {
  write_db $results/5_eco.odb
  file delete $results/5_eco.release
}

# EXTRACTION AFTER
if {!$failed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $results/5_eco.spef
  foreach corner $route_corners {
    read_spef -corner $corner $results/5_eco.spef
  }
  report_route_stage 5_eco
}
set runtime [expr {[clock seconds] - $start}]

# REPORT
set channel [open $results/5_eco.report w]
puts $channel "ECO"
puts $channel [format "%-22s %s" level $level]
puts $channel [format "%-22s %s" input $input_stage.odb]
puts $channel [format "%-22s %s" result [expr {$failed ? "failed" : "passed"}]]
puts $channel [format "%-22s %d" cells_added [dict get $eco cells_added]]
puts $channel [format "%-22s %d" cells_removed [dict get $eco cells_removed]]
puts $channel [format "%-22s %d" cells_moved [dict get $eco cells_moved]]
puts $channel [format "%-22s %d" nets_routed [dict get $eco nets_routed]]
puts $channel [format "%-22s %d" nets_rerouted [dict get $eco nets_rerouted]]
puts $channel [format "%-22s %d" router_violations $violations]
puts $channel [format "%-22s %d" unrouted_nets [llength $unrouted]]
puts $channel [format "%-22s %d" antenna_nets $antenna_nets]
puts $channel [format "%-22s %d s" runtime $runtime]
puts $channel [format "%-22s %.1f ps" setup_worst_ss_before $setup_before]
puts $channel [format "%-22s %.1f ps" hold_worst_ff_before $hold_before]
if {!$failed} {
  puts $channel [format "%-22s %.1f ps" setup_worst_ss_after [worst_slack -scene SS -max]]
  puts $channel [format "%-22s %.1f ps" hold_worst_ff_after [worst_slack -scene FF -min]]
}
puts $channel ""
puts $channel "Slack is read on extracted parasitics before and after the round. Repair"
puts $channel "itself sees the input's SPEF, with the placement estimate for new nets."
close $channel

puts [format "route: %s eco, %d cells added, %d moved, %d nets rerouted, %d router violations, %d antenna nets, %d s" \
  $level [dict get $eco cells_added] [dict get $eco cells_moved] [dict get $eco nets_rerouted] \
  $violations $antenna_nets $runtime]
# A violation between a routed net and a held one can't be mended in this
# run, since the held net is fixed. The nets of every violation go to the
# release file, and the next run of the stage routes them again.
if {$violations} {
  set channel [open $results/5_eco.drc.rpt]
  set names [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {set name}]]
  close $channel
  set channel [open $results/5_eco.release a]
  puts $channel $names
  close $channel
  error "$violations router violations left, see 5_eco.drc.rpt; their [llength $names] nets are written to 5_eco.release for the next run"
}
if {[llength $unrouted]} {
  error "[llength $unrouted] nets are not routed: [lrange $unrouted 0 9]"
}
