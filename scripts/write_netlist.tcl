# =============================================================================
# write_netlist.tcl : stitched gate netlist written from a DEF of the layout
# =============================================================================

# Run in OpenROAD with NETLIST_LEFS, NETLIST_DEF and NETLIST_OUT set.
foreach name {NETLIST_LEFS NETLIST_DEF NETLIST_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "write_netlist: FAIL $name is not set"
    exit 1
  }
}

foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)

# Physical-only cells carry no logic, so they are left out of the netlist.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
puts "write_netlist: wrote $::env(NETLIST_OUT)"
