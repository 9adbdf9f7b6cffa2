# =============================================================================
# pdn.tcl : power grid of the partition and of the top
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set is_top [expr {[$block findBTerm core_rst_n] ne "NULL"}]

# -----------------------------------------------------------------------------
# Partition: rails, M5 straps as its pins
# -----------------------------------------------------------------------------
if {!$is_top} {
  define_pdn_grid -name core -voltage_domains CORE -pins M5
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 \
    -extend_to_boundary
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
}

# -----------------------------------------------------------------------------
# Top: rails to M9, M8 and M9 carrying power
# -----------------------------------------------------------------------------
# The via arrays between M6 and M7 and between M8 and M9 get a cut pitch, as
# pdngen's default spacing breaks the deck's via rules there. Straps that run
# the whole outline on M8 and M9 need 1 um between VDD and VSS.
if {$is_top} {
  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 2.0
  add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch 21.6 -offset 4.0
  add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch 21.6 -offset 4.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # Partitions: their M5 straps joined from M6
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells cube_link
  add_pdn_stripe -grid partitions -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid partitions -layers {M5 M6}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

  # SRAM macros: their M4 rails joined from the M5 straps above them
  set halo $::env(MACRO_ROWS_HALO_X)
  define_pdn_grid -name memories -voltage_domains CORE -macro \
    -cells {fakeram_256x128 fakeregfile_128x64} -halo [list $halo $halo $halo $halo]
  add_pdn_connect -grid memories -layers {M4 M5}
}
