source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings_place.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)
set views $::env(VIEWS)/$level
set_thread_count $::env(THREADS)

# ONE CORNER
# Each view is written in a session of its own. With several corners
# loaded, every view would carry the slow clock-to-output.
set process [dict get {slow SS typical TT fast FF} $corner]
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [kit_liberty $process $place_flavours] $macro_liberty] {
  read_liberty $lib
}
read_db $::env(RESULTS)/4_place.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-$top_routing_layer -clock M2-$top_routing_layer

# VIEW CONSTRAINTS
source $::env(FLOW_DIR)/view_constraints.tcl
read_sdc [write_view_constraints $level $views/${level}_$corner.sdc]

# TIMING MODEL
# Placed and unrouted, with an ideal clock, so the arcs are estimates.
estimate_parasitics -placement
set model $views/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $model

# CLOCK TREE PATHS
# The partition has no tree yet, but the model still gives its clock pin a
# clock tree path of several hundred ps through its unbuffered clock gates.
# Under an ideal clock OpenSTA takes that off every clock-to-output arc,
# which made them negative at the top. These groups are dropped, so that
# the arcs stand for an ideal clock inside, as in the partition's own run.
set channel [open $model]
set lines [split [read $channel] "\n"]
close $channel
set kept {}
set group {}
set depth 0
set dropped 0
foreach line $lines {
  if {$depth == 0 && [regexp {^\s*timing\(\) \{$} $line]} {
    set group [list $line]
    set depth 1
    continue
  }
  if {$depth > 0} {
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
      if {[regexp {timing_type : (min|max)_clock_tree_path;} [join $group "\n"]]} {
        incr dropped
      } else {
        lappend kept {*}$group
      }
    }
    continue
  }
  lappend kept $line
}
set channel [open $model w]
puts -nonewline $channel [join $kept "\n"]
close $channel
puts "views: $level $corner timing model at $process, $dropped clock tree path groups dropped"
