# The functional constraints without the driving cell, which would add its
# delay to every arc, and without the case value on scan_en, so that a view
# keeps the shift arcs that the top's shift mode times.
proc write_view_constraints {level path} {
  set channel [open $::env(CONSTRAINTS_DIR)/$level.func.sdc]
  set lines [split [read $channel] "\n"]
  close $channel
  set kept [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_case_analysis)\s}]
  if {[llength $lines] - [llength $kept] != 2} {
    error "expected one set_driving_cell and one set_case_analysis in $level.func.sdc"
  }
  file mkdir [file dirname $path]
  set channel [open $path w]
  puts $channel [join $kept "\n"]
  close $channel
  return $path
}
