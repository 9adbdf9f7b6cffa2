# =============================================================================
# top_cts_setup.tcl : macro clock gates sized before the tree
# =============================================================================

# A macro clock pin loads its gate with 25 fF, which an x1 gate drives in
# about 190 ps at SS, so the tag macros came 230 ps after the registers. Each
# gate that drives a macro clock pin is taken to x4 before the tree is built.
set db [ord::get_db]
set sized 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK" || [$master getName] eq "cube_link"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^(clk|rclk|wclk)$} [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach driver [$net getITerms] {
      set gate [$driver getInst]
      if {[$driver isOutputSignal] && [regexp {^ICGx\d+_(ASAP7_75t_\w+)$} [[$gate getMaster] getName] -> suffix]} {
        $gate swapMaster [$db findMaster ICGx4_$suffix]
        incr sized
      }
    }
  }
}
puts "top_cts_setup: $sized macro clock gates at x4"

# Clock wires are priced on M5, where the trunks run, not on the platform's
# default of 51 ohm/um.
set_wire_rc -clock -layer M5
