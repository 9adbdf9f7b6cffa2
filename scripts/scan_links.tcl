# =============================================================================
# scan_links.tcl : scan links of a netlist by clock leaf and hold buffering
# =============================================================================

# Run as sta -exit scripts/scan_links.tcl. The environment gives LINKS_LIBS,
# LINKS_NETLIST, LINKS_TOP and LINKS_REPORT. Each scan input of a scan flop is
# traced back through buffers and pairs of inverters to the flop or port that
# feeds it, and the link is counted by whether both flops hang on one clock
# leaf net and whether buffers stand between them. A scan input that leads
# to anything else ends the run with an error, so a link is never left out.

proc fail {text} {
  puts "scan_links: FAIL $text"
  exit 1
}

foreach name {LINKS_LIBS LINKS_NETLIST LINKS_TOP LINKS_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach lib $::env(LINKS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(LINKS_NETLIST)
link_design $::env(LINKS_TOP)

proc driver_pin {net} {
  return [get_pins -quiet -of_objects $net -filter "direction == output"]
}

proc clock_net {cell} {
  return [get_full_name [get_nets -of_objects [get_pins [get_full_name $cell]/CLK]]]
}

set counts {}
set buffers {}
set total 0
foreach si [get_pins -hierarchical */SI] {
  set capture [get_cells -of_objects $si]
  if {![string match SDF* [get_property $capture ref_name]]} {
    continue
  }
  incr total
  set net [get_nets -of_objects $si]
  set driver [driver_pin $net]
  set stages 0
  set inverted 0
  while {$driver ne "" && [regexp {^(BUF|HB|INV)} [get_property [get_cells -of_objects $driver] ref_name] -> kind]} {
    incr stages
    if {$kind eq "INV"} {
      set inverted [expr {!$inverted}]
    }
    set input [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
    set net [get_nets -of_objects $input]
    set driver [driver_pin $net]
  }
  if {$inverted} {
    fail "[get_full_name $si] is fed through an odd number of inverters"
  }
  if {$driver eq ""} {
    if {![llength [get_ports -quiet -of_objects $net -filter "direction == input"]]} {
      fail "[get_full_name $si] leads to no driver and no input port"
    }
    set class "from a scan input port"
  } elseif {[get_property $driver lib_pin_name] eq "QN"} {
    set launch [get_cells -of_objects $driver]
    set class [expr {[clock_net $launch] eq [clock_net $capture] ? "one clock leaf" : "two clock leaves"}]
  } else {
    fail "[get_full_name $si] is fed by [get_full_name $driver], no flop or port"
  }
  set key [list $class [expr {$stages ? "buffered" : "direct"}]]
  dict incr counts $key
  dict incr buffers $class $stages
}
if {!$total} {
  fail "no scan flop in $::env(LINKS_TOP)"
}

set out [open $::env(LINKS_REPORT) w]
puts $out "Scan links of $::env(LINKS_TOP) in $::env(LINKS_NETLIST)"
puts $out [format "%-24s %8s %9s %8s" link direct buffered cells]
foreach class {"one clock leaf" "two clock leaves" "from a scan input port"} {
  set direct [expr {[dict exists $counts [list $class direct]] ? [dict get $counts [list $class direct]] : 0}]
  set buffered [expr {[dict exists $counts [list $class buffered]] ? [dict get $counts [list $class buffered]] : 0}]
  set cells [expr {[dict exists $buffers $class] ? [dict get $buffers $class] : 0}]
  puts $out [format "%-24s %8d %9d %8d" $class $direct $buffered $cells]
}
puts $out [format "%-24s %8d" total $total]
close $out
puts "scan_links: $total scan links, report in $::env(LINKS_REPORT)"
