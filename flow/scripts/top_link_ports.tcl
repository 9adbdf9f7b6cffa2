# =============================================================================
# top_link_ports.tcl : link pins wired straight to the partitions
# =============================================================================

# Every lane pin lies right over its partition pin, and the nearest free row
# is in the band below the partitions, so a port buffer there would add two
# partition heights of wire to the rx and tx windows. The nets are held, so
# neither port buffering nor repair puts a cell on them.
set held 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![regexp {^(rx_data|rx_clk|rx_rst_n|tx_data|tx_clk)\d} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
    incr held
  }
}
puts "top_link_ports: $held link nets held"
