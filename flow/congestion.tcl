source $::env(FLOW_DIR)/open.tcl
set stage $::env(STAGE)
open_stage $stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $results/$stage.$::env(MODE).congestion
set_routing_layers -signal M2-$top_routing_layer -clock M2-$top_routing_layer

# GLOBAL ROUTE
# A trial route of the placed design, kept out of the database. Overflow is
# reported, not fixed, and the overflowing cells go to the marker file.
tee -file $report.log -quiet {
  global_route -allow_congestion -verbose -congestion_report_file $report.markers
}

# USAGE BY LAYER
# The router's own table of resources, demand and overflow per layer.
set channel [open $report.log]
set text [read $channel]
close $channel
set table [lindex [regexp -inline {Final congestion report:\s*\n(.*?Total[^\n]*)} $text] 1]
if {$table eq ""} {
  error "no congestion table in the global route log"
}

# OVERFLOW BY REGION
# Markers are counted in the regions of top logic and over the partitions.
set regions {}
set regions_file $results/3_floorplan.regions
if {[file exists $regions_file]} {
  set channel [open $regions_file]
  foreach line [split [string trim [read $channel]] "\n"] {
    lassign $line name x0 y0 x1 y1
    dict set regions $name [list $x0 $y0 $x1 $y1]
  }
  close $channel
}
set counts {}
set markers 0
if {[file exists $report.markers]} {
  set channel [open $report.markers]
  set marker_text [read $channel]
  close $channel
  foreach {match x0 y0 x1 y1} [regexp -all -inline {\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $marker_text] {
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set place other
    dict for {name box} $regions {
      lassign $box rx0 ry0 rx1 ry1
      if {$x >= $rx0 && $x <= $rx1 && $y >= $ry0 && $y <= $ry1} {
        set place $name
      }
    }
    dict incr counts $place
    incr markers
  }
}

set channel [open $report w]
puts $channel "LAYERS"
puts $channel $table
puts $channel ""
puts $channel "OVERFLOW MARKERS BY REGION"
dict for {name count} $counts {
  puts $channel [format "%-12s %d" $name $count]
}
puts $channel [format "%-12s %d" total $markers]
close $channel
file delete $report.log
set total_line [lindex [split [string trim $table] "\n"] end]
puts "route: $level $stage trial global route, [string trim $total_line], $markers overflow markers"
