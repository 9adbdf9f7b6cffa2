# =============================================================================
# top_chain_budgets.tcl : chain-3 port budgets from the partitions' registers
# =============================================================================
# The specification's port budgets count from the mean clock arrival at the
# registers that a port meets. Chain 3 of each partition runs on its rx_clk
# tree, whose registers all lie inside the partition, and the top sees them
# only through the partition's timing view, which folds the tree into its
# arcs. at_mean_arrival there finds no register, so the constraints count
# the 50 ps outside from rx_clkN's port, while flat timing counts it from
# the registers, about 160 ps later at SS: scan_in[15] missed setup flat by
# 28.5 ps at SS in run signoff-14, where the top's repairs read it met by
# 133 ps. Read after the constraints, this moves the budgets of each
# chain-3 end by the clock's arrival at the partition's rx_clk pin plus the
# partition's own mean latency to its rx_clk registers (written with its
# views by abstract.tcl), so that the top's repairs see the ports as flat
# timing does. A port delay holds for every corner, so each bound takes the
# corner whose figure is the stricter elsewhere: the slow corner's for the
# input's setup, the fast corner's for its hold and the output's setup, and
# for the output's hold, where the slow figure would tighten the fast
# corner by the corners' difference, the fast corner's too, which eases the
# slow corner's hold by that difference; flat timing judges it there.

# The clock's arrival at a pin in one scene, midway between early and late.
proc chain_budget_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "top_chain_budgets: no rising arrival of $clock at $pin in scene $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

# The partition's mean latency of one clock at one corner.
proc chain_budget_latency {link_dir corner clock} {
  set file [file join $link_dir cube_link_${corner}_latency.tcl]
  if {![file readable $file]} {
    error "top_chain_budgets: no partition latency file $file"
  }
  unset -nocomplain ::partition_latency
  source $file
  if {![info exists ::partition_latency($clock)] || $::partition_latency($clock) <= 0} {
    error "top_chain_budgets: $file gives no latency of $clock"
  }
  return $::partition_latency($clock)
}

proc chain_budgets {link_dir scan_delay} {
  foreach corner {slow fast} {
    set inside($corner) [chain_budget_latency $link_dir $corner rx_clk]
  }
  foreach link {0 1 2 3} {
    set chain [expr {4 * $link + 3}]
    set clock rx_clk$link
    set pin [get_pins u_link$link/rx_clk]
    foreach corner {slow fast} {
      set mean($corner) [expr {[chain_budget_arrival $pin $clock $corner] + $inside($corner)}]
    }
    set input  [get_ports "scan_in\[$chain\]"]
    set output [get_ports "scan_out\[$chain\]"]
    set_input_delay  -clock $clock -max [expr {$scan_delay + $mean(slow)}] $input
    set_input_delay  -clock $clock -min $mean(fast)                        $input
    set_output_delay -clock $clock -max [expr {$scan_delay - $mean(fast)}] $output
    set_output_delay -clock $clock -min [expr {-$mean(fast)}]              $output
    puts [format "top_chain_budgets: chain %d ends count from %.1f ps (slow) and %.1f ps (fast) on %s" \
      $chain $mean(slow) $mean(fast) $clock]
  }
}
