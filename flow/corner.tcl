# technology, cells and macros, and the Liberty of one corner, $corner (SS, TT or FF), for a
# session that times the routed block. Each corner is loaded in a session of its own, because with
# several loaded a model takes the slow clock-to-output and hides hold at the top. The macros have
# one typical view.
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_32x46.lef
read_lef $platform/lef/fakeregfile_64x64.lef

foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
  }
}
read_liberty $lib_dir/fakeram_32x46.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
