source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings_place.tcl
set level $::env(LEVEL)
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

# TIMING VIEWS
# Kit cells are read first, so that the constraints are in ps and fF.
source $platform_dir/liberty_suppressions.tcl
# The top is built on the partitions' hand-off abstracts, so that its routing
# sees the partitions' routed metal.
foreach lib [concat [kit_liberty SS $place_flavours] $macro_liberty [lmap name $partitions {handoff_view $name slow}]] {
  read_liberty $lib
}

# DATABASE
# Wire parasitics are the platform's, and need the technology loaded.
proc prepare_design {} {
  global platform_dir dont_use_place
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_place
}

proc open_stage {name} {
  global results
  read_db $results/$name.odb
  prepare_design
}

# CONSTRAINTS
# A pattern that matches nothing stops the run. OpenSTA only warns about
# it, so its warnings for objects not found are turned into errors here.
set not_found_warnings {349 351 353 354 355 356 357 359 361 363 366}

proc read_constraints {mode} {
  global level not_found_warnings
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} [format {
    if {$id in {%s}} {
      error "constraint matches nothing: $message"
    }
    ::sta::sta_warn_plain $id $message
  } $not_found_warnings]
  try {
    read_sdc $::env(CONSTRAINTS_DIR)/$level.$mode.sdc
  } finally {
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_plain ::sta::sta_warn
  }
}
