set_thread_count 8

read_db pins.odb

# taps and endcaps
# The rows are cut 1.08 um around every macro, which is the keep-out, so the pin channels keep room for
# the hold buffers on the macro inputs.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 1.08

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# M8 and M9 are at the technology's widest strap (2.0 um) and take no signals, so their pitch is set by the
# drop alone. M7 is sparse here because the staging grid adds its own M7 over the staging macros.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 21.6 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 0.4 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 0.4 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Default via arrays between M6 and M7 break the cut spacing rule, and those between M8 and M9 break
# the layout check, so both get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# record and table macros
# Every SRAM is upright, so its M4 supply stripes run across M5, which the macro grid lays at twice the
# core density over the macro.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeram_256x128 \
  -orient {R0 MY} -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# staging macros
# The staging grid replaces the core M5 to M7 straps over each macro and its halo. Its M6 straps end at
# the halo, so each macro needs M7 straps of its own to reach M8.
define_pdn_grid -name staging -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -orient {R0 MY} -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
add_pdn_stripe -grid staging -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid staging -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid staging -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid staging -layers {M4 M5}
add_pdn_connect -grid staging -layers {M5 M6}
add_pdn_connect -grid staging -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid staging -layers {M7 M8} -cut_pitch 0.078

pdngen

# Sliver vias between M7 and M8
# The staging M7 straps end at the macros' halo, and along the top edge of the lower staging row the
# VSS strap ends 20 nm inside a core M8 strap. pdngen puts a row of V7 cuts in that overlap
# (via7_8_544_8_1_7, 16 of them), which breaks V7.AUX.1 at sign-off (7 markers in r15's one sampled
# window; the vias stood since the grid of commit 53f227a). Each is removed; each strap keeps its vias
# at the M8 straps that cross it in full.
set block [ord::get_db_block]
set slivers 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
        continue
      }
      set via [$box getBlockVia]
      if {[[$via getBottomLayer] getName] eq "M7" && min([$box getDX], [$box getDY]) < 100} {
        odb::dbSBox_destroy $box
        incr slivers
      }
    }
  }
}
puts "sliver V7 vias removed: $slivers"

check_power_grid -net VDD
check_power_grid -net VSS

write_db pdn.odb
