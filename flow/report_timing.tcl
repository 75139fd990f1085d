source $::env(FLOW_DIR)/open.tcl
set mode $::env(MODE)
set stage $::env(STAGE)
open_stage $stage
read_constraints $mode
set_routing_layers -signal M2-$top_routing_layer -clock M2-$top_routing_layer
estimate_parasitics -placement
set block [ord::get_db_block]

# RESERVED SLACK
# The handler tables keep 350 ps at their address and enable pins for the
# base adder that a later change puts in front of them.
set reserved_slack_ps [dict create mdu_dispatch [dict create fakeram_256x64 350]]

set report $results/$stage.$mode.timing
set channel [open $report w]

# SUMMARY
set worst [worst_slack -max]
set total [total_negative_slack -max]
set worst_path [find_timing_paths -path_delay max -group_path_count 1]
set start [get_full_name [get_property $worst_path startpoint]]
set end [get_full_name [get_property $worst_path endpoint]]
puts $channel "SUMMARY"
puts $channel [format "%-22s %s" level $level]
puts $channel [format "%-22s %s" stage $stage]
puts $channel [format "%-22s %s" mode "$mode, SS, ideal clocks, estimated wires"]
puts $channel [format "%-22s %.1f ps" wns [expr {min(0, $worst)}]]
puts $channel [format "%-22s %.1f ps" worst_slack $worst]
puts $channel [format "%-22s %.1f ps" tns $total]
puts $channel [format "%-22s %d" endpoints [sta::endpoint_count]]
puts $channel [format "%-22s %d" failing_endpoints [sta::endpoint_violation_count max]]
puts $channel [format "%-22s %s" worst_start $start]
puts $channel [format "%-22s %s" worst_end $end]

# SRAM INPUTS
# Worst setup slack into each macro's address and enable pins, then its
# write data, with the register that starts the path.
set sram_lines {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $macro_names} {
    continue
  }
  set name [$inst getName]
  foreach {group patterns} {address_enable {addr_in* ce_in we_in} write_data {wd_in*}} {
    set pins [get_pins [lmap pattern $patterns {format "%s/%s" $name $pattern}]]
    set path [find_timing_paths -to $pins -path_delay max -group_path_count 1]
    if {$path eq ""} {
      error "no timed path into $name $group"
    }
    set slack [get_property $path slack]
    set line [format "%-22s %-16s %-15s %8.1f ps from %s" $name $master $group $slack [get_full_name [get_property $path startpoint]]]
    if {$group eq "address_enable" && [dict exists $reserved_slack_ps $level $master]} {
      set reserved [dict get $reserved_slack_ps $level $master]
      append line [format "  (%d ps reserved: %s)" $reserved [expr {$slack >= $reserved ? "kept" : "short"}]]
      puts "timing: $name address and enable slack [format %.1f $slack] ps, $reserved ps reserved"
    }
    lappend sram_lines $line
  }
}
puts $channel ""
puts $channel "SRAM INPUTS"
foreach line [lsort $sram_lines] {
  puts $channel $line
}
puts $channel ""
close $channel

# WORST PATHS
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

puts [format "timing: %s %s, worst slack %.1f ps, tns %.1f ps, %s to %s" $level $mode $worst $total $start $end]
