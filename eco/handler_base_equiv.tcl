yosys -import
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings_place.tcl
set results $::env(RESULTS)
set work $results/equiv
set eco_dir [file dirname [file normalize [info script]]]
file mkdir $work

# NETLISTS AS JSON
set liberty [concat [kit_liberty SS $place_flavours] $macro_liberty]
foreach {verilog json} [list $::env(ECO_SYNTH) $work/patched.json $::env(ECO_NETLIST) $work/layout.json] {
  design -reset
  foreach lib $liberty {
    read_liberty -lib -ignore_miss_dir $lib
  }
  read_verilog $verilog
  write_json $json
}

# CUT NETLISTS
# Registers, clock gates and SRAMs are matched by name. handler_base_netlist.py compares
# the register sets and each register's clock, simulates both netlists and
# writes the logic between the cuts as two combinational modules.
set structure_failed [catch {
  exec $::env(PYTHON_EXE) $eco_dir/handler_base_netlist.py equiv \
    --gold $work/patched.json --gate $work/layout.json --liberty {*}$liberty --outdir $work
} message]
puts $message

# PROOF
# Only the combinational libraries are read with their functions. ABC proves
# the miter's output constant.
design -reset
foreach lib [kit_liberty SS $place_flavours] {
  if {![string match *SEQ* $lib]} {
    read_liberty -ignore_miss_func $lib
  }
}
read_verilog $work/gold_cut.v $work/gate_cut.v
miter -equiv -flatten gold gate miter
hierarchy -top miter
flatten
opt_clean
techmap
opt -fast
aigmap
write_aiger -zinit $work/miter.aig
set proof [exec yosys-abc -c "read_aiger $work/miter.aig; print_stats; strash; iprove -v" 2>@1]
set channel [open $work/abc.log w]
puts $channel $proof
close $channel

if {![regexp {i/o\s*=\s*(\d+)/\s*(\d+)} $proof -> inputs outputs] || $inputs == 0 || $outputs != 1} {
  error "the miter has no inputs or not one output, see $work/abc.log"
}
set proved [regexp {Networks are equivalent|\mUNSATISFIABLE\M} $proof]
set channel [open $work/equiv.txt w]
puts $channel [format "%-22s %s" structure [expr {$structure_failed ? "failed" : "passed"}]]
puts $channel [format "%-22s %s" proof [expr {$proved ? "equivalent" : "not proved"}]]
puts $channel [format "%-22s %d" miter_inputs $inputs]
close $channel
puts "equiv: structure [expr {$structure_failed ? "failed" : "passed"}], ABC iprove on a miter with $inputs inputs: [expr {$proved ? "equivalent" : "not proved"}]"
if {$structure_failed || !$proved} {
  error "the layout netlist is not proved equal to the patched netlist, see $work"
}
