# One corner's session for the hand-off views: the final database and only
# this corner's Liberty. With both corners loaded, the fast model gets the
# slow clock-to-output.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(BUILD_DIR)
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
if { $corner ni {ss ff} } {
  error "VIEW_CORNER is $corner, not ss or ff"
}
file mkdir $views_dir
set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/routing.tcl

read_db $build_dir/6_final.odb
source $platform_dir/liberty_suppressions.tcl
set lib_dir $platform_dir/lib/NLDM
set tag [string toupper $corner]
foreach vt {L R SL} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}
# The SRAM views are typical only: both corners read the same file.
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  read_liberty $lib_dir/$sram.lib
}
