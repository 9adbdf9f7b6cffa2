# =============================================================================
# io_pins.tcl : pin order and sides at both levels
# =============================================================================

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set ::die_width  [expr {[$die xMax] / double($dbu)}]
set ::die_height [expr {[$die yMax] / double($dbu)}]

set ::track_offset 0.012
set ::track_pitch  0.048
set ::pin_width    0.024
set ::pin_length   0.192

# Bits of a bus in ascending order, or the port itself
proc bus_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      return [list $port]
    }
    if {[regexp "^${name}\\\[(\\d+)\\\]\$" $port -> index]} {
      lappend bits [list $index $port]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc bus_range {name first last} {
  set bits {}
  for {set index $first} {$index <= $last} {incr index} {
    lappend bits "$name\[$index\]"
  }
  return $bits
}

proc snap_track {x} {
  return [expr {$::track_offset + round(($x - $::track_offset) / $::track_pitch) * $::track_pitch}]
}

# Pins on the north or south edge, on M5
proc place_row {pins edge x_first x_last} {
  set count [llength $pins]
  if {$count == 0} {
    return
  }
  set y [expr {$edge eq "north" ? $::die_height : 0.0}]
  set step [expr {$count > 1 ? ($x_last - $x_first) / ($count - 1) : 0.0}]
  set x $x_first
  foreach pin $pins {
    place_pin -pin_name $pin -layer M5 -location [list [snap_track $x] $y] \
      -pin_size [list $::pin_width $::pin_length] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

# Pins on the west edge, on M4, from north to south
proc place_column {pins y_first y_last} {
  set count [llength $pins]
  set step [expr {$count > 1 ? ($y_first - $y_last) / ($count - 1) : 0.0}]
  set y $y_first
  foreach pin $pins {
    place_pin -pin_name $pin -layer M4 -location [list 0.0 [snap_track $y]] \
      -pin_size [list $::pin_length $::pin_width] -force_to_die_boundary
    set y [expr {$y - $step}]
  }
}

# PHY lane order of one link's north pins
proc lane_order {rx_clk rx_data rx_rst_n tx_clk tx_data} {
  return [concat \
    [bus_range $rx_data 0 15] [list $rx_clk $rx_rst_n] [bus_range $rx_data 16 31] \
    [bus_range $tx_data 0 15] [list $tx_clk] [bus_range $tx_data 16 31]]
}

set is_top [expr {[$block findBTerm core_rst_n] ne "NULL"}]

# -----------------------------------------------------------------------------
# Partition
# -----------------------------------------------------------------------------
if {!$is_top} {
  set edge_gap 1.0

  # North, PHY lane order. The rx pins keep the pitch of the whole row, and
  # the tx pins close up about the middle of their share of it, so that the
  # launch cluster is short enough for one leaf.
  set north [lane_order rx_clk rx_data rx_rst_n tx_clk tx_data]
  set step [expr {($::die_width - 2 * $edge_gap) / ([llength $north] - 1)}]
  set rx_count [expr {[llength $north] - 33}]
  set rx_pins [lrange $north 0 [expr {$rx_count - 1}]]
  set tx_pins [lrange $north $rx_count end]
  place_row $rx_pins north $edge_gap [expr {$edge_gap + ($rx_count - 1) * $step}]
  set tx_middle [snap_track [expr {$edge_gap + ($rx_count + 16) * $step}]]
  set tx_first [expr {$tx_middle - 16 * $::plan_tx_pitch}]
  place_row $tx_pins north $tx_first [expr {$tx_first + 32 * $::plan_tx_pitch}]

  # South, west to east: retry buffer, requests and responses, registers, clock and test
  set south {}
  foreach name {rb_ce rb_we rb_addr rb_wdata rb_rdata
                req_valid req_flit req_ready rsp_valid rsp_flit rsp_ready
                reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata
                core_clk core_reset scan_clk scan_mode scan_en scan_in scan_out} {
    set south [concat $south [bus_bits $name]]
  }
  place_row $south south $edge_gap [expr {$::die_width - $edge_gap}]
}

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------
if {$is_top} {
  set columns [plan_columns]
  lassign [plan_master_size $::plan_link_master] link_width link_height
  set edge_gap 1.0

  # North: each link above its own partition, at the x of the partition's pins,
  # with the lane buffers in the band between. The partitions are placed later,
  # so the pin is found on the master and moved to its planned column.
  for {set k 0} {$k < $::plan_links} {incr k} {
    set column [lindex $columns $k]
    set link_x [dict get $column link_x]
    set pins [lane_order rx_clk$k rx_data$k rx_rst_n$k tx_clk$k tx_data$k]
    set count [llength $pins]
    set step [expr {($link_width - 2 * $edge_gap) / ($count - 1)}]
    set index 0
    foreach pin $pins {
      set x [expr {$link_x + $edge_gap + $index * $step}]
      set net [[$block findBTerm $pin] getNet]
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[[[$iterm getInst] getMaster] getName] eq $::plan_link_master} {
            set box [[$iterm getMTerm] getBBox]
            set x [expr {$link_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
          }
        }
      }
      place_pin -pin_name $pin -layer M5 -location [list [snap_track $x] $::die_height] \
        -pin_size [list $::pin_width $::pin_length] -force_to_die_boundary
      incr index
    }
  }

  # South: host 0 under columns 0 and 1, host 1 under 2 and 3, core_clk between
  set middle [expr {$::die_width / 2.0}]
  set clock_gap 4.0
  foreach host {0 1} {
    set pins {}
    foreach name {req_valid req_flit req_ready rsp_valid rsp_flit rsp_ready} {
      set pins [concat $pins [bus_bits host${host}_$name]]
    }
    set first [dict get [lindex $columns [expr {2 * $host}]] column_lx]
    set last  [dict get [lindex $columns [expr {2 * $host + 1}]] column_ux]
    if {$host == 0} {
      set last [expr {min($last, $middle - $clock_gap)}]
    } else {
      set first [expr {max($first, $middle + $clock_gap)}]
    }
    place_row $pins south [expr {$first + $edge_gap}] [expr {$last - $edge_gap}]
  }
  place_row [list core_clk] south $middle $middle

  # West: resets and register port, then test
  set west {}
  foreach name {core_rst_n cfg_rst_n cfg_clk csr_req csr_write csr_addr csr_wdata csr_ack csr_rdata
                scan_clk scan_mode scan_en scan_in scan_out} {
    set west [concat $west [bus_bits $name]]
  }
  place_column $west [expr {$::die_height - $::plan_top_margin - $edge_gap}] [expr {$::plan_top_margin + $edge_gap}]
}
