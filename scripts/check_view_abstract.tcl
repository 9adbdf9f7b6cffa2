# =============================================================================
# check_view_abstract.tcl : LEF abstract and Liberty model read back
# =============================================================================

set design $::env(CHECK_DESIGN)
set is_top [expr {$design eq "cube_router"}]
set misses 0

proc miss {check text} {
  incr ::misses
  puts "FAIL $check: $text"
}

proc pass {check text} {
  puts "pass $check: $text"
}

proc verdict {} {
  if {$::misses > 0} {
    puts "check_view_abstract: $::misses misses in $::env(CHECK_LEF) and $::env(CHECK_LIB)"
    exit 1
  }
  puts "check_view_abstract: $::env(CHECK_LEF) and $::env(CHECK_LIB) read back"
  exit 0
}

foreach {check command} [list lef [list read_lef $::env(CHECK_TECH_LEF)] lef [list read_lef $::env(CHECK_LEF)] \
                           liberty [list read_liberty $::env(CHECK_LIB)]] {
  if {[catch {uplevel #0 $command} message]} {
    miss $check "[lindex $command end] does not read: $message"
    verdict
  }
}

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  miss lef "no macro $design in $::env(CHECK_LEF)"
  verdict
}
set width  [$master getWidth]
set height [$master getHeight]

proc pin_edge {box} {
  if {[$box yMax] >= $::height} { return north }
  if {[$box yMin] <= 0} { return south }
  if {[$box xMin] <= 0} { return west }
  if {[$box xMax] >= $::width} { return east }
  return inside
}

proc expected_edge {name} {
  if {[regexp {^(rx_|tx_)} $name]} { return north }
  if {!$::is_top || [regexp {^(host|core_clk$)} $name]} { return south }
  return west
}

# Pin layers of each edge
if {$is_top} {
  set edge_layers {north {M5 M7} south {M5 M7} west {M4 M6}}
} else {
  set edge_layers {north {M3 M5} south {M3 M5}}
}

set signal_pins {}
set wrong 0
foreach term [$master getMTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  lappend signal_pins $name
  set boxes {}
  foreach pin [$term getMPins] {
    lappend boxes {*}[$pin getGeometry]
  }
  if {[llength $boxes] == 0} {
    miss pin_shapes "$name has no shape"
    incr wrong
    continue
  }
  set expected [expected_edge $name]
  foreach box $boxes {
    set edge  [pin_edge $box]
    set layer [[$box getTechLayer] getName]
    if {$edge ne $expected} {
      miss pin_sides "$name on the $edge edge, not $expected"
      incr wrong
    } elseif {$layer ni [dict get $edge_layers $edge]} {
      miss pin_layers "$name on $layer at the $edge edge, not [dict get $edge_layers $edge]"
      incr wrong
    }
  }
}
if {$wrong == 0} {
  pass pin_sides "[llength $signal_pins] signal pins on their edges and layers"
}

# Lanes and forwarded clocks along the north edge, west to east
set order {}
foreach link [expr {$is_top ? {0 1 2 3} : {""}}] {
  for {set bit 0} {$bit < 16} {incr bit} { lappend order "rx_data$link\[$bit\]" }
  lappend order rx_clk$link
  for {set bit 16} {$bit < 32} {incr bit} { lappend order "rx_data$link\[$bit\]" }
  for {set bit 0} {$bit < 16} {incr bit} { lappend order "tx_data$link\[$bit\]" }
  lappend order tx_clk$link
  for {set bit 16} {$bit < 32} {incr bit} { lappend order "tx_data$link\[$bit\]" }
}
set last -1
set sorted 1
foreach name $order {
  set term [$master findMTerm $name]
  if {$term eq "NULL"} {
    miss lane_order "no pin $name"
    set sorted 0
    continue
  }
  set x [[$term getBBox] xMin]
  if {$x <= $last} {
    miss lane_order "$name out of PHY order"
    set sorted 0
  }
  set last $x
}
if {$sorted} {
  pass lane_order "[llength $order] lane and clock pins in PHY order"
}

# Power pins and obstructions. The top leaves M8 and M9 to the chip, apart
# from its own power straps.
foreach supply {VDD VSS} {
  set term [$master findMTerm $supply]
  if {$term eq "NULL" || [llength [$term getMPins]] == 0} {
    miss power_pins "no $supply pin"
  }
}
set blocked {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {[$layer getType] ne "ROUTING"} continue
  set whole [expr {[$box getDX] >= $width && [$box getDY] >= $height}]
  dict lappend blocked [$layer getName] $whole
}
set routing_layers [expr {$is_top ? {M1 M2 M3 M4 M5 M6 M7} : {M1 M2 M3 M4 M5}}]
foreach layer $routing_layers {
  if {![dict exists $blocked $layer] || 1 ni [dict get $blocked $layer]} {
    miss obstructions "$layer is not blocked over the whole block"
  }
}
if {$is_top} {
  foreach layer {M8 M9} {
    if {[dict exists $blocked $layer] && 1 in [dict get $blocked $layer]} {
      miss obstructions "$layer is blocked over the whole block"
    }
  }
  set free [lmap layer {M8 M9} {
    expr {[dict exists $blocked $layer] ? "$layer [llength [dict get $blocked $layer]] straps" : "$layer free"}
  }]
  pass obstructions "M1 to M7 blocked, [join $free {, }]"
} else {
  pass obstructions "M1 to M5 blocked"
}

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------
set cell [lindex [get_lib_cells -quiet */$design] 0]
if {$cell eq ""} {
  miss liberty "no cell $design in $::env(CHECK_LIB)"
  verdict
}

set model_pins {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_pwr_gnd]} continue
  if {[$port is_bus]} {
    set bits [$port member_iterator]
    while {[$bits has_next]} { lappend model_pins [[$bits next] name] }
    $bits finish
  } else {
    lappend model_pins [$port name]
  }
}
$ports finish

set missing [lmap name $signal_pins { expr {$name in $model_pins ? [continue] : $name} }]
set extra   [lmap name $model_pins  { expr {$name in $signal_pins ? [continue] : $name} }]
if {[llength $missing] > 0 || [llength $extra] > 0} {
  miss liberty_pins "[llength $missing] LEF pins missing from the model ([lrange $missing 0 4]),\
    [llength $extra] model pins not in the LEF ([lrange $extra 0 4])"
} else {
  pass liberty_pins "[llength $model_pins] pins, the same as the LEF's"
}

# Every output is driven by an arc, and every input starts an arc or ends a
# check, apart from the static test inputs that the functional mode holds.
set arc_ends {}
set roles {}
foreach arcs [$cell timing_arc_sets] {
  set from [$arcs from]
  set to   [$arcs to]
  dict incr roles [$arcs role]
  if {$from ne "NULL"} { dict set arc_ends [$from name] 1 }
  if {$to ne "NULL"} { dict set arc_ends [$to name] 1 }
}
set untimed $::env(CHECK_UNTIMED)
set bare {}
foreach name $signal_pins {
  if {$name in $untimed} continue
  if {![dict exists $arc_ends $name]} { lappend bare $name }
}
foreach name $untimed {
  if {$name ni $signal_pins} { miss liberty_arcs "untimed pin $name is no pin of $design" }
}
if {[llength $bare] > 0} {
  miss liberty_arcs "[llength $bare] pins with no arc or check ([lrange $bare 0 7])"
} else {
  set counts [lmap {role count} $roles { list $role $count }]
  pass liberty_arcs "every pin but [llength $untimed] held test inputs has arcs: [join $counts {, }]"
}

verdict
