set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_32x46.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# slow corner for setup, fast corner for hold; the macros have one typical view for both
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_2*.lib.gz]] 0]
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram_32x46.lib
  read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
}

# cells without a scan twin, and the weakest gates
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG* *xp33_*}
