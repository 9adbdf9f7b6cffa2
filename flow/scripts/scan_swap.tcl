# =============================================================================
# scan_swap.tcl : plain flip-flops swapped for scan flip-flops
# =============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# DFFHQN becomes SDFH and DFFLQN SDFL, at the same drive and Vt. The scan
# input stays open until the chains are stitched after placement.
# The tx launch flops stay plain. A scan flop's output edges are slower and
# less even, and its chain connection loads one output of each pair, which
# the transmit window cannot afford.
set swapped 0
set launch_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> edge drive suffix]} {
    continue
  }
  if {[regexp {^u_tx_launch\..*u_(lane|clock)_merge\.u_(rise|fall)_(true|comp)$} [$inst getName]]} {
    incr launch_flops
    continue
  }
  set scan_master [$db findMaster "SDF${edge}x${drive}_$suffix"]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan twin of [$master getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  $scan_inst setDoNotTouch $dont_touch
  incr swapped
}

puts "scan_swap: $swapped flip-flops swapped, $launch_flops tx launch flops left plain"

set left {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF(H|L)Q} [[$inst getMaster] getName]] &&
      ![regexp {^u_tx_launch\.} [$inst getName]]} {
    lappend left [$inst getName]
  }
}
if {[llength $left] > 0} {
  puts "scan_swap: [llength $left] flip-flops without a scan twin, such as [lindex $left 0]"
}
