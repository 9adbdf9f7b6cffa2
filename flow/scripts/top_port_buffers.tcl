# =============================================================================
# top_port_buffers.tcl : a held buffer at every switching port
# =============================================================================

source [file join [file dirname [info script]] top_link_ports.tcl]

# -----------------------------------------------------------------------------
# Other ports
# -----------------------------------------------------------------------------
# The ports are buffered here rather than by the stage, because the
# timing-driven placement rebuilds logic cones across an unheld port buffer
# (csr_wdata[24], csr_wdata[30] and host0_req_valid lost theirs so). Each net
# between a port and its buffer is held, which keeps the buffer at the port
# and still lets repair resize it. Clock ports are left to the tree.
#
# The stage bars its cells only after this hook, so the bar is set here too,
# or the ports get SLVT hold buffers.
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports

set held 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isDoNotTouch]} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [regexp {^BUF} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    $net setDoNotTouch 1
    incr held
  }
}
puts "top_port_buffers: $held port buffers held"
