# =============================================================================
# top_link_ports.tcl : lane pin buffers in the band above the partitions
# =============================================================================

# Each lane pin lies right over its partition pin, with the band's rows in
# between. Every lane of a link and its clock get the same cell at the same
# site offset from the pin in one row, so the rx and tx windows at the pins
# stay matched. The buffers are fixed and their nets held, so neither port
# buffering nor repair changes them.
set block [ord::get_db_block]
set db    [ord::get_db]

set ::band_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cube_link"} {
    set ::band_top [expr {max($::band_top, [[$inst getBBox] yMax])}]
  }
}

# -----------------------------------------------------------------------------
# Band rows
# -----------------------------------------------------------------------------
# Rows above the partitions, top first, and the fixed cells in each as x spans
set ::band_rows {}
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$y >= $::band_top} {
    lappend ::band_rows [list $y $row]
  }
}
set ::band_rows [lmap item [lsort -integer -decreasing -index 0 $::band_rows] {lindex $item 1}]
if {[llength $::band_rows] == 0} {
  error "top_link_ports: no rows above the partitions"
}

set ::taken {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  for {set index 0} {$index < [llength $::band_rows]} {incr index} {
    if {[lindex [[lindex $::band_rows $index] getOrigin] 1] == [$box yMin]} {
      dict lappend ::taken $index [list [$box xMin] [$box xMax]]
    }
  }
}

proc pin_x {bterm} {
  set box [$bterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc row_free {index left right} {
  set box [[lindex $::band_rows $index] getBBox]
  if {$left < [$box xMin] || $right > [$box xMax]} {
    return 0
  }
  if {[dict exists $::taken $index]} {
    foreach span [dict get $::taken $index] {
      if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
        return 0
      }
    }
  }
  return 1
}

# -----------------------------------------------------------------------------
# Group placement
# -----------------------------------------------------------------------------
# Each cell starts on the site nearest to centring it under its pin. The
# whole group then takes one shift of whole sites and one row, the smallest
# shift that clears the taps and the cells already placed. The offset from a
# pin to its cell therefore varies by less than one site across the group,
# because the pins are on the M5 track grid and the cells on the site grid.
set ::max_shift 12

proc place_group {bterms masters} {
  set row   [lindex $::band_rows 0]
  set site  [[$row getSite] getWidth]
  set x0    [[$row getBBox] xMin]

  set starts {}
  foreach bterm $bterms master $masters {
    set left [expr {[pin_x $bterm] - [$master getWidth] / 2}]
    lappend starts [expr {$x0 + round(double($left - $x0) / $site) * $site}]
  }

  for {set step 0} {$step <= 2 * $::max_shift} {incr step} {
    set shift [expr {$step % 2 ? ($step + 1) / 2 : -$step / 2}]
    for {set index 0} {$index < [llength $::band_rows]} {incr index} {
      set fits 1
      foreach start $starts master $masters {
        set left [expr {$start + $shift * $site}]
        if {![row_free $index $left [expr {$left + [$master getWidth]}]]} {
          set fits 0
          break
        }
      }
      if {$fits} {
        return [list $index $shift $starts]
      }
    }
  }
  error "top_link_ports: no row and shift fit [[lindex $bterms 0] getName] and its group"
}

# -----------------------------------------------------------------------------
# Buffer insertion
# -----------------------------------------------------------------------------
# The port keeps its net, and the partition pin moves to a new net on the
# buffer's other side.
proc buffer_port {bterm master} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    error "top_link_ports: [$bterm getName] reaches [llength $iterms] pins, one expected"
  }
  set link_pin [lindex $iterms 0]

  regsub -all {\W+} [$bterm getName] _ stem
  set stem [string trimright $stem _]
  set buffer [odb::dbInst_create $block $master ${stem}_buffer]
  set inner  [odb::dbNet_create $block ${stem}_link]
  $inner setSigType [$net getSigType]

  $net setDoNotTouch 0
  $link_pin disconnect
  $link_pin connect $inner
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  $net setDoNotTouch 1
  $inner setDoNotTouch 1
  $buffer setDoNotTouch 1
  return $buffer
}

proc lane_ports {pattern} {
  set bterms {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend bterms $bterm
    }
  }
  return $bterms
}

# Each lane's cell is given by the pattern of its port name that it first
# matches, so that tx_clk's can be trimmed against the data lanes'.
proc place_lanes {bterms choices label} {
  set masters {}
  foreach bterm $bterms {
    foreach {pattern master} $choices {
      if {[regexp $pattern [$bterm getName]]} {
        lappend masters $master
        break
      }
    }
  }
  lassign [place_group $bterms $masters] index shift starts
  set row  [lindex $::band_rows $index]
  set site [[$row getSite] getWidth]
  set y    [lindex [$row getOrigin] 1]
  set offsets {}
  foreach bterm $bterms start $starts master $masters {
    set buffer [buffer_port $bterm $master]
    set left [expr {$start + $shift * $site}]
    $buffer setOrient [$row getOrient]
    $buffer setLocation $left $y
    $buffer setPlacementStatus FIRM
    dict lappend ::taken $index [list $left [expr {$left + [$master getWidth]}]]
    lappend offsets [expr {$left + [$master getWidth] / 2 - [pin_x $bterm]}]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "top_link_ports: %s, %d buffers in band row %d (%s), centre offset %.3f to %.3f um" \
    $label [llength $bterms] $index [$row getOrient] \
    [expr {[tcl::mathfunc::min {*}$offsets] / double($dbu)}] \
    [expr {[tcl::mathfunc::max {*}$offsets] / double($dbu)}]]
}

# -----------------------------------------------------------------------------
# Lanes of each link
# -----------------------------------------------------------------------------
set rx_master       [$db findMaster $::env(TOP_RX_PIN_BUFFER)]
set tx_master       [$db findMaster $::env(TOP_TX_PIN_BUFFER)]
set tx_clock_master [$db findMaster $::env(TOP_TX_CLOCK_PIN_BUFFER)]
set reset_master    [$db findMaster $::env(TOP_RESET_PIN_BUFFER)]

for {set k 0} {[$block findBTerm rx_clk$k] ne "NULL"} {incr k} {
  place_lanes [lane_ports "^(rx_data$k\\\[\\d+\\\]|rx_clk$k)\$"] [list . $rx_master] "rx lanes of link $k"
  place_lanes [lane_ports "^(tx_data$k\\\[\\d+\\\]|tx_clk$k)\$"] \
    [list "^tx_clk" $tx_clock_master . $tx_master] "tx lanes of link $k"
  place_lanes [lane_ports "^rx_rst_n$k\$"] [list . $reset_master] "rx reset of link $k"
}
