# SRAMS
set payloads [macros_of fakeram_256x128]
set links [macros_of fakeram7_256x32]
if {[llength $payloads] != 2 || [llength $links] != 1} {
  error "the bank needs two fakeram_256x128 and one fakeram7_256x32"
}
set link [lindex $links 0]
set payload_width [expr {[[[lindex $payloads 0] getMaster] getWidth] / double($dbu)}]
set payload_height [expr {[[[lindex $payloads 0] getMaster] getHeight] / double($dbu)}]
set link_width [expr {[[$link getMaster] getWidth] / double($dbu)}]
set link_height [expr {[[$link getMaster] getHeight] / double($dbu)}]

# OUTLINE
# The payload SRAMs set the height, 84 um plus at least 5.2 um of rows and
# wires above and below. The width follows from the area.
set end_room 5.2
set core_height [snap [expr {$payload_height + 2 * $end_room}] $row_height]

# Three columns on the west edge, each followed by a pin channel: payload,
# payload, link. The first keep-out is clipped by the core's west edge.
set column [snap [expr {$payload_width + $pin_channel}] $site_width]
set keep_out [expr {
  ($payload_width + $macro_halo) * ($payload_height + 2 * $macro_halo) +
  ($payload_width + 2 * $macro_halo) * ($payload_height + 2 * $macro_halo) +
  ($link_width + 2 * $macro_halo) * ($link_height + 2 * $macro_halo) -
  2 * $payload_width * $payload_height - $link_width * $link_height}]
set macro_area [expr {2 * $payload_width * $payload_height + $link_width * $link_height}]
set core_width [snap [expr {($row_area_needed + $macro_area + $keep_out) / $core_height}] $site_width]
create_outline $core_width $core_height

# SRAM PLACEMENT
# All three are MY, so their pins face east to the logic and the ports. The
# payload pair stands centred on the rows and the link SRAM level with their
# top. The second payload SRAM's write data and address pins then face the
# link SRAM across a pin channel, and its read data pins, lower down, face
# the read buffers directly.
set payload_y [expr {round(($core_margin + ($core_height - $payload_height) / 2) / $macro_grid_y) * $macro_grid_y}]
set link_y [expr {floor(($payload_y + $payload_height - $link_height) / $macro_grid_y) * $macro_grid_y}]
set x $core_margin
foreach payload $payloads {
  place_macro -macro_name [$payload getName] -location [list $x $payload_y] -orientation MY
  set x [expr {$x + $column}]
}
place_macro -macro_name [$link getName] -location [list $x $link_y] -orientation MY
foreach inst [concat $payloads $links] {
  $inst setPlacementStatus FIRM
}

# PIN ORDER, NORTH TO SOUTH
# u_bank0 stands R0 on the west with this edge facing the spine; mirrored
# copies on the east keep the order. Dispatch traffic comes first, since the
# dispatch sits at the north end of the spine, then the write bus from the
# ingress, then pops and read data per core towards the crossbar in the south.
set pin_edge right
set pin_order {}
foreach base {
  desc_valid desc_slot desc_q desc_handler desc_len desc_src desc_args desc_credit
  cmd_valid cmd_release cmd_started cmd_q cmd_ctx cmd_slot cmd_len
  retire rel_ack_valid rel_ack_ctx slot_credit
  wr_valid wr_sop wr_flit
  clk rst_n scan_en scan_in scan_out
  pop_valid pop_ctx
} {
  lappend pin_order {*}[port_bits $base]
}
set data_width [expr {[port_width rd_data] / 4}]
foreach core {0 1 2 3} {
  lappend pin_order {*}[port_bits rd_valid $core 1] {*}[port_bits rd_last $core 1] \
    {*}[port_bits rd_data [expr {$core * $data_width}] $data_width]
}
