# =============================================================================
# test_nets.tcl : slew repair of the nets behind the test ports
# =============================================================================

# The test ports are held at 0 by case analysis, so the stock repairs leave
# their nets alone and the estimate gives them no wire. A long scan_mode
# wire to the clock multiplexers and the reset bypass then breaks the slew
# limit. The nets are repaired with the case analysis lifted and a margin,
# because nothing repairs them after the tree.
#
# Each test port first gets one buffer of its own at the port, since the
# stock port buffering skips inputs under case analysis. Without it the
# partition's scan_en pin met six repair buffers and 20.5 fF, and at the
# top two partition pins broke the slew limit of the partition's view
# (0.299 and 0.290 ns against 0.281 at SS, run signoff-09). A port whose net
# already reaches a single buffer keeps it.
proc buffer_test_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return 0
  }
  # A later call finds the buffer by its name, since the repairs may resize
  # it, to a delay cell among others.
  if {[$block findInst ${name}_port_buffer] ne "NULL"} {
    return 0
  }
  set net   [$bterm getNet]
  set sinks [$net getITerms]
  if {[llength $sinks] == 1
      && [string match BUF* [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
    return 0
  }
  set master [[ord::get_db] findMaster $::env(TEST_PORT_BUFFER)]
  if {$master eq "NULL"} {
    error "test_nets: no cell $::env(TEST_PORT_BUFFER)"
  }
  set buffer [odb::dbInst_create $block $master ${name}_port_buffer]
  set inner  [odb::dbNet_create $block ${name}_port_net]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner

  # On the row nearest to the pin; legalization follows the repair
  set pin  [$bterm getBBox]
  set x    [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
  set y    [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set core [$block getCoreArea]
  set x    [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y    [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return 1
}

set buffered 0
if {[info exists ::env(TEST_PORT_BUFFER)] && $::env(TEST_PORT_BUFFER) ne ""} {
  foreach name {scan_en scan_mode} {
    incr buffered [buffer_test_port $name]
  }
}
puts "test_nets: $buffered test ports buffered"

set test_ports [get_ports {scan_mode scan_en}]
unset_case_analysis $test_ports
estimate_parasitics -placement
repair_design -slew_margin 25 -cap_margin 25
set_case_analysis 0 $test_ports
estimate_parasitics -placement
