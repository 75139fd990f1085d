set corner $::env(CORNER)
set mode $::env(MODE)
set signoff_dir $::env(SIGNOFF_DIR)
set report $::env(REPORT)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

proc need {path} {
  if {![file exists $path]} {
    puts "flat: FAIL missing $path"
    exit 1
  }
  return $path
}

# LIBRARIES
# Every threshold flavour of the corner, and the SRAMs' typical views.
foreach flavour {R L SL} {
  set vt ${flavour}VT
  foreach pattern [list \
      asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty [need $lib_dir/$pattern]
  }
}
foreach name {fakeram_256x128 fakeram7_256x32 fakeram_256x64} {
  read_liberty [need $lib_dir/$name.lib]
}

# NETLISTS
# The partitions' final netlists stand in for their abstracts, so the top is
# timed through every partition register.
foreach level {mdu_bank mdu_dispatch mdu_top} {
  read_verilog [need $signoff_dir/$level/layout/final.v]
}
link_design mdu_top

# PARASITICS
set rc [expr {$corner eq "FF" ? "fast" : "slow"}]
read_spef [need [lindex [glob -nocomplain $signoff_dir/mdu_top/parasitics/*$rc*.spef] 0]]
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  read_spef -path $bank [need [lindex [glob -nocomplain $signoff_dir/mdu_bank/parasitics/*$rc*.spef] 0]]
}
read_spef -path u_dispatch [need [lindex [glob -nocomplain $signoff_dir/mdu_dispatch/parasitics/*$rc*.spef] 0]]

# CONSTRAINTS
read_sdc [need constraints/mdu_top.$mode.sdc]
set_propagated_clock [all_clocks]

# REPORT
set setup [worst_slack -max]
set hold [worst_slack -min]
puts "flat: $mode $corner setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $report.setup
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $report.hold
if {![file size $report.setup] || ![file size $report.hold]} {
  puts "flat: FAIL empty timing report"
  exit 1
}
