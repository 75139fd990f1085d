source $::env(FLOW_DIR)/open.tcl

# NETLIST
read_lef $tech_lef
foreach lef [concat [kit_cell_lef $place_flavours] $macro_lef [lmap name $partitions {handoff_view $name lef}]] {
  read_lef $lef
}
read_verilog $results/1_synth.v
link_design $level
prepare_design

set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster $scan_cell]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "$level has no scan_en port"
}

# FLOP SWAP
# Each DFFHQNx1 is rebuilt as an SDFHx1 under the same name and nets. SDFH
# has QN only, like the flop it replaces, so the function is unchanged and
# the shift path inverts once per stage.
set swapped 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $type]} {
    continue
  }
  if {$type ne $flop_cell} {
    error "[$inst getName] is a $type, which has no scan replacement"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# CLOCK GATES
# The wrapper ties SE to scan_en, so every gate is open in shift.
set gates 0
foreach inst [$block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SE] getNet] ne $scan_enable} {
    error "clock gate [$inst getName] has SE off scan_en"
  }
  incr gates
}

puts "scan: $swapped flops replaced by $scan_cell, $gates clock gates on scan_en"
write_db $results/2_scan.odb
