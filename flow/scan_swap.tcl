set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# a netlist that is already scan-inserted keeps its flip-flops and chains. It comes from an
# earlier layout's place stage with that layout's taps, which are removed here because the grid
# step places taps for these rows.
if {[info exists netlist_scan_inserted] && $netlist_scan_inserted} {
  set taps 0
  set plain 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master]} {
      odb::dbInst_destroy $inst
      incr taps
    } elseif {[string match DFFHQN* $master]} {
      incr plain
    }
  }
  if {$plain > 0} {
    error "the netlist is set as scan-inserted but holds $plain flip-flops without scan"
  }
  puts "scan swap: none, the netlist is scan-inserted; $taps taps of the earlier layout removed"
  return
}

# every DFFHQN becomes the SDFH of the same drive and threshold, under the same name; SE goes to
# scan_en now, SI is tied at stitching
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    lappend flops $inst SDFHx${drive}_ASAP7_75t_$vt
  }
}
foreach {inst twin} $flops {
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      lappend nets $pin $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
}
puts "scan swap: [expr {[llength $flops] / 2}] flip-flops"
