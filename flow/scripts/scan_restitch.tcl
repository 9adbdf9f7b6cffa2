# =============================================================================
# scan_restitch.tcl : scan chains reordered by clock leaf once the tree exists
# =============================================================================

# Sourced by the tree stage's repair hook, ahead of timing repair. The chains
# were stitched by placed location before the tree was built (scan_stitch.tcl),
# so about half of a partition's scan links joined flip-flops of two clock
# leaves. Such a link's hold check gets no reconvergence credit below the
# leaves' common buffer, and the 5% derate on that part of the tree, not the
# nominal skew, then asked for a hold buffer on nearly every such link. Each
# chain keeps its flip-flops and its ends; within each run of rising-edge
# flip-flops, those of one leaf are made consecutive, the leaves taken in the
# order of their mean place along the old chain, and each leaf's flip-flops
# in their old order. Falling-edge flip-flops and cells under dont_touch keep
# their places.

set block [ord::get_db_block]

proc restitch_fail {text} {
  error "scan_restitch: $text"
}

proc restitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# The flip-flop whose QN reaches a net through buffers and pairs of
# inverters (repair puts both on a flip-flop's output), or the scan_in port's
# name; NULL for anything else.
proc restitch_source {iterm} {
  return [restitch_net_source [$iterm getNet]]
}

proc restitch_net_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [restitch_driver $net]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return [expr {$inverted ? "NULL" : [$bterm getName]}]
      }
      return "NULL"
    }
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] eq "QN"} {
      return [expr {$inverted ? "NULL" : [$inst getName]}]
    }
    if {[regexp {^INV} [[$inst getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return "NULL"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}

proc restitch_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    restitch_fail "[$inst getName] has no clock net"
  }
  return [$net getName]
}

# -----------------------------------------------------------------------------
# Chains as stitched
# -----------------------------------------------------------------------------
set chains_file $::env(REPORTS_DIR)/scan_chains.txt
set chains {}
set fh [open $chains_file r]
foreach line [split [read $fh] \n] {
  if {[regexp {^chain\s+(\d+)\s+root\s+(\S+)\s+flops\s+(\d+)} $line -> index root count]} {
    lappend chains [list $index $root $count {}]
  } elseif {[regexp {^\s+(\S+)\s*$} $line -> name]} {
    if {![llength $chains]} {
      restitch_fail "flop before the first chain in $chains_file"
    }
    set chain [lindex $chains end]
    lset chain 3 [concat [lindex $chain 3] [list $name]]
    lset chains end $chain
  } elseif {[string trim $line] ne ""} {
    restitch_fail "unparsed line in $chains_file: $line"
  }
}
close $fh
if {![llength $chains]} {
  restitch_fail "no chain in $chains_file"
}

# Each chain must still be as the file gives it, scan input by scan input.
foreach chain $chains {
  lassign $chain index root count order
  if {[llength $order] != $count} {
    restitch_fail "chain $index lists [llength $order] flops, not $count"
  }
  set previous "scan_in\[$index\]"
  foreach name $order {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      restitch_fail "chain $index: no instance $name"
    }
    set source [restitch_source [$inst findITerm SI]]
    if {$source ne $previous} {
      restitch_fail "chain $index: $name is fed by $source, not by $previous"
    }
    set previous $name
  }
}

# -----------------------------------------------------------------------------
# New order
# -----------------------------------------------------------------------------
proc restitch_movable {inst} {
  return [expr {[regexp {^SDFH} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]
                && ![[[$inst findITerm QN] getNet] isDoNotTouch]}]
}

# The first flip-flop of a run keeps its place, so that the scan input port
# and the flip-flops that stay put keep the load they have.
proc restitch_run {block names} {
  if {[llength $names] < 3} {
    return $names
  }
  set leaves {}
  set position 0
  foreach name [lrange $names 1 end] {
    set leaf [restitch_leaf [$block findInst $name]]
    dict lappend leaves $leaf [list $position $name]
    incr position
  }
  set keyed {}
  dict for {leaf items} $leaves {
    set sum 0
    foreach item $items {
      incr sum [lindex $item 0]
    }
    lappend keyed [list [expr {double($sum) / [llength $items]}] [lindex $items 0 0] $items]
  }
  set keyed [lsort -real -index 0 $keyed]
  set result [lrange $names 0 0]
  foreach group $keyed {
    foreach item [lindex $group 2] {
      lappend result [lindex $item 1]
    }
  }
  return $result
}

proc restitch_links {block names} {
  set cross 0
  for {set k 1} {$k < [llength $names]} {incr k} {
    if {[restitch_leaf [$block findInst [lindex $names $k-1]]] ne [restitch_leaf [$block findInst [lindex $names $k]]]} {
      incr cross
    }
  }
  return $cross
}

set new_chains {}
set total_before 0
set total_after 0
foreach chain $chains {
  lassign $chain index root count order
  # The last flip-flop stays last: it sits at the scan output and is no
  # synchronizer's first stage.
  set body [lrange $order 0 end-1]
  set new {}
  set run {}
  foreach name $body {
    if {[restitch_movable [$block findInst $name]]} {
      lappend run $name
    } else {
      lappend new {*}[restitch_run $block $run] $name
      set run {}
    }
  }
  lappend new {*}[restitch_run $block $run] [lindex $order end]
  if {[lsort $new] ne [lsort $order]} {
    restitch_fail "chain $index changed its flops"
  }
  set before [restitch_links $block $order]
  set after  [restitch_links $block $new]
  incr total_before $before
  incr total_after $after
  puts [format "scan_restitch: chain %d, %d flops, links across leaves %d before, %d after" \
    $index $count $before $after]
  lappend new_chains [list $index $root $count $new]
}
puts "scan_restitch: links across leaves $total_before before, $total_after after"

# -----------------------------------------------------------------------------
# Rewire
# -----------------------------------------------------------------------------
proc restitch_qn_net {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    restitch_fail "[$inst getName] has no QN net"
  }
  return $net
}

set dropped {}
set moved 0
foreach chain $new_chains {
  lassign $chain index root count order
  set source_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set previous "scan_in\[$index\]"
  foreach name $order {
    set inst [$block findInst $name]
    set si [$inst findITerm SI]
    if {[restitch_source $si] ne $previous} {
      set old [$si getNet]
      set held [$inst isDoNotTouch]
      set held_net [$source_net isDoNotTouch]
      $inst setDoNotTouch 0
      $source_net setDoNotTouch 0
      $si disconnect
      $si connect $source_net
      $inst setDoNotTouch $held
      $source_net setDoNotTouch $held_net
      lappend dropped $old
      incr moved
    }
    set previous $name
    set source_net [restitch_qn_net $inst]
  }
}

# Buffers and inverters left with no load, which fed only the old links, are
# removed with their nets, back along the chain of them.
set removed 0
while {[llength $dropped]} {
  set next {}
  foreach net [lsort -unique $dropped] {
    if {[$net isDoNotTouch]} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]]} {
      continue
    }
    set driver [restitch_driver $net]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend next $input
    }
  }
  set dropped $next
}
puts "scan_restitch: $moved scan inputs moved, $removed buffers left without a load removed"

# Each chain is checked again as rewired and written to a chain file of the
# tree stage; the placement's file stays as it was, for a rerun of this stage.
set fh [open $::env(REPORTS_DIR)/scan_chains_tree.txt w]
foreach chain $new_chains {
  lassign $chain index root count order
  set previous "scan_in\[$index\]"
  foreach name $order {
    set source [restitch_source [[$block findInst $name] findITerm SI]]
    if {$source ne $previous} {
      restitch_fail "chain $index as rewired: $name is fed by $source, not by $previous"
    }
    set previous $name
  }
  set out_source [restitch_net_source [[$block findBTerm "scan_out\[$index\]"] getNet]]
  if {$out_source ne $previous} {
    restitch_fail "chain $index as rewired: scan_out is fed by $out_source, not by $previous"
  }
  puts $fh [format "chain %2d  root %-24s flops %5d  last %s" $index $root $count [lindex $order end]]
  foreach name $order {
    puts $fh "  $name"
  }
}
close $fh
