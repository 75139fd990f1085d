# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054

# CELL LIBRARIES
# Corners are SS, TT and FF, threshold flavours R, L and SL.
proc kit_liberty {corner flavours} {
  global lib_dir
  set files {}
  foreach flavour $flavours {
    set vt ${flavour}VT
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

proc kit_cell_lef {flavours} {
  global platform_dir
  set files {}
  foreach flavour $flavours {
    lappend files $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  return $files
}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

# SRAM MACROS
# The fakeram views are typical only, so the constraints derate them.
set macro_names {fakeram_256x128 fakeram7_256x32 fakeram_256x64}
set macro_lef {}
set macro_liberty {}
foreach name $macro_names {
  lappend macro_lef $platform_dir/lef/$name.lef
  lappend macro_liberty $lib_dir/$name.lib
}

# CELL CHOICE
# The xp and x1p cells are barred as in the platform, to ease pin access.
# DFFHQx4 has no scan twin, so every flop must map to DFFHQNx1.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFHQNx2_* DFFHQNx3_* DFFASRHQNx1_* DFFL* DHL* DLL* SDF* ICG*}
set flop_cell DFFHQNx1_ASAP7_75t_R
set scan_cell SDFHx1_ASAP7_75t_R
set buffer_cell BUFx2_ASAP7_75t_R
set tie_high_cell TIEHIx1_ASAP7_75t_R
set tie_low_cell TIELOx1_ASAP7_75t_R
set tap_cell TAPCELL_ASAP7_75t_R

# HAND-OFF VIEWS
# A level's views lie in views/ of its results folder, beside the other
# levels' folders. Kind is lef, gds, v, spef, sdc or a corner role.
proc handoff_view {name kind} {
  set folder [file dirname $::env(RESULTS)]/$name/views
  if {$kind in {slow typical fast}} {
    return $folder/${name}_$kind.lib
  }
  return $folder/$name.$kind
}
