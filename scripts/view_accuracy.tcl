source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings_place.tcl
set side $::env(SIDE)
set corner $::env(CORNER)
set table $::env(TABLE)
set partitions {u_bank0 mdu_bank u_bank1 mdu_bank u_bank2 mdu_bank u_bank3 mdu_bank u_dispatch mdu_dispatch}

# Setup is compared at SS and hold at FF, each from the worst path through
# every partition pin. A view may read a pin at most 10 ps better than flat
# timing, which is what the top's partition input guard allows for, and at
# most 20 ps worse. On the release layout the views read hold up to 8.1 ps
# better and setup up to 18.4 ps worse, on nets that a partition drives,
# where flat timing joins less wire than the views' pin capacitances and
# the top's SPEF hold together.
set optimism_limit 10.0
set pessimism_limit 20.0

set failures 0

proc fail {reason} {
  global failures side corner
  puts "views: FAIL $side $corner, $reason"
  incr failures
}

proc finish {} {
  global failures side corner
  if {$failures} {
    puts "views: $side $corner, [expr {$failures == 1 ? "one check" : "$failures checks"}] failed"
    exit 1
  }
  puts "views: $side $corner pass"
  exit 0
}

proc stop_on_failure {} {
  if {$::failures} {
    finish
  }
}

# INPUTS
if {$side ni {flat views} || $corner ni {SS FF}} {
  fail "no session for side '$side' at corner '$corner'"
  finish
}
set check [dict get {SS setup FF hold} $corner]
set path_side [dict get {SS max FF min} $corner]
set names {TOP_NETLIST TOP_SPEF}
if {$side eq "flat"} {
  lappend names BANK_NETLIST DISPATCH_NETLIST BANK_SPEF DISPATCH_SPEF
} else {
  lappend names BANK_LIB DISPATCH_LIB FLAT_TABLE
}
set input_files {}
foreach name $names {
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
set sdc $::env(CONSTRAINTS_DIR)/mdu_top.func.sdc
if {![file isfile $sdc]} {
  fail "no constraints $sdc"
}
stop_on_failure

# DESIGN
suppress_msg 1212
foreach lib [concat [kit_liberty $corner $place_flavours] $macro_liberty] {
  read_liberty $lib
}
if {$side eq "flat"} {
  read_verilog [dict get $input_files BANK_NETLIST]
  read_verilog [dict get $input_files DISPATCH_NETLIST]
} else {
  read_liberty [dict get $input_files BANK_LIB]
  read_liberty [dict get $input_files DISPATCH_LIB]
}
read_verilog [dict get $input_files TOP_NETLIST]
link_design mdu_top
dict for {inst module} $partitions {
  set cell [get_cells -quiet $inst]
  if {![llength $cell] || [get_property $cell ref_name] ne $module} {
    fail "$inst is not an instance of $module"
  } elseif {[get_property $cell is_hierarchical] != ($side eq "flat")} {
    fail "$inst is [expr {$side eq "flat" ? "not linked to a netlist" : "not linked to a timing view"}]"
  }
}
stop_on_failure

# Each partition's SPEF joins its port nets to the top's, as in flat timing,
# with its couplings grounded as there.
if {[catch {read_spef [dict get $input_files TOP_SPEF]} result] || !$result} {
  fail "[dict get $input_files TOP_SPEF] could not be read: $result"
}
if {$side eq "flat"} {
  dict for {inst module} $partitions {
    set spef [dict get $input_files [dict get {mdu_bank BANK_SPEF mdu_dispatch DISPATCH_SPEF} $module]]
    if {[catch {read_spef -path $inst $spef} result] || !$result} {
      fail "$spef could not be read for $inst: $result"
    }
  }
}
stop_on_failure

# CONSTRAINTS
# The top's port budgets count from the mean clock arrival over the flops
# that a session sees, which differs between the two sides by 8 ps and more
# and is no property of a view. Both sides therefore count them from the
# clock's ideal edge.
set channel [open $sdc]
set text [read $channel]
close $channel
set pattern {\nset outside \[at_mean_arrival clk\]\n}
if {[regexp -all $pattern $text] != 1} {
  fail "$sdc does not set the port reference exactly once by 'set outside \[at_mean_arrival clk\]'"
  finish
}
set fixed /tmp/view_accuracy_[pid].sdc
set channel [open $fixed w]
puts $channel [regsub $pattern $text "\nset outside {-clock clk}\n"]
close $channel
set ::clock_tree_built 1
read_sdc $fixed
file delete $fixed
set_propagated_clock [all_clocks]
set srams [get_lib_cells [lmap name $macro_names {format */%s $name}]]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# Clock reconvergence pessimism is left out on both sides. A view can't
# carry the partition's own common clock path, and with it on, flat timing
# gave the leaf pins behind a partition output up to 17 ps less slack than
# their worst path.
set sta_crpr_enabled 0

# PIN SLACK
# The worst slack through each partition pin but clk. Flat timing takes the
# leaf pins on the partition's side of an input and on the top's side of an
# output, through which every path across the pin runs.
proc pin_class {name direction} {
  set port [lindex [split $name /] end]
  if {[string match scan_in* $port]} {
    return scan_in
  } elseif {[string match scan_out* $port]} {
    return scan_out
  }
  return "data $direction"
}

set slacks {}
dict for {inst module} $partitions {
  foreach pin [get_pins $inst/*] {
    set name [get_full_name $pin]
    set direction [get_property $pin direction]
    if {$name in [list $inst/clk $inst/VDD $inst/VSS] || $direction ni {input output}} {
      continue
    }
    if {$side eq "views"} {
      set slack [get_property $pin slack_$path_side]
    } else {
      set through {}
      foreach load [sta::net_load_pins [$pin net]] {
        if {[string match $inst/* [get_full_name $load]] == ($direction eq "input")} {
          lappend through [get_property $load slack_$path_side]
        }
      }
      set slack [expr {[llength $through] ? [tcl::mathfunc::min {*}$through] : 1e30}]
    }
    if {![string is double -strict $slack]} {
      fail "no slack read at $name"
      continue
    }
    dict set slacks $name [list [pin_class $name $direction] [expr {abs($slack) > 1e20 ? "untimed" : $slack}]]
  }
}
if {![dict size $slacks]} {
  fail "no partition pin found"
}
stop_on_failure

# FLAT SIDE
if {$side eq "flat"} {
  set channel [open $table w]
  dict for {name row} $slacks {
    lassign $row class slack
    puts $channel [format "%s %s %s" $name [string map {" " _} $class] [expr {$slack eq "untimed" ? $slack : [format %.2f $slack]}]]
  }
  close $channel
  puts "views: flat $corner $check slack of [dict size $slacks] partition pins written"
  finish
}

# VIEWS AGAINST FLAT
set flat {}
set channel [open [dict get $input_files FLAT_TABLE]]
foreach line [split [read $channel] \n] {
  if {$line eq ""} {
    continue
  }
  if {![regexp {^(\S+) (\S+) (untimed|-?[0-9.]+)$} $line -> name class slack]} {
    fail "flat table line not understood: $line"
    continue
  }
  dict set flat $name $slack
}
close $channel
stop_on_failure

set classes {}
set rows {}
dict for {name row} $slacks {
  lassign $row class slack
  if {![dict exists $flat $name]} {
    fail "$name is not in the flat table"
    continue
  }
  set flat_slack [dict get $flat $name]
  dict incr classes $class 0
  if {$slack eq "untimed" || $flat_slack eq "untimed"} {
    if {$slack ne $flat_slack} {
      fail "$name is timed on one side only (views $slack, flat $flat_slack)"
    }
    dict lappend untimed $class $name
    continue
  }
  dict incr classes $class
  set difference [expr {$slack - $flat_slack}]
  lappend rows [list $difference $name $class $slack $flat_slack]
  if {$difference > $optimism_limit} {
    fail [format "%s %s %s slack %.1f ps against the views, %.1f ps flat, %+.1f ps beyond the %.1f ps allowed" \
      $class $name $check $slack $flat_slack $difference $optimism_limit]
  } elseif {$difference < -$pessimism_limit} {
    fail [format "%s %s %s slack %.1f ps against the views, %.1f ps flat, %+.1f ps beyond the -%.1f ps allowed" \
      $class $name $check $slack $flat_slack $difference $pessimism_limit]
  }
}
if {[dict size $flat] != [dict size $slacks]} {
  fail "the flat table has [dict size $flat] pins, the views [dict size $slacks]"
}

set channel [open $table w]
puts $channel [format "%-40s %-10s %10s %10s %10s" pin class views flat difference]
foreach row [lsort -real -decreasing -index 0 $rows] {
  lassign $row difference name class slack flat_slack
  puts $channel [format "%-40s %-10s %10.2f %10.2f %+10.2f" $name [string map {" " _} $class] $slack $flat_slack $difference]
}
close $channel

foreach class [lsort [dict keys $classes]] {
  set class_rows [lsearch -all -inline -index 2 -exact $rows $class]
  set untimed_count [expr {[info exists untimed] && [dict exists $untimed $class] ? [llength [dict get $untimed $class]] : 0}]
  if {![llength $class_rows]} {
    fail "no $class pin is timed"
    continue
  }
  set sorted [lsort -real -index 0 $class_rows]
  lassign [lindex $sorted end] high high_name
  lassign [lindex $sorted 0] low low_name
  puts [format "views: %s %s %s, %d pins timed, %d untimed, views minus flat %+.1f ps (%s) to %+.1f ps (%s)" \
    $corner $check $class [llength $class_rows] $untimed_count $low $low_name $high $high_name]
}
finish
