set block [ord::get_db_block]

# ports grouped by their name without the bit, bits in index order
set ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend ports $base [list $bit $name]
  } else {
    dict lappend ports $name [list 0 $name]
  }
}
set placed {}
proc interface {ports_var names} {
  upvar $ports_var ports
  set pins {}
  foreach base $names {
    if {![dict exists $ports $base]} {
      error "no port $base"
    }
    foreach bit [lsort -integer -index 0 [dict get $ports $base]] {
      lappend pins [lindex $bit 1]
    }
  }
  return $pins
}

# pins spread evenly between two points of an edge, on alternate layers, each on a track
set tracks {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}}
proc place_edge {pins edge low high layers} {
  upvar tracks tracks placed placed die_width die_width die_height die_height
  set count [llength $pins]
  set step [expr {($high - $low) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    lassign [dict get $tracks $layer] offset pitch
    set along [expr {$low + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      west { set location [list 0 $along] }
      east { set location [list $die_width $along] }
      north { set location [list $along $die_height] }
      south { set location [list $along 0] }
    }
    set pin [lindex $pins $index]
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    lappend placed $pin
  }
}

set usable_width [expr {(1 - $east_strip) * $reference_width}]

# tile register file on the west edge, writes south of reads
set west [interface ports {
  trf_wr_valid trf_wr_ready trf_wr_treg trf_wr_row trf_wr_data
  trf_rd_valid trf_rd_ready trf_rd_treg trf_rd_row trf_rd_data
}]
place_edge $west west $pin_edge_margin [expr {$die_height - $pin_edge_margin}] {M4 M6}

# L1 data cache on the east edge, requests north of responses; these pins follow the edge
set east [interface ports {
  l1_req_valid l1_req_store l1_req_addr l1_req_mask l1_req_data l1_req_slot l1_req_credit
  l1_rsp_valid l1_rsp_slot l1_rsp_data
}]
place_edge [lreverse $east] east $pin_edge_margin [expr {$die_height - $pin_edge_margin}] {M4 M6}

# reset, dispatch, completion and page walker on the north edge, west of the east strip
set north [interface ports {
  rst_n
  dsp_valid dsp_ready dsp_op dsp_base dsp_stride dsp_rows dsp_bytes dsp_treg dsp_start
  cpl_valid cpl_status cpl_cause cpl_row cpl_addr cpl_mask cpl_data
  ptw_req_valid ptw_req_ready ptw_req_vpn ptw_req_asid ptw_req_store
  ptw_rsp_valid ptw_rsp_ppn ptw_rsp_perm ptw_rsp_fault
}]
place_edge $north north $pin_edge_margin [expr {$usable_width - $pin_edge_margin}] {M5 M7}

# clock at the middle of the south edge, scan inputs west of it and outputs east
set scan_pitch 0.96
set middle [expr {$reference_width / 2}]
set scan_west [interface ports {scan_in scan_en}]
set scan_east [interface ports {scan_out}]
place_edge $scan_west south [expr {$middle - $scan_pitch * ([llength $scan_west] + 0.5)}] \
  [expr {$middle - $scan_pitch / 2}] {M5 M7}
place_edge {clk} south [expr {$middle - $scan_pitch / 2}] [expr {$middle + $scan_pitch / 2}] {M5}
place_edge $scan_east south [expr {$middle + $scan_pitch / 2}] \
  [expr {$middle + $scan_pitch * ([llength $scan_east] + 0.5)}] {M5 M7}

# every port has its place
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed} {
    error "port [$bterm getName] has no edge"
  }
}
