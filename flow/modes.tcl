# functional and shift modes, each at the slow and the fast corner, timed with the built tree.
# The script in update gives the new scenes their parasitics before the shift constraints are
# read, since those measure the tree.
proc read_modes {update} {
  set ::clock_tree_built 1
  read_sdc -mode func $::env(FLOW_SDC)

  # the macros have one typical view, read under the same name at both corners
  set libraries {slow {} fast {}}
  foreach library [get_libs *] {
    set name [get_name $library]
    if {[string match *_SS_* $name]} {
      dict lappend libraries slow $name
    } elseif {[string match *_FF_* $name]} {
      dict lappend libraries fast $name
    }
  }
  set_mode shift
  foreach corner {slow fast} {
    define_scene shift_$corner -mode shift \
      -liberty [concat [dict get $libraries $corner] fakeram_32x46 fakeregfile_64x64]
  }
  uplevel #0 $update
  read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
  set_mode func
}
