# HANDLER TABLE SRAMS
set tables [macros_of fakeram_256x64]
if {[llength $tables] != 2} {
  error "the dispatch needs two fakeram_256x64, found [llength $tables]"
}
set table_master [[lindex $tables 0] getMaster]
set table_width [expr {[$table_master getWidth] / double($dbu)}]
set table_height [expr {[$table_master getHeight] / double($dbu)}]

# OUTLINE
# Every port sits on the south edge, two M5 tracks apart, which sets the
# core width with 5% to spare. The height then follows from the area.
set m5_pitch 0.048
set port_span [expr {[llength $signal_ports] * $pin_spacing_tracks * $m5_pitch}]
set core_width [snap [expr {1.05 * $port_span}] $site_width]
set min_width [expr {2 * $table_width + $pin_channel}]
if {$core_width < $min_width} {
  set core_width [snap $min_width $site_width]
}

# Both tables stand in the north corners, so each keep-out is clipped by
# the core on two sides.
set keep_out [expr {2 * (($table_width + $macro_halo) * ($table_height + $macro_halo) - $table_width * $table_height)}]
set core_area [expr {$row_area_needed + 2 * $table_width * $table_height + $keep_out}]
set core_height [snap [expr {$core_area / $core_width}] $row_height]
# The outline is held at the 78.894 x 89.640 um that the top's floorplan and
# the die area goal were set from. The mended arbiter added 124 cells, and
# the area alone then asked for one more row, 20.4 um2 over the goal. The
# utilization check below still applies.
set frozen_core_height [expr {89.640 - 2 * $core_margin}]
if {$core_height > $frozen_core_height + 1e-6} {
  set core_height $frozen_core_height
}

create_outline $core_width $core_height

# TABLE PLACEMENT
# The tables face each other across the north of the core, so the handler
# address and launch registers can sit between their pins, and the logic
# below reaches both. The first by name is MY on the west, the second R0 on
# the east.
set core_top [expr {$core_margin + $core_height}]
set table_y [expr {floor(($core_top - $table_height) / $macro_grid_y) * $macro_grid_y}]
set east_x [expr {$core_margin + floor(($core_width - $table_width) / $site_width) * $site_width}]
place_macro -macro_name [[lindex $tables 0] getName] -location [list $core_margin $table_y] -orientation MY
place_macro -macro_name [[lindex $tables 1] getName] -location [list $east_x $table_y] -orientation R0
foreach table $tables {
  $table setPlacementStatus FIRM
}

# PIN ORDER, WEST TO EAST
# Banks 0 and 1 lie to the west and banks 2 and 3 to the east, the core port
# registers straight south, and configuration and message credits come from
# the ingress on the west lane.
set pin_edge bottom
set pin_order [concat \
  [port_bits cfg_valid] [port_bits cfg_addr] [port_bits cfg_data] [port_bits msg_credit]]

set bank_ports {
  desc_valid desc_slot desc_q desc_handler desc_len desc_src desc_args desc_credit
  cmd_valid cmd_release cmd_started cmd_q cmd_ctx cmd_slot cmd_len
  retire rel_ack_valid rel_ack_ctx
}
proc bank_group {bank} {
  global bank_ports
  set names {}
  foreach base $bank_ports {
    set width [expr {[port_width $base] / 4}]
    lappend names {*}[port_bits $base [expr {$bank * $width}] $width]
  }
  return $names
}

lappend pin_order {*}[bank_group 0] {*}[bank_group 1]
lappend pin_order clk rst_n scan_en {*}[port_bits scan_in] {*}[port_bits scan_out]
foreach core {0 1 2 3} {
  lappend pin_order \
    {*}[port_bits rd_req_valid $core 1] {*}[port_bits rd_req_ctx [expr {2 * $core}] 2] \
    {*}[port_bits rd_req_ready $core 1] {*}[port_bits rel_valid $core 1] \
    {*}[port_bits rel_ctx [expr {2 * $core}] 2]
}
foreach base {launch_valid launch_core launch_ctx launch_ptr launch_len launch_src launch_entry launch_args} {
  lappend pin_order {*}[port_bits $base]
}
lappend pin_order {*}[bank_group 2] {*}[bank_group 3]
