source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings_place.tcl
source $::env(FLOW_DIR)/settings_route.tcl
set level $::env(LEVEL)
set results $::env(RESULTS)
set_thread_count $::env(THREADS)
open_route_stage 5_swap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FILL
# Each threshold flavour has its own implant, so each gets its own fillers.
set fillers {}
foreach flavour $place_flavours {
  foreach cell $filler_cells {
    lappend fillers [regsub {_R$} $cell _$flavour]
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# FINAL CHECKS
# Every row is covered by cells, so no n-well is left without a tap.
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + wide([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + wide([$master getWidth]) * [$master getHeight]}]
  }
}
if {$cell_area != $row_area} {
  error "cells cover [format %.3f [expr {($row_area - $cell_area) / double($dbu * $dbu)}]] um2 less than the rows"
}

# Every signal net with a load has wires.
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] nets are not routed: [lrange $unrouted 0 9]"
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}
set antenna_nets [check_antennas -report_file $results/6_final.antenna.rpt]

# FINAL DATABASE
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# GDS
# KLayout reads the DEF with the platform's layer map and merges the kit's
# cell layouts, so cells stay instances. Its LEF paths count from the DEF's
# folder, or the vias are lost with only a warning. The fakerams have no
# layout and stay empty.
# At the top, the partitions' hand-off abstracts and layouts join them.
set lyt $results/6_final.lyt
set lef_files [concat $tech_lef [kit_cell_lef $place_flavours] $macro_lef [lmap name $partitions {handoff_view $name lef}]]
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt \
  --output $lyt \
  --lef-files {*}$lef_files \
  --reference-dir $results
set cell_gds [lmap flavour $place_flavours {format %s/gds/asap7sc7p5t_28_%s_220121a.gds $platform_dir $flavour}]
lappend cell_gds {*}[lmap name $partitions {handoff_view $name gds}]
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
file delete -force $results/6_final.gds
exec klayout -zz \
  -rd design_name=$level \
  -rd in_def=$results/6_final.def \
  -rd in_files=[join $cell_gds " "] \
  -rd seal_file= \
  -rd out_file=$results/6_final.gds \
  -rd tech_file=$lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $results/logs/6_final.gds.log
if {![file exists $results/6_final.gds]} {
  error "KLayout wrote no GDS, see logs/6_final.gds.log"
}

# EXTRACTED TIMING
# One set of extraction rules serves both corners, and each corner reads the
# SPEF itself, since one read leaves the fast corner's hold a few ps off. The
# SPEF is read again after the constraints, because a load set after it is
# timed wrongly until then.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner $route_corners {
  read_spef -corner $corner $results/6_final.spef
}
read_route_constraints
foreach corner $route_corners {
  read_spef -corner $corner $results/6_final.spef
}
report_route_stage 6_final
puts "check: $level final, [llength [$block getInsts]] instances with fill, $antenna_nets antenna nets"
