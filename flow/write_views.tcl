source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings_place.tcl
source $::env(FLOW_DIR)/settings_route.tcl
set level $::env(LEVEL)
set results $::env(RESULTS)
set role $::env(CORNER)
set views $results/views
set_thread_count $::env(THREADS)
file mkdir $views

# ONE CORNER
# Each timing model is written in a session of its own. With several
# corners loaded, every model would carry the slow clock-to-output.
set corner [dict get $view_corners $role]
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [kit_liberty $corner $place_flavours] $macro_liberty [partition_liberty $corner]] {
  read_liberty $lib
}
read_db $results/6_final.odb
read_spef $results/6_final.spef

# VIEW CONSTRAINTS
# The SPEF is read again because a load set after it is timed wrongly until
# then.
source $::env(FLOW_DIR)/view_constraints.tcl
set ::clock_tree_built 1
read_sdc [write_view_constraints $level $views/${level}_$role.sdc]
read_spef $results/6_final.spef

# TIMING MODEL
write_timing_model -library_name ${level}_$role -cell_name $level $views/${level}_$role.lib
puts "views: $level $role timing model ($corner), worst internal setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# LAYOUT VIEWS
# The abstract, netlist, parasitics, constraints and GDS do not depend on the
# corner, so the slow session writes them.
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  write_verilog $views/$level.v
  write_sdc -no_timestamp $views/$level.sdc
  file copy -force $results/6_final.spef $views/$level.spef
  file copy -force $results/6_final.gds $views/$level.gds

  set channel [open $views/$level.lef]
  set text [read $channel]
  close $channel
  foreach net {VDD VSS} {
    if {![regexp "PIN $net.*?LAYER $supply_pin_layer ;.*?END $net" $text]} {
      error "the abstract of $level has no $net pin on $supply_pin_layer"
    }
  }
  puts "views: $level abstract with [regexp -all {\n  PIN } $text] pins, netlist, SPEF, SDC and GDS"
}
