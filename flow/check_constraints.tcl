source $::env(FLOW_DIR)/open.tcl
set mode $::env(MODE)
set stage $::env(STAGE)
open_stage $stage
read_constraints $mode

# HELD CLOCK GATES
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# leaves every register behind a gate untimed in shift. Sign-off times them,
# so here the case value moves from the gates to the flops' SE pins.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
}

# SETUP CHECKS
# Every endpoint constrained, every register clocked, no loop, no port
# without a delay. Any finding fails the stage.
set report $results/$stage.$mode.check
set findings $report.findings
check_setup -verbose > $findings
set channel [open $findings]
set text [string trim [read $channel]]
close $channel
if {$text ne ""} {
  puts $text
  error "check_setup in $mode mode has findings"
}
file delete $findings

# HALF-CONSTRAINED ENDPOINTS
# check_setup accepts an endpoint with a hold check alone, such as a port
# with only a -min delay. Each endpoint needs both or neither.
set partial {}
foreach endpoint [sta::endpoints] {
  set setup_untimed [expr {[get_property $endpoint slack_max] eq "INF"}]
  set hold_untimed [expr {[get_property $endpoint slack_min] eq "INF"}]
  if {$setup_untimed != $hold_untimed} {
    lappend partial [get_full_name $endpoint]
  }
}
if {[llength $partial]} {
  puts [join [lrange [lsort $partial] 0 49] "\n"]
  error "[llength $partial] endpoints in $mode mode are timed for setup or hold only"
}

set channel [open $report w]
puts $channel "mode $mode"
puts $channel "constraints constraints/$level.$mode.sdc"
puts $channel "endpoints [sta::endpoint_count]"
puts $channel "check_setup clean"
close $channel
puts "check: $mode mode, [sta::endpoint_count] endpoints, all constrained"
