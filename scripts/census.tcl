# =============================================================================
# census.tcl : placed cell count and SLVT share over both levels
# =============================================================================

# Run as openroad -exit scripts/census.tcl with CENSUS_LEFS, CENSUS_LINK_DEF
# and CENSUS_TOP_DEF in the environment. Exits 1 on any miss.

set slvt_limit    28.0
set size_estimate 103000
set partitions    4
set partition     cube_link

proc fail {text} {
  puts "census: FAIL $text"
  exit 1
}

foreach name {CENSUS_LEFS CENSUS_LINK_DEF CENSUS_TOP_DEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(CENSUS_LEFS) $::env(CENSUS_LINK_DEF) $::env(CENSUS_TOP_DEF)] {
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
# Count one level
# -----------------------------------------------------------------------------
# Standard cells are instances of CORE masters. Fill and decap (CORE SPACER)
# and taps (CORE WELLTAP) are counted apart as physical-only, and tie cells
# count as standard cells because they carry a logic value. Blocks are
# macros or partitions.
proc count_level {def} {
  if {[catch {read_def $def} message]} {
    fail "read_def $def: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    fail "no block in $def"
  }

  set counts [dict create cells 0 unplaced 0 physical 0 blocks 0 R 0 L 0 SL 0 SRAM 0]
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
      continue
    }
    if {![string match CORE* $type]} {
      fail "[$inst getName] is a $name of class $type, neither a cell nor a block"
    }
    if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> vt]} {
      fail "[$inst getName] is a $name, whose threshold cannot be told from its name"
    }
    if {![$inst isPlaced]} {
      dict incr counts unplaced
      continue
    }
    dict incr counts cells
    dict incr counts $vt
  }
  dict set counts partitions $partitions
  dict set counts design [$block getName]

  # Clear the chip so the next DEF can be read on the same libraries.
  odb::dbChip_destroy [[ord::get_db] getChip]
  return $counts
}

set link [count_level $::env(CENSUS_LINK_DEF)]
set top  [count_level $::env(CENSUS_TOP_DEF)]

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
proc share {part whole} {
  return [expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}]
}

set total [dict create]
foreach key {cells physical R L SL SRAM} {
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

set cells      [dict get $total cells]
set slvt_share [share [dict get $total SL] $cells]
set size_ratio [expr {100.0 * $cells / $size_estimate}]
puts [format "size: %d placed cells, %.1f%% of the estimate of %d" $cells $size_ratio $size_estimate]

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
