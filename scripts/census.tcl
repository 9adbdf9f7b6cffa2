# =============================================================================
# census.tcl : placed cell count and SLVT share over both levels
# =============================================================================

# Run as openroad -exit scripts/census.tcl with CENSUS_LEFS, CENSUS_LINK_DEF,
# CENSUS_LINK_NETLIST, CENSUS_TOP_DEF and CENSUS_TOP_NETLIST in the
# environment. Exits 1 on any miss.

set slvt_limit    28.0
set size_estimate 103000
set partitions    4
set partition     cube_link

proc fail {text} {
  puts "census: FAIL $text"
  exit 1
}

set inputs {CENSUS_LEFS CENSUS_LINK_DEF CENSUS_LINK_NETLIST CENSUS_TOP_DEF CENSUS_TOP_NETLIST}
foreach name $inputs {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat {*}[lmap name $inputs {set ::env($name)}]] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
foreach lef $::env(CENSUS_LEFS) {
  if {[catch {read_lef $lef} message]} {
    fail "read_lef $lef: $message"
  }
}

# -----------------------------------------------------------------------------
# Cell classes
# -----------------------------------------------------------------------------
# Each placed standard cell falls in exactly one class, tried in the order
# below. A cell that no rule takes fails the census.
set classes {
  logic  "synthesized logic"
  scan   "scan"
  clock  "clock tree"
  hold   "hold buffers"
  repair "repair and slew buffers"
  port   "lane and port buffers"
  tie    "ties"
}

# Clock tree: the tree builder's buffers and the hooks' launch tree, trunk,
# taps, branches, delay buffers and clock gate feeds
set clock_rules {
  {^clkbuf_}
  {^clkload\d+$}
  {^tx_launch_(root|leaf\d+)$}
  {^core_clk_(trunk|link_trunk|east|west|link_east|link_west|tap\d+|u_link\d+)(_delay\d+)?$}
  {\.u_icg_feed$}
  {^clone_\d+_u_rx_clock_mux_u_mux$}
}
set port_rules {
  {^(input|output)\d+$}
  {^(rx|tx)_(data\d*_\d+|clk\d*)_buffer$}
  {^rx_rst_n\d+_buffer$}
  {^scan_(en|mode)_port_buffer$}
  {^tx_(data_\d+|clk)_feedback\d$}
}
# The resizer's names. Its remapped gates replace synthesized ones, and are
# counted here with the buffers because repair made them.
set repair_rule {^(rebuffer|split|clone|remap|load_slew|max_cap|max_length|wire|clkgate_enable)\d+$}
set test_ports  {^(scan_en|scan_mode|scan_clk|scan_in\[\d+\])$}

# Instance names of a synthesized netlist, without the escapes of Verilog
# and DEF, so that both sides compare alike.
proc netlist_names {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set names [dict create]
  foreach {line master name} [regexp -all -inline -line {^\s+(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($} $text] {
    if {$master ni {module input output inout wire assign}} {
      dict set names [string map {\\ {}} $name] $master
    }
  }
  if {[dict size $names] == 0} {
    fail "no instances read from $path"
  }
  return $names
}

# Test port behind a buffer or inverter chain, or an empty string
proc test_source {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
    foreach bterm [$net getBTerms] {
      if {[regexp $::test_ports [$bterm getName]]} {
        return [$bterm getName]
      }
      return ""
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set inst $driver
  }
  return ""
}

proc cell_class {inst synthesized} {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]

  # A tie is a tie whether synthesis or the tie repair placed it.
  if {[regexp {^TIE(HI|LO)x} $master]} {
    return tie
  }
  if {[dict exists $synthesized [string map {\\ {}} $name]]} {
    return logic
  }

  # The layout rebuilds tx_clk's synthesized AO22 merge as a NAND2 pair.
  if {[regexp {^u_tx_launch\.u_clock_merge\.u_merge_(rise|other)$} $name]} {
    return logic
  }
  if {[regexp {^hold\d+$} $name]} {
    return hold
  }
  foreach rule $::clock_rules {
    if {[regexp $rule $name]} {
      return clock
    }
  }

  # Scan inserts no cells of its own here. The delay buffers ahead of the
  # cfg_clk multiplexer's scan input carry scan_clk alone, the delay buffers
  # on the partitions' chain outputs and the repair buffers behind the test
  # ports serve shift mode alone, so all count as scan.
  if {[regexp {^cfg_clk_scan_delay\d+$} $name] || [regexp {^scan_out_\d+_chain_delay$} $name]} {
    return scan
  }
  if {[regexp $::repair_rule $name] && [regexp {^(BUF|INV|HB)} $master] && [test_source $inst] ne ""} {
    return scan
  }

  foreach rule $::port_rules {
    if {[regexp $rule $name]} {
      return port
    }
  }
  if {[regexp $::repair_rule $name]} {
    return repair
  }
  return ""
}

# -----------------------------------------------------------------------------
# Count one level
# -----------------------------------------------------------------------------
# Hold buffers by what they feed
# -----------------------------------------------------------------------------
# Each hold buffer is followed through the hold buffers after it to the
# pins that its chain ends on.
set feed_labels {
  scan      "scan inputs"
  data      "register data and enables"
  partition "partition pins"
  macro     "SRAM pins"
  logic     "logic and other cells"
  port      "output ports"
}

proc hold_feeds {block} {
  set feeds [dict create]
  foreach {kind label} $::feed_labels {
    dict set feeds $kind 0
  }
  foreach inst [$block getInsts] {
    if {![regexp {^hold\d+$} [$inst getName]]} {
      continue
    }
    set kinds {}
    set queue [list $inst]
    while {[llength $queue] > 0} {
      set queue [lassign $queue current]
      set net [[$current findITerm Y] getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        lappend kinds port
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set sink [$iterm getInst]
        set master [$sink getMaster]
        if {[regexp {^hold\d+$} [$sink getName]]} {
          lappend queue $sink
        } elseif {[$master isBlock]} {
          lappend kinds [expr {[$master getName] eq $::partition ? "partition" : "macro"}]
        } elseif {[$master isSequential]} {
          lappend kinds [expr {[[$iterm getMTerm] getName] eq "SI" ? "scan" : "data"}]
        } else {
          lappend kinds logic
        }
      }
    }
    # A buffer whose chain ends on more than one kind counts once, under the
    # first kind in the order of the table.
    foreach {kind label} $::feed_labels {
      if {$kind in $kinds} {
        dict incr feeds $kind
        break
      }
    }
  }
  return $feeds
}

# -----------------------------------------------------------------------------
# Standard cells are instances of CORE masters. Fill and decap (CORE SPACER)
# and taps (CORE WELLTAP) are counted apart as physical-only, and tie cells
# count as standard cells because they carry a logic value. Blocks are
# macros or partitions.
proc count_level {def netlist} {
  set synthesized [netlist_names $netlist]
  if {[catch {read_def $def} message]} {
    fail "read_def $def: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    fail "no block in $def"
  }

  set counts [dict create cells 0 unplaced 0 physical 0 blocks 0 R 0 L 0 SL 0 SRAM 0 \
    tap 0 decap 0 fill 0 unclassed {}]
  foreach {class label} $::classes {
    dict set counts $class 0
  }
  set partitions 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set type   [$master getType]

    if {[$master isBlock]} {
      dict incr counts blocks
      if {$name eq $::partition} {
        incr partitions
      }
      continue
    }
    if {$type in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
                  ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}} {
      dict incr counts physical
      if {$type ne "CORE_SPACER"} {
        dict incr counts tap
      } elseif {[string match DECAP* $name]} {
        dict incr counts decap
      } else {
        dict incr counts fill
      }
      continue
    }
    if {![string match CORE* $type]} {
      fail "[$inst getName] is a $name of class $type, neither a cell nor a block"
    }
    if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> vt]} {
      fail "[$inst getName] is a $name, whose threshold cannot be told from its name"
    }
    set class [cell_class $inst $synthesized]
    if {$class eq ""} {
      dict lappend counts unclassed "[$inst getName] ($name)"
    }
    if {![$inst isPlaced]} {
      dict incr counts unplaced
      continue
    }
    dict incr counts cells
    dict incr counts $vt
    if {$class ne ""} {
      dict incr counts $class
    }
  }
  dict set counts partitions $partitions
  dict set counts design [$block getName]

  set netlist_cells 0
  dict for {instance master} $synthesized {
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master ne "NULL" && ![$lib_master isBlock]} {
      incr netlist_cells
    }
  }
  dict set counts netlist $netlist_cells
  dict set counts feeds [hold_feeds $block]

  # Clear the chip so the next DEF can be read on the same libraries.
  odb::dbChip_destroy [[ord::get_db] getChip]
  return $counts
}

set link [count_level $::env(CENSUS_LINK_DEF) $::env(CENSUS_LINK_NETLIST)]
set top  [count_level $::env(CENSUS_TOP_DEF) $::env(CENSUS_TOP_NETLIST)]

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
proc share {part whole} {
  return [expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}]
}

set total [dict create]
set class_keys [dict keys $classes]
foreach key [concat {cells physical R L SL SRAM tap decap fill netlist} $class_keys] {
  dict set total $key [expr {[dict get $top $key] + $partitions * [dict get $link $key]}]
}

set rule [string repeat - 86]
puts [format "%-22s %9s %9s %9s %9s %9s %9s %8s" \
  level cells RVT LVT SLVT SRAM physical SLVT%]
puts $rule
foreach {label counts} [list \
    "[dict get $link design] (one)" $link \
    "[dict get $top design] (own)" $top \
    "both levels" $total] {
  puts [format "%-22s %9d %9d %9d %9d %9d %9d %7.2f%%" \
    $label [dict get $counts cells] [dict get $counts R] [dict get $counts L] \
    [dict get $counts SL] [dict get $counts SRAM] [dict get $counts physical] \
    [share [dict get $counts SL] [dict get $counts cells]]]
}
puts $rule
puts "both levels: top's own cells plus $partitions times the partition's; physical-only\
cells (fill, decap, tap) are not cells"

# -----------------------------------------------------------------------------
# Cells by class
# -----------------------------------------------------------------------------
set rule [string repeat - 90]
puts ""
puts [format "%-26s %9s %7s %9s %7s %11s %7s" \
  class "[dict get $link design]" share "[dict get $top design]" share "both levels" share]
puts [format "%-26s %9s %7s %9s %7s %11s %7s" "" (one) "" (own) "" "" ""]
puts $rule
foreach {class label} $classes {
  puts [format "%-26s %9d %6.1f%% %9d %6.1f%% %11d %6.1f%%" $label \
    [dict get $link $class] [share [dict get $link $class] [dict get $link cells]] \
    [dict get $top $class] [share [dict get $top $class] [dict get $top cells]] \
    [dict get $total $class] [share [dict get $total $class] [dict get $total cells]]]
}
puts $rule
puts [format "%-26s %9d %7s %9d %7s %11d %7s" "placed cells" \
  [dict get $link cells] "" [dict get $top cells] "" [dict get $total cells] ""]
puts ""
foreach {key label} {tap "taps and end caps" decap "decap" fill "fill"} {
  puts [format "%-26s %9d %7s %9d %7s %11d" "$label (apart)" \
    [dict get $link $key] "" [dict get $top $key] "" [dict get $total $key]]
}
puts [format "%-26s %9d %7s %9d %7s %11d" "synthesized netlist" \
  [dict get $link netlist] "" [dict get $top netlist] "" [dict get $total netlist]]
puts $rule

puts ""
puts [format "%-26s %9s %9s %11s" "hold buffers feeding" "[dict get $link design]" "[dict get $top design]" "both levels"]
puts $rule
foreach {kind label} $feed_labels {
  set one [dict get $link feeds $kind]
  set own [dict get $top feeds $kind]
  puts [format "%-26s %9d %9d %11d" $label $one $own [expr {$own + $partitions * $one}]]
}
puts $rule

set cells      [dict get $total cells]
set slvt_share [share [dict get $total SL] $cells]
set size_ratio [expr {100.0 * $cells / $size_estimate}]
puts [format "size: %d placed cells, %.1f%% of the estimate of %d; the synthesized netlists hold %d" \
  $cells $size_ratio $size_estimate [dict get $total netlist]]

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
set misses {}
foreach counts [list $link $top] {
  if {[dict get $counts unplaced] > 0} {
    lappend misses "[dict get $counts unplaced] unplaced cells in [dict get $counts design]"
  }
  if {[dict get $counts cells] == 0} {
    lappend misses "no placed cells in [dict get $counts design]"
  }
  set classed [tcl::mathop::+ {*}[lmap class $class_keys {dict get $counts $class}]]
  set unclassed [dict get $counts unclassed]
  if {[llength $unclassed] > 0} {
    foreach item [lrange $unclassed 0 49] {
      puts "census: no class for [dict get $counts design] cell $item"
    }
    lappend misses "[llength $unclassed] cells of [dict get $counts design] in no class, such as [lindex $unclassed 0]"
  } elseif {$classed != [dict get $counts cells]} {
    lappend misses "classes of [dict get $counts design] hold $classed cells, not [dict get $counts cells]"
  }
}
if {[dict get $top partitions] != $partitions} {
  lappend misses "[dict get $top partitions] instances of $partition in the top, not $partitions"
}
if {$slvt_share > $slvt_limit} {
  lappend misses [format "SLVT share %.2f%% over %.0f%%" $slvt_share $slvt_limit]
}

if {[llength $misses] > 0} {
  fail [join $misses ", "]
}
puts [format "census: PASS %d cells, SLVT %.2f%% (limit %.0f%%), %.1f%% of the size estimate" \
  $cells $slvt_share $slvt_limit $size_ratio]
