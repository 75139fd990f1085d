source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings_place.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set report $::env(REPORT)
set partitions {u_bank0 mdu_bank u_bank1 mdu_bank u_bank2 mdu_bank u_bank3 mdu_bank u_dispatch mdu_dispatch}

# FAILURES
# A failed check is printed and the session goes on, so that one run shows
# every failure. Checks whose later figures would mean nothing stop it.
set failures 0

proc fail {reason} {
  global failures mode corner
  puts "flat: FAIL $mode $corner, $reason"
  incr failures
}

proc finish {} {
  global failures mode corner
  set memory ""
  if {[file readable /proc/self/status]} {
    set channel [open /proc/self/status]
    regexp {VmHWM:\s+(\d+) kB} [read $channel] -> kilobytes
    close $channel
    set memory [format ", peak memory %d MB" [expr {$kilobytes / 1024}]]
  }
  if {$failures} {
    puts "flat: $mode $corner, [expr {$failures == 1 ? "one check" : "$failures checks"}] failed$memory"
    exit 1
  }
  puts "flat: $mode $corner pass$memory"
  exit 0
}

proc stop_on_failure {} {
  if {$::failures} {
    finish
  }
}

# INPUTS
if {$mode ni {func shift} || $corner ni {SS FF}} {
  fail "no session for mode '$mode' at corner '$corner'"
}
set input_files {}
foreach name {TOP_NETLIST BANK_NETLIST DISPATCH_NETLIST TOP_SPEF BANK_SPEF DISPATCH_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
    continue
  }
  set path $::env($name)
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$name $path is missing or empty"
  }
  dict set input_files $name $path
}
set sdc $::env(CONSTRAINTS_DIR)/mdu_top.$mode.sdc
if {![file isfile $sdc]} {
  fail "no constraints $sdc"
}
stop_on_failure

# LIBRARIES
# The kit's cells are read first, so that the constraints are in ps and fF.
# The platform's suppression file calls an OpenROAD command, so its one
# message is silenced here by number.
suppress_msg 1212
foreach lib [concat [kit_liberty $corner $place_flavours] $macro_liberty] {
  read_liberty $lib
}

# NETLISTS
read_verilog [dict get $input_files BANK_NETLIST]
read_verilog [dict get $input_files DISPATCH_NETLIST]
read_verilog [dict get $input_files TOP_NETLIST]
link_design mdu_top

# A cell without a timing view is linked as a black box, which cuts its
# paths with one warning. Only fillers and taps may be one.
set boxes {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] ne "NULL"} {
    continue
  }
  set cell [[$inst cell] name]
  if {![string match FILLER* $cell] && ![string match TAPCELL* $cell]} {
    dict lappend boxes $cell [get_full_name $inst]
  }
}
dict for {cell names} $boxes {
  fail "[llength $names] instances of $cell have no timing view, such as [lindex $names 0]"
}
dict for {inst module} $partitions {
  set cell [get_cells -quiet $inst]
  if {![llength $cell] || ![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne $module} {
    fail "$inst is not linked to a netlist of $module"
  }
}
stop_on_failure

# PARASITICS
# The top's SPEF comes first, and each partition's then joins its port nets
# to the top's at the pins. The partitions' files come with every coupling
# grounded at its own net's node (scripts/ground_coupling.py), since read
# with -path their couplings on port nets were lost. Every file is read
# once: a second read of a partition adds its inner wires again. Nothing is timed before the
# constraints, so their loads hold without the finish stage's second read.
if {[catch {read_spef [dict get $input_files TOP_SPEF]} result] || !$result} {
  fail "[dict get $input_files TOP_SPEF] could not be read: $result"
}
dict for {inst module} $partitions {
  set spef [dict get $input_files [dict get {mdu_bank BANK_SPEF mdu_dispatch DISPATCH_SPEF} $module]]
  if {[catch {read_spef -path $inst $spef} result] || !$result} {
    fail "$spef could not be read for $inst: $result"
  }
}

# ANNOTATION
# Outputs that drive nothing, like the tree's dummy loads and unused SRAM
# bits, have no net to annotate and are left out. Any other driver without
# parasitics fails, counted by level, and the session stops.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set section ""
set found {}
set listed {}
set missing {}
set open_outputs 0
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    dict set found $section $count
    dict set listed $section 0
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
    dict incr listed $section
    set pin [sta::find_pin $name]
    if {$section eq "unannotated" && $pin ne "NULL" && ([$pin net] eq "NULL" || ![llength [sta::net_load_pins [$pin net]]])} {
      incr open_outputs
      continue
    }
    set level [lindex [split $name /] 0]
    if {![dict exists $partitions $level]} {
      set level top
    }
    dict lappend missing $level "$name, $section"
  } elseif {$section eq "partially unannotated" && [regexp {^  \S+$} $line]} {
    continue
  } elseif {$line ne ""} {
    fail "annotation report line not understood: $line"
  }
}
foreach section {unannotated {partially unannotated}} {
  if {![dict exists $found $section]} {
    fail "the annotation report gives no count of $section drivers"
  } elseif {[dict get $found $section] != [dict get $listed $section]} {
    fail "the annotation report counts [dict get $found $section] $section drivers but lists [dict get $listed $section]"
  }
}
dict for {level names} $missing {
  fail "$level has [llength $names] drivers without parasitics, such as [lindex $names 0]"
}
stop_on_failure
puts "flat: $mode $corner parasitics on every driver, $open_outputs open outputs left out"

# CONSTRAINTS
# The port budgets count from the mean arrival of the built tree, as at
# sign-off. The top's constraints know no SRAM, so the 10% derate that the
# partitions put on the typical-only fakeram views is set here again.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set srams [get_lib_cells [lmap name $macro_names {format */%s $name}]]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# SLACK
# Setup is judged at SS alone, hold at both corners.
set sides [dict get {SS {max min} FF min} $corner]
set figures {setup "not timed" hold "not timed"}
set totals {}
foreach side $sides {
  set check [dict get {max setup min hold} $side]
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  if {abs($worst) > 1e20} {
    fail "no $check path is timed"
    continue
  }
  dict set figures $check [format "%.1f ps" $worst]
  lappend totals [format "%.1f ps %s" $total $check]
  if {$worst < 0} {
    fail "$check slack [format %.1f $worst] ps, tns [format %.1f $total] ps"
  }
}
puts "flat: $mode $corner setup [dict get $figures setup], hold [dict get $figures hold], tns [join $totals {, }]"

set channel [open $report w]
puts $channel "SUMMARY"
puts $channel [format "%-22s %s" mode $mode]
puts $channel [format "%-22s %s" corner $corner]
dict for {name path} $input_files {
  puts $channel [format "%-22s %s" [string tolower $name] $path]
}
puts $channel [format "%-22s %d" open_outputs $open_outputs]
puts $channel [format "%-22s %s" setup_worst [dict get $figures setup]]
puts $channel [format "%-22s %s" hold_worst [dict get $figures hold]]
puts $channel [format "%-22s %s" tns [join $totals {, }]]
puts $channel ""
close $channel
foreach side $sides {
  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
}

# SCAN ENABLE
# Shift mode holds scan_en high, so its own edge to the scan enable pins is
# not timed above. Here the case is lifted and the port is timed to every SE
# pin at the shift clock of the constraints, with their input delays: setup
# at SS, hold at FF. This comes last, since the lifted case also frees the
# functional paths through every scan mux.
if {$mode eq "shift"} {
  set scan_pins {}
  set kinds {}
  foreach inst [sta::network_leaf_instances] {
    set pin [$inst find_pin SE]
    if {$pin eq "NULL"} {
      continue
    }
    set cell [[$inst cell] name]
    dict set scan_pins [get_full_name $pin] $pin
    if {[string match SDF* $cell]} {
      dict incr kinds "scan flops"
    } elseif {[string match ICG* $cell]} {
      dict incr kinds "clock gates"
    } else {
      dict incr kinds $cell
    }
  }
  set clock [get_clocks -quiet clk]
  set port [get_ports -quiet scan_en]
  if {![dict size $scan_pins]} {
    fail "no scan enable pin found in the netlist"
  } elseif {![llength $clock] || ![llength $port]} {
    fail "no clock clk or no port scan_en in the design as $sdc constrains it"
  } else {
    set period [get_property $clock period]
    set side [dict get {SS max FF min} $corner]
    set check [dict get {max setup min hold} $side]
    unset_case_analysis $port
    set ends [find_timing_paths -from $port -to [dict values $scan_pins] -path_delay $side \
      -group_path_count [expr {[dict size $scan_pins] + 1}] -endpoint_path_count 1]

    # One slack for each pin, the worst for each level
    set timed {}
    set arrivals {}
    set level_worst {}
    set level_pins {}
    foreach end $ends {
      set name [get_full_name [$end pin]]
      set slack [sta::time_sta_ui [$end slack]]
      if {![dict exists $scan_pins $name] || ![string is double -strict $slack] || abs($slack) > 1e20} {
        continue
      }
      if {![dict exists $timed $name] || $slack < [dict get $timed $name]} {
        dict set timed $name $slack
      }
      lappend arrivals [sta::time_sta_ui [$end data_arrival_time]]
      set level [lindex [split $name /] 0]
      if {![dict exists $partitions $level]} {
        set level top
      }
      dict incr level_pins $level
      if {![dict exists $level_worst $level] || $slack < [lindex [dict get $level_worst $level] 0]} {
        dict set level_worst $level [list $slack $name]
      }
    }
    set count [dict size $scan_pins]
    set counted [join [lmap {kind number} $kinds {format "%d %s" $number $kind}] {, }]
    if {[dict size $timed] != $count} {
      set untimed [lmap name [dict keys $scan_pins] {
        if {[dict exists $timed $name]} continue
        set name
      }]
      fail "scan_en $check is timed at [dict size $timed] of $count scan enable pins, not at [lindex $untimed 0] and [expr {[llength $untimed] - 1}] more"
    }
    if {[dict size $timed]} {
      set ranked [lsort -real -stride 2 -index 1 $timed]
      lassign $ranked worst_pin worst
      set missed [llength [lmap {name slack} $timed {if {$slack >= 0} continue; set name}]]
      if {$missed} {
        fail "scan_en $check slack [format %.1f $worst] ps at $worst_pin, $missed of $count scan enable pins miss"
      }
      puts [format "flat: shift %s scan_en %s %.1f ps at %d pins (%s), shift period %.0f ps, arrival %.1f to %.1f ps, worst %s" \
        $corner $check $worst [dict size $timed] $counted $period \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $worst_pin]

      set channel [open $report a]
      puts $channel ""
      puts $channel "SCAN ENABLE $check AT $corner"
      puts $channel [format "scan_en to %d of %d scan enable pins (%s), shift period %.0f ps" [dict size $timed] $count $counted $period]
      puts $channel ""
      puts $channel [format "%-12s %7s %10s  %s" level pins slack "worst pin"]
      foreach level [concat top [dict keys $partitions]] {
        if {[dict exists $level_worst $level]} {
          lassign [dict get $level_worst $level] slack name
          puts $channel [format "%-12s %7d %10.1f  %s" $level [dict get $level_pins $level] $slack $name]
        }
      }
      puts $channel ""
      close $channel
      report_checks -from $port -to [dict get $scan_pins $worst_pin] -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
    }
  }
}

# Shift mode ends here, the clock check is made in functional mode.
if {$mode ne "func"} {
  finish
}

# CLOCK ARRIVAL
# A register's arrival lies midway between its early and late rise, as the
# sign-off measures it. The SRAMs are clocked early on purpose and are left
# out of the mean, as at sign-off.
set arrival {}
set clock_pins {}
set unclocked {}
set levels {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set name [get_full_name $pin]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e20 || abs($late) > 1e20} {
    lappend unclocked $name
    continue
  }
  set time [expr {($early + $late) / 2}]
  dict set arrival $name $time
  dict set clock_pins [regsub {/[^/]+$} $name {}] $name
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_names} {
    continue
  }
  set level [lindex [split $name /] 0]
  if {![dict exists $partitions $level]} {
    set level top
  }
  dict lappend levels $level $time
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] registers have no clock arrival, such as [lindex $unclocked 0]"
}
set times [concat {*}[dict values $levels]]
if {![llength $times]} {
  fail "no register is clocked"
  finish
}
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

# Partition entry, taken at the first cells behind each clk pin
set entries {}
dict for {inst module} $partitions {
  set loads {}
  foreach load [sta::net_load_pins [[get_pins $inst/clk] net]] {
    if {[string match $inst/* [get_full_name $load]]} {
      lappend loads [expr {([get_property $load arrival_min_rise] + [get_property $load arrival_max_rise]) / 2}]
    }
  }
  if {![llength $loads]} {
    fail "no clock reaches $inst/clk"
    continue
  }
  dict set entries $inst [tcl::mathfunc::min {*}$loads]
}

# PORT REGISTERS
# The first register behind each partition input and the last in front of
# each output. An input held by case analysis, like scan_en, reaches none.
set port_registers {}
set bare_pins {}
dict for {inst module} $partitions {
  dict set port_registers $inst {}
  foreach pin [get_pins $inst/*] {
    set name [get_full_name $pin]
    if {$name eq "$inst/clk"} {
      continue
    }
    set registers {}
    if {[get_property $pin direction] eq "input"} {
      foreach end [get_fanout -from $pin -flat -endpoints_only] {
        set owner [regsub {/[^/]+$} [get_full_name $end] {}]
        if {[dict exists $clock_pins $owner]} {
          lappend registers [dict get $clock_pins $owner]
        }
      }
    } else {
      foreach start [get_fanin -to $pin -flat -startpoints_only] {
        if {[dict exists $arrival [get_full_name $start]]} {
          lappend registers [get_full_name $start]
        }
      }
    }
    if {![llength $registers]} {
      dict lappend bare_pins $inst $name
    }
    foreach register $registers {
      dict set port_registers $inst $register $name
    }
  }
}

# The kit's port-skew rule allows 5% of the period or 30 ps. The stricter
# 30 ps is held here.
set limit 30.0
set worst {}
set beyond {}
dict for {inst registers} $port_registers {
  if {![dict size $registers]} {
    fail "no port register found in $inst"
    continue
  }
  dict for {register pin} $registers {
    set offset [expr {[dict get $arrival $register] - $mean}]
    if {abs($offset) > $limit} {
      dict incr beyond $inst
    }
    if {![dict exists $worst $inst] || abs($offset) > abs([lindex [dict get $worst $inst] 0])} {
      dict set worst $inst [list $offset $register $pin]
    }
  }
}
dict for {inst count} $beyond {
  lassign [dict get $worst $inst] offset register
  fail "$count port registers of $inst lie beyond $limit ps of the flat mean, worst $register [format %+.1f $offset] ps"
}

# CLOCK TABLE
set channel [open $report a]
puts $channel ""
puts $channel "CLOCK ARRIVAL AT $corner"
puts $channel [format "flat mean %.1f ps over %d flops, port limit %.0f ps" $mean [llength $times] $limit]
puts $channel ""
puts $channel [format "%-12s %-12s %7s %8s %8s %8s %8s %6s %8s  %s" instance level flops entry mean earliest latest ports offset "worst port register"]
foreach level [concat top [dict keys $partitions]] {
  if {![dict exists $levels $level]} {
    continue
  }
  set flop_times [dict get $levels $level]
  set level_mean [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]
  set module mdu_top
  set entry -
  set count 0
  set shown -
  set register -
  set pin ""
  if {$level ne "top"} {
    set module [dict get $partitions $level]
    set count [dict size [dict get $port_registers $level]]
  }
  if {[dict exists $entries $level]} {
    set entry [format %.1f [dict get $entries $level]]
  }
  if {[dict exists $worst $level]} {
    lassign [dict get $worst $level] offset register pin
    set shown [format %+.1f $offset]
    set pin ($pin)
  }
  puts $channel [format "%-12s %-12s %7d %8s %8.1f %8.1f %8.1f %6d %8s  %s %s" $level $module [llength $flop_times] $entry \
    $level_mean [tcl::mathfunc::min {*}$flop_times] [tcl::mathfunc::max {*}$flop_times] $count $shown $register $pin]
  if {$level ne "top"} {
    puts "flat: skew $corner $level entry $entry ps, mean [format %.1f $level_mean] ps, $count port registers, worst $register $shown ps"
  }
}
set ranked [lsort -real -decreasing -index 0 [lmap {inst item} $worst {list [expr {abs([lindex $item 0])}] {*}$item}]]
if {[llength $ranked]} {
  lassign [lindex $ranked 0] -> offset register
  puts [format "flat: skew %s flat mean %.1f ps, worst port register %s %+.1f ps, limit %.0f ps" $corner $mean $register $offset $limit]
}

puts $channel ""
puts $channel "PORT REGISTERS"
dict for {inst registers} $port_registers {
  set rows [lmap {register pin} $registers {list [expr {[dict get $arrival $register] - $mean}] $register $pin}]
  foreach row [lsort -real -index 0 $rows] {
    lassign $row offset register pin
    puts $channel [format "%+8.1f %-7s %s (%s)" $offset [expr {abs($offset) > $limit ? "beyond" : ""}] $register $pin]
  }
}
puts $channel ""
puts $channel "PARTITION PINS WITHOUT A REGISTER"
dict for {inst names} $bare_pins {
  puts $channel "$inst: [llength $names] pins, [join [lmap name $names {lindex [split $name /] end}] { }]"
}
close $channel
finish
