yosys -import
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings_synth.tcl
set top $::env(LEVEL)
set results $::env(RESULTS)

# LIBRARIES
# Kit cells, the clock gate and the fakerams are black boxes from Liberty.
set cell_liberty [kit_liberty SS $synth_flavours]
foreach lib [concat $cell_liberty $macro_liberty] {
  read_liberty -lib $lib
}

# RTL
foreach file $::env(RTL_FILES) {
  read_verilog -sv $file
}

# Partitions under the top are read by their ports only.
foreach file [split [string trim $::env(BLACKBOX_FILES)]] {
  read_verilog -sv -lib $file
}

# PARAMETERS
# Overrides such as RD_DEPTH=5 serve trial runs, so the RTL stays as it is.
foreach setting [split [string trim $::env(PARAMETERS)]] {
  lassign [split $setting =] name value
  chparam -set $name $value $top
}

hierarchy -check -top $top

# GENERIC SYNTHESIS
synth -flatten -top $top -run :fine
chformal -remove
delete {t:$print}
synth -top $top -run fine:check
opt_clean -purge

# REGISTER NAMES
# Flops are named after the register they hold before mapping, so the names
# survive into the placed database and the equivalence check.
splitnets
yosys rename -wire -suffix _reg {t:*DFF*}

# FLOPS
set seq_liberty [lsearch -inline -glob $cell_liberty *SEQ_[lindex $synth_flavours 0]VT_SS*]
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_liberty {*}$dont_use_args
opt

# COMBINATIONAL LOGIC
set liberty_args {}
foreach lib $cell_liberty {
  lappend liberty_args -liberty $lib
}
abc -D $abc_delay_ps {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# TIES AND PORT BUFFERS
setundef -zero
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf $buffer_cell A Y
opt_clean -purge
check -assert -mapped -noinit

# NETLIST
write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v

# CELL COUNT
# Buffers and ties are counted apart from the logic.
proc count_cells {selection} {
  set text [tee -q -s result.string select -count {*}$selection]
  return [lindex $text 0]
}

set total [count_cells {t:*_ASAP7_* t:fakeram*}]
set buffers [count_cells {t:BUF*_ASAP7_* t:HB*_ASAP7_*}]
set ties [count_cells {t:TIE*_ASAP7_*}]
set flops [count_cells {t:DFF*_ASAP7_*}]
set gates [count_cells {t:ICG*_ASAP7_*}]
set macros [count_cells {t:fakeram*}]
set lvt [count_cells {t:*_ASAP7_75t_L}]
set slvt [count_cells {t:*_ASAP7_75t_SL}]
set blocks [count_cells [join [lmap name $partition_modules {format "t:$name"}]]]
set report [open $results/1_synth.cells w]
puts $report [format "%-12s %s" level $top]
puts $report [format "%-12s %s" parameters [expr {$::env(PARAMETERS) eq "" ? "default" : $::env(PARAMETERS)}]]
puts $report [format "%-12s %d" cells $total]
puts $report [format "%-12s %d" logic [expr {$total - $buffers - $ties}]]
puts $report [format "%-12s %d" buffers $buffers]
puts $report [format "%-12s %d" ties $ties]
puts $report [format "%-12s %d" flops $flops]
puts $report [format "%-12s %d" clock_gates $gates]
puts $report [format "%-12s %d" macros $macros]
puts $report [format "%-12s %d" lvt $lvt]
puts $report [format "%-12s %d" slvt $slvt]
puts $report [format "%-12s %d" partitions $blocks]
close $report
tee -q -o $results/1_synth.stat stat {*}$liberty_args
