# =============================================================================
# check_view_netlist.tcl : netlist, parasitics or constraints read back
# =============================================================================

set design $::env(CHECK_DESIGN)
set misses 0

proc miss {check text} {
  incr ::misses
  puts "FAIL $check: $text"
}

proc pass {check text} {
  puts "pass $check: $text"
}

proc verdict {} {
  set views [lmap key {CHECK_NETLIST CHECK_SPEF CHECK_SDC} {
    expr {[info exists ::env($key)] ? [file tail $::env($key)] : [continue]}
  }]
  if {$::misses > 0} {
    puts "check_view_netlist: $::misses misses in [join $views {, }] at $::env(CHECK_CORNER)"
    exit 1
  }
  puts "check_view_netlist: [join $views {, }] read back at $::env(CHECK_CORNER)"
  exit 0
}

# Warnings of a read are taken as misses, so the read runs with its report
# caught.
proc read_caught {check command {accepted {}}} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    miss $check $message
  }
  set known {}
  foreach line [split $text \n] {
    if {![regexp {^(Warning|Error) (\d+)} $line -> kind number]} continue
    if {$kind eq "Warning" && $number in $accepted} {
      dict incr known $number
    } else {
      miss $check $line
    }
  }
  dict for {number count} $known {
    puts "note $check: $count warnings $number, as the source constraints give"
  }
  return [expr {!$failed}]
}

foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
if {![read_caught netlist [list read_verilog $::env(CHECK_NETLIST)]] ||
    ![read_caught link [list link_design $design]]} {
  verdict
}

set unresolved {}
set masters {}
foreach instance [get_cells *] {
  set cell [get_property $instance liberty_cell]
  if {$cell eq "" || $cell eq "NULL"} {
    lappend unresolved [get_full_name $instance]
  } else {
    dict incr masters [get_name $cell]
  }
}
if {[llength $unresolved] > 0} {
  miss link "[llength $unresolved] instances without a Liberty cell ([lrange $unresolved 0 4])"
} else {
  pass link "[llength [get_cells *]] instances of [dict size $masters] cells,\
    [llength [get_ports *]] ports, [llength [get_nets *]] nets"
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# Every net with a load must be annotated. A driver whose net has no load,
# such as an adder's unused carry, has no wire to extract.
proc loads {pin is_port} {
  if {$is_port} {
    set net [get_nets -quiet [get_full_name $pin]]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  if {$net eq ""} { return 0 }
  set sinks [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $sinks] + [llength $outputs]}]
}

if {[info exists ::env(CHECK_SPEF)]} {
  if {[read_caught spef [list read_spef $::env(CHECK_SPEF)]]} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set unannotated -1
    set partial -1
    regexp {Found (\d+) unannotated drivers} $text -> unannotated
    regexp {Found (\d+) partially unannotated drivers} $text -> partial
    set loaded {}
    set dangling 0
    foreach line [split $text \n] {
      if {![regexp {^ (\S+)$} $line -> name]} continue
      set pin [get_pins -quiet $name]
      set is_port [expr {$pin eq ""}]
      if {$is_port} { set pin [get_ports -quiet $name] }
      if {$pin eq "" || [loads $pin $is_port] > 0} {
        lappend loaded $name
      } else {
        incr dangling
      }
    }
    if {$unannotated < 0 || $partial < 0} {
      miss spef "no annotation count in the report: [string range $text 0 200]"
    } elseif {$unannotated + $partial != [llength $loaded] + $dangling} {
      miss spef "$unannotated unannotated and $partial partial drivers, but [expr {[llength $loaded] + $dangling}] listed"
    } elseif {[llength $loaded] > 0} {
      miss spef "[llength $loaded] driven nets without parasitics ([lrange $loaded 0 4])"
    } else {
      pass spef "every net with a load annotated, $dangling drivers without a load left bare"
    }
  }
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The written SDC must stand alone, sourcing no file and calling no
# procedure of the sign-off constraints.
if {[info exists ::env(CHECK_SDC)]} {
  set file [open $::env(CHECK_SDC)]
  set text [read $file]
  close $file
  foreach {pattern what} {
    {^\s*source\s}     "sources another file"
    {at_mean_arrival}    "calls at_mean_arrival"
    {mean_clock_arrival} "calls mean_clock_arrival"
    {::env}              "reads the environment"
  } {
    if {[regexp -line $pattern $text]} {
      miss sdc "the file $what"
    }
  }
  set accepted [expr {[info exists ::env(CHECK_SDC_ACCEPT)] ? $::env(CHECK_SDC_ACCEPT) : ""}]
  if {[read_caught sdc [list read_sdc $::env(CHECK_SDC)] $accepted]} {
    set clocks [lmap clock [all_clocks] { get_name $clock }]
    if {[llength $clocks] == 0} {
      miss sdc "no clock"
    } else {
      set delays [regexp -all -line {^set_(input|output)_delay} $text]
      pass sdc "[llength $clocks] clocks ([join [lsort $clocks] { }]), $delays port delays"
    }
  }
}

verdict
